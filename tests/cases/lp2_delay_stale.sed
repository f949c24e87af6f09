# Take the delay line's copy of read B's word for read A at any odd delay,
# whatever address read A has
s/copy_valid_q & delay_q\[0\] & \(copy_addr_q == addr_a\)/copy_valid_q \& delay_q[0]/

# Keep the delay line's copy of a RAM word in use across a write to its address
s/[[:space:]]*\|\|[[:space:]]*copy_addr_q == wr_addr_q//

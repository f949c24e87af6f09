# Keep the delay RAM's last read word in use across a write to its address
s/[[:space:]]*\|\|[[:space:]]*last_addr_q == wr_addr_q//

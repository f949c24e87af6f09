# Tie the enable of the delay RAM's clock gate high
/mbrc_clock_gate[[:space:]]+u_gate/,/\);/ s/(\.enable[[:space:]]*)\([^()]*\)/\1(1'b1)/

# Keep the held words and the skip flags valid across coefficient commands and releases
s/ \|\| command_q//
s/ \|\| first_a\)/)/
s/ & ~in_first;/;/
/held_valid_a_q <= 1'b1;/,/held_valid_b_q <= 1'b1;/ s/if \(first_a\) begin/if (1'b0) begin/

# Keep the held words valid across coefficient commands and releases
s/if \(!rst_n \|\| command_q\) begin/if (!rst_n) begin/
s/ & ~in_first;/;/
/held_valid_a_q <= 1'b1;/,/held_valid_b_q <= 1'b1;/ s/if \(first_a\) begin/if (1'b0) begin/

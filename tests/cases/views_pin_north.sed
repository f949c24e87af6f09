# core_clk moved to the north edge
/^  PIN core_clk$/,/^  END core_clk$/s/RECT .*/RECT  86.64 115.476 86.664 115.56 ;/

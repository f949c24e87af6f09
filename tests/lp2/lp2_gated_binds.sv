// Clock and read monitors of the second low-power revision

// Gated read clock of the elastic buffers' register files
bind mbrc_rf_32x46 lp_clock_monitor #(.PORT("read"), .GATED(1'b1)) u_lp_read_clock (
  .clk       (rclk),
  .enable    (ren),
  .scan_en   (u_read_gate.scan_en),
  .macro_clk (u_macro.rclk)
);

// Free-running write clock of the register files
bind mbrc_rf_32x46 lp_clock_monitor #(.PORT("write"), .GATED(1'b0)) u_lp_write_clock (
  .clk       (wclk),
  .enable    (wen),
  .scan_en   (1'b0),
  .macro_clk (u_macro.wclk)
);

// Gated clocks of the delay RAMs and of the coefficient RAMs
bind mbrc_sram_128x64 lp_clock_monitor #(.PORT("clk"), .GATED(1'b1)) u_lp_clock (
  .clk       (clk),
  .enable    (ce),
  .scan_en   (u_gate.scan_en),
  .macro_clk (u_macro.clk)
);

bind mbrc_sram_64x256 lp_clock_monitor #(.PORT("clk"), .GATED(1'b1)) u_lp_clock (
  .clk       (clk),
  .enable    (enable),
  .scan_en   (u_gate.scan_en),
  .macro_clk (u_macro.clk)
);

// Reads that bring nothing new
bind mbrc_pipe lp2_coefficient_reads u_lp2_reads (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .command   (command_q),
  .entry_a   (entry_a),
  .entry_b   (entry_b),
  .release_a (first_a),
  .enable    (u_ram.enable),
  .write     (u_ram.write),
  .address   (u_ram.address)
);

bind mbrc_delay_line lp2_delay_reads u_lp2_reads (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .word_valid (word_valid),
  .word_first (word_first),
  .ce         (u_ram.ce),
  .we         (u_ram.we),
  .addr       (u_ram.addr)
);

// Start of the stream
bind mbrc lp_stream_flag u_lp_stream_flag (
  .core_clk  (core_clk),
  .out_valid (out_valid)
);

// Mantova-BRC top level

module mbrc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,

  input  logic [39:0] lane0_data,
  input  logic        lane0_valid,
  input  logic        lane0_marker,
  input  logic [39:0] lane1_data,
  input  logic        lane1_valid,
  input  logic        lane1_marker,
  input  logic [39:0] lane2_data,
  input  logic        lane2_valid,
  input  logic        lane2_marker,
  input  logic [39:0] lane3_data,
  input  logic        lane3_valid,
  input  logic        lane3_marker,

  input  logic [15:0] trig_phase,
  input  logic        trig_valid,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        out_valid,
  output logic [63:0] out_data,

  input  logic        scan_en,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  // Reset synchronizers of the core and register domains
  logic core_reset_n;
  logic axi_reset_n;

  mbrc_reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  mbrc_reset_sync u_axi_reset (
    .clk    (axi_clk),
    .arst_n (axi_rst_n),
    .rst_n  (axi_reset_n)
  );

  // Gather the lane ports
  logic [3:0]       rx_clk;
  logic [3:0]       rx_rst_n;
  logic [3:0][39:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_marker;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  // Lane receivers and elastic buffers
  logic [3:0]       rf_wen;
  logic [3:0][4:0]  rf_waddr;
  logic [3:0][40:0] rf_wdata;
  logic [3:0][5:0]  wr_gray;
  logic [3:0]       held;
  logic [3:0]       overflow_toggle;
  logic [3:0][5:0]  rd_gray_sync;
  logic [3:0]       flush_req_sync;
  logic             lane_flush;
  logic [3:0]       lane_read;
  logic [3:0]       lane_pop;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_has_word;
  logic [3:0]       lane_has_two;
  logic [3:0]       lane_level13;
  logic [3:0][40:0] lane_rdata;
  logic [3:0]       lane_overflow;
  logic [3:0]       lane_reset;

  mbrc_lane_rx u_lane_rx0 (
    .rx_clk          (rx_clk[0]),
    .rx_arst_n       (rx_rst_n[0]),
    .core_arst_n     (core_rst_n),
    .lane_data       (lane_data[0]),
    .lane_valid      (lane_valid[0]),
    .lane_marker     (lane_marker[0]),
    .rd_gray_sync    (rd_gray_sync[0]),
    .flush_req_sync  (flush_req_sync[0]),
    .rf_wen          (rf_wen[0]),
    .rf_waddr        (rf_waddr[0]),
    .rf_wdata        (rf_wdata[0]),
    .wr_gray         (wr_gray[0]),
    .held            (held[0]),
    .overflow_toggle (overflow_toggle[0])
  );

  mbrc_elastic_buffer u_elastic0 (
    .rx_clk           (rx_clk[0]),
    .rx_arst_n        (rx_rst_n[0]),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .rf_wen           (rf_wen[0]),
    .rf_waddr         (rf_waddr[0]),
    .rf_wdata         (rf_wdata[0]),
    .wr_gray          (wr_gray[0]),
    .held             (held[0]),
    .overflow_toggle  (overflow_toggle[0]),
    .rd_gray_sync     (rd_gray_sync[0]),
    .flush_req_sync   (flush_req_sync[0]),
    .flush            (lane_flush),
    .read             (lane_read[0]),
    .pop              (lane_pop[0]),
    .ready            (lane_ready[0]),
    .has_word         (lane_has_word[0]),
    .has_two          (lane_has_two[0]),
    .level13          (lane_level13[0]),
    .rdata            (lane_rdata[0]),
    .overflow_event   (lane_overflow[0]),
    .lane_reset_event (lane_reset[0])
  );

  mbrc_lane_rx u_lane_rx1 (
    .rx_clk          (rx_clk[1]),
    .rx_arst_n       (rx_rst_n[1]),
    .core_arst_n     (core_rst_n),
    .lane_data       (lane_data[1]),
    .lane_valid      (lane_valid[1]),
    .lane_marker     (lane_marker[1]),
    .rd_gray_sync    (rd_gray_sync[1]),
    .flush_req_sync  (flush_req_sync[1]),
    .rf_wen          (rf_wen[1]),
    .rf_waddr        (rf_waddr[1]),
    .rf_wdata        (rf_wdata[1]),
    .wr_gray         (wr_gray[1]),
    .held            (held[1]),
    .overflow_toggle (overflow_toggle[1])
  );

  mbrc_elastic_buffer u_elastic1 (
    .rx_clk           (rx_clk[1]),
    .rx_arst_n        (rx_rst_n[1]),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .rf_wen           (rf_wen[1]),
    .rf_waddr         (rf_waddr[1]),
    .rf_wdata         (rf_wdata[1]),
    .wr_gray          (wr_gray[1]),
    .held             (held[1]),
    .overflow_toggle  (overflow_toggle[1]),
    .rd_gray_sync     (rd_gray_sync[1]),
    .flush_req_sync   (flush_req_sync[1]),
    .flush            (lane_flush),
    .read             (lane_read[1]),
    .pop              (lane_pop[1]),
    .ready            (lane_ready[1]),
    .has_word         (lane_has_word[1]),
    .has_two          (lane_has_two[1]),
    .level13          (lane_level13[1]),
    .rdata            (lane_rdata[1]),
    .overflow_event   (lane_overflow[1]),
    .lane_reset_event (lane_reset[1])
  );

  mbrc_lane_rx u_lane_rx2 (
    .rx_clk          (rx_clk[2]),
    .rx_arst_n       (rx_rst_n[2]),
    .core_arst_n     (core_rst_n),
    .lane_data       (lane_data[2]),
    .lane_valid      (lane_valid[2]),
    .lane_marker     (lane_marker[2]),
    .rd_gray_sync    (rd_gray_sync[2]),
    .flush_req_sync  (flush_req_sync[2]),
    .rf_wen          (rf_wen[2]),
    .rf_waddr        (rf_waddr[2]),
    .rf_wdata        (rf_wdata[2]),
    .wr_gray         (wr_gray[2]),
    .held            (held[2]),
    .overflow_toggle (overflow_toggle[2])
  );

  mbrc_elastic_buffer u_elastic2 (
    .rx_clk           (rx_clk[2]),
    .rx_arst_n        (rx_rst_n[2]),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .rf_wen           (rf_wen[2]),
    .rf_waddr         (rf_waddr[2]),
    .rf_wdata         (rf_wdata[2]),
    .wr_gray          (wr_gray[2]),
    .held             (held[2]),
    .overflow_toggle  (overflow_toggle[2]),
    .rd_gray_sync     (rd_gray_sync[2]),
    .flush_req_sync   (flush_req_sync[2]),
    .flush            (lane_flush),
    .read             (lane_read[2]),
    .pop              (lane_pop[2]),
    .ready            (lane_ready[2]),
    .has_word         (lane_has_word[2]),
    .has_two          (lane_has_two[2]),
    .level13          (lane_level13[2]),
    .rdata            (lane_rdata[2]),
    .overflow_event   (lane_overflow[2]),
    .lane_reset_event (lane_reset[2])
  );

  mbrc_lane_rx u_lane_rx3 (
    .rx_clk          (rx_clk[3]),
    .rx_arst_n       (rx_rst_n[3]),
    .core_arst_n     (core_rst_n),
    .lane_data       (lane_data[3]),
    .lane_valid      (lane_valid[3]),
    .lane_marker     (lane_marker[3]),
    .rd_gray_sync    (rd_gray_sync[3]),
    .flush_req_sync  (flush_req_sync[3]),
    .rf_wen          (rf_wen[3]),
    .rf_waddr        (rf_waddr[3]),
    .rf_wdata        (rf_wdata[3]),
    .wr_gray         (wr_gray[3]),
    .held            (held[3]),
    .overflow_toggle (overflow_toggle[3])
  );

  mbrc_elastic_buffer u_elastic3 (
    .rx_clk           (rx_clk[3]),
    .rx_arst_n        (rx_rst_n[3]),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .rf_wen           (rf_wen[3]),
    .rf_waddr         (rf_waddr[3]),
    .rf_wdata         (rf_wdata[3]),
    .wr_gray          (wr_gray[3]),
    .held             (held[3]),
    .overflow_toggle  (overflow_toggle[3]),
    .rd_gray_sync     (rd_gray_sync[3]),
    .flush_req_sync   (flush_req_sync[3]),
    .flush            (lane_flush),
    .read             (lane_read[3]),
    .pop              (lane_pop[3]),
    .ready            (lane_ready[3]),
    .has_word         (lane_has_word[3]),
    .has_two          (lane_has_two[3]),
    .level13          (lane_level13[3]),
    .rdata            (lane_rdata[3]),
    .overflow_event   (lane_overflow[3]),
    .lane_reset_event (lane_reset[3])
  );

  // Deskew and release
  logic             enable;
  logic             word_valid;
  logic             word_first;
  logic             word_marker;
  logic [3:0][39:0] word_data;
  logic             kill;
  logic [4:0]       sticky_clear;
  logic             events_clear;
  logic [3:0]       status_lane_ready;
  logic             status_aligned;
  logic [4:0]       status_sticky;
  logic [15:0]      status_events;

  mbrc_deskew u_deskew (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .enable            (enable),
    .lane_ready        (lane_ready),
    .lane_has_word     (lane_has_word),
    .lane_has_two      (lane_has_two),
    .lane_level13      (lane_level13),
    .lane_rdata        (lane_rdata),
    .lane_overflow     (lane_overflow),
    .lane_reset        (lane_reset),
    .lane_flush        (lane_flush),
    .lane_read         (lane_read),
    .lane_pop          (lane_pop),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_marker       (word_marker),
    .word_data         (word_data),
    .kill              (kill),
    .sticky_clear      (sticky_clear),
    .events_clear      (events_clear),
    .status_lane_ready (status_lane_ready),
    .status_aligned    (status_aligned),
    .status_sticky     (status_sticky),
    .status_events     (status_events)
  );

  // Coarse delay per band
  logic [3:0][8:0]  delay;
  logic [3:0]       band_valid;
  logic [3:0]       band_first;
  logic [3:0]       band_kill;
  logic [3:0][19:0] band_sample0;
  logic [3:0][19:0] band_sample1;
  logic [3:0]       band_marker0;
  logic [3:0]       band_marker1;

  mbrc_delay_line u_delay0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .delay       (delay[0]),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_marker (word_marker),
    .word_data   (word_data[0]),
    .kill        (kill),
    .out_valid   (band_valid[0]),
    .out_first   (band_first[0]),
    .out_kill    (band_kill[0]),
    .s0          (band_sample0[0]),
    .s1          (band_sample1[0]),
    .marker0     (band_marker0[0]),
    .marker1     (band_marker1[0])
  );

  mbrc_delay_line u_delay1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .delay       (delay[1]),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_marker (word_marker),
    .word_data   (word_data[1]),
    .kill        (kill),
    .out_valid   (band_valid[1]),
    .out_first   (band_first[1]),
    .out_kill    (band_kill[1]),
    .s0          (band_sample0[1]),
    .s1          (band_sample1[1]),
    .marker0     (band_marker0[1]),
    .marker1     (band_marker1[1])
  );

  mbrc_delay_line u_delay2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .delay       (delay[2]),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_marker (word_marker),
    .word_data   (word_data[2]),
    .kill        (kill),
    .out_valid   (band_valid[2]),
    .out_first   (band_first[2]),
    .out_kill    (band_kill[2]),
    .s0          (band_sample0[2]),
    .s1          (band_sample1[2]),
    .marker0     (band_marker0[2]),
    .marker1     (band_marker1[2])
  );

  mbrc_delay_line u_delay3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .delay       (delay[3]),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_marker (word_marker),
    .word_data   (word_data[3]),
    .kill        (kill),
    .out_valid   (band_valid[3]),
    .out_first   (band_first[3]),
    .out_kill    (band_kill[3]),
    .s0          (band_sample0[3]),
    .s1          (band_sample1[3]),
    .marker0     (band_marker0[3]),
    .marker1     (band_marker1[3])
  );

  // Pair pipes, bands 0 and 1 in pipe 0, bands 2 and 3 in pipe 1
  logic [3:0]         mirror;
  logic [3:0][15:0]   offset;
  logic [3:0][16:0]   increment;
  logic               trig_pending;
  logic [15:0]        trig_phase_pending;
  logic [1:0]         trig_taken;
  logic [255:0]       coef_staging;
  logic [1:0]         coef_valid;
  logic               coef_write;
  logic [5:0]         coef_addr;
  logic [1:0][255:0]  coef_rdata;
  logic [3:0]         range_clear;
  logic [3:0]         range_error;
  logic [1:0]         pipe_valid;
  logic [1:0][31:0]   pipe_word;

  mbrc_pipe u_pipe0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (band_valid[0]),
    .in_first     (band_first[0]),
    .in_kill      (band_kill[0]),
    .a_sample0    (band_sample0[0]),
    .a_sample1    (band_sample1[0]),
    .a_marker0    (band_marker0[0]),
    .a_marker1    (band_marker1[0]),
    .b_sample0    (band_sample0[1]),
    .b_sample1    (band_sample1[1]),
    .b_marker0    (band_marker0[1]),
    .b_marker1    (band_marker1[1]),
    .mirror       (mirror[1:0]),
    .offset_a     (offset[0]),
    .offset_b     (offset[1]),
    .increment_a  (increment[0]),
    .increment_b  (increment[1]),
    .trig_pending (trig_pending),
    .trig_phase   (trig_phase_pending),
    .trig_taken   (trig_taken[0]),
    .coef_valid   (coef_valid[0]),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_staging (coef_staging),
    .coef_rdata   (coef_rdata[0]),
    .range_clear  (range_clear[1:0]),
    .range_error  (range_error[1:0]),
    .out_valid    (pipe_valid[0]),
    .out_word     (pipe_word[0])
  );

  mbrc_pipe u_pipe1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (band_valid[2]),
    .in_first     (band_first[2]),
    .in_kill      (band_kill[2]),
    .a_sample0    (band_sample0[2]),
    .a_sample1    (band_sample1[2]),
    .a_marker0    (band_marker0[2]),
    .a_marker1    (band_marker1[2]),
    .b_sample0    (band_sample0[3]),
    .b_sample1    (band_sample1[3]),
    .b_marker0    (band_marker0[3]),
    .b_marker1    (band_marker1[3]),
    .mirror       (mirror[3:2]),
    .offset_a     (offset[2]),
    .offset_b     (offset[3]),
    .increment_a  (increment[2]),
    .increment_b  (increment[3]),
    .trig_pending (trig_pending),
    .trig_phase   (trig_phase_pending),
    .trig_taken   (trig_taken[1]),
    .coef_valid   (coef_valid[1]),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_staging (coef_staging),
    .coef_rdata   (coef_rdata[1]),
    .range_clear  (range_clear[3:2]),
    .range_error  (range_error[3:2]),
    .out_valid    (pipe_valid[1]),
    .out_word     (pipe_word[1])
  );

  // Trigger capture, pipe 0 reports the take for both
  mbrc_trigger u_trigger (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .enable     (enable),
    .aligned    (status_aligned),
    .kill       (kill),
    .trig_valid (trig_valid),
    .trig_phase (trig_phase),
    .taken      (trig_taken[0]),
    .pending    (trig_pending),
    .phase      (trig_phase_pending)
  );

  // Output register on the east edge
  mbrc_output u_output (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .enable      (enable),
    .pipe0_valid (pipe_valid[0]),
    .pipe0_word  (pipe_word[0]),
    .pipe1_valid (pipe_valid[1]),
    .pipe1_word  (pipe_word[1]),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  // Register slave
  mbrc_axi_regs u_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_reset_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .enable        (enable),
    .mirror        (mirror),
    .delay         (delay),
    .offset        (offset),
    .increment     (increment),
    .coef_staging  (coef_staging),
    .coef_valid    (coef_valid),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_rdata0   (coef_rdata[0]),
    .coef_rdata1   (coef_rdata[1]),
    .lane_ready    (status_lane_ready),
    .aligned       (status_aligned),
    .sticky        (status_sticky),
    .range_error   (range_error),
    .events        (status_events),
    .sticky_clear  (sticky_clear),
    .range_clear   (range_clear),
    .events_clear  (events_clear)
  );

  // Tie the chain outputs until the chains are stitched after placement
  assign scan_out = '0;

endmodule

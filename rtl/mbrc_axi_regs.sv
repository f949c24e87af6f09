// AXI4-Lite register slave
module mbrc_axi_regs (
  input  logic               axi_clk,
  input  logic               axi_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic [15:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [15:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,

  output logic               enable,
  output logic [3:0]         mirror,
  output logic [3:0][8:0]    delay,
  output logic [3:0][15:0]   offset,
  output logic [3:0][16:0]   increment,

  output logic [255:0]       coef_staging,
  output logic [1:0]         coef_valid,
  output logic               coef_write,
  output logic [5:0]         coef_addr,
  input  logic [255:0]       coef_rdata0,
  input  logic [255:0]       coef_rdata1,

  input  logic [3:0]         lane_ready,
  input  logic               aligned,
  input  logic [4:0]         sticky,
  input  logic [3:0]         range_error,
  input  logic [15:0]        events,
  output logic [4:0]         sticky_clear,
  output logic [3:0]         range_clear,
  output logic               events_clear
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [31:0] BLOCK_ID = 32'h4D42_5243;

  // Wait for the pipe's RAM data after a command read, in axi_clk cycles.
  // The RAM is read three core_clk cycles after the strobe, and one more
  // axi_clk cycle is spared
  localparam int READ_WAIT = 2;

  typedef enum logic [3:0] {
    REG_NONE,
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_EVENTS,
    REG_MIRROR,
    REG_DELAY,
    REG_OFFSET,
    REG_INCREMENT,
    REG_COEF_CMD,
    REG_COEF_DATA
  } register_t;

  function automatic register_t decode(input logic [15:2] address);
    register_t kind;
    kind = REG_NONE;
    if (address[15:7] == '0) begin
      case (address[6:2]) inside
        5'h00: kind = REG_ID;
        5'h01: kind = REG_CTRL;
        5'h02: kind = REG_STATUS;
        5'h03: kind = REG_EVENTS;
        5'h04: kind = REG_MIRROR;
        [5'h08:5'h0B]: kind = REG_DELAY;
        [5'h0C:5'h0F]: kind = REG_OFFSET;
        [5'h10:5'h13]: kind = REG_INCREMENT;
        5'h14: kind = REG_COEF_CMD;
        [5'h18:5'h1F]: kind = REG_COEF_DATA;
        default: kind = REG_NONE;
      endcase
    end
    return kind;
  endfunction

  function automatic logic [31:0] merge(
    input logic [31:0] previous,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : previous[8*b +: 8];
    end
    return result;
  endfunction

  // Write channel state
  logic        aw_held_q;
  logic [15:2] aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        executed_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;

  // Read channel state
  logic        ar_held_q;
  logic [15:2] ar_addr_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;

  // Configuration
  logic        enable_q;
  logic [3:0]  mirror_q;
  logic [3:0][8:0]  delay_q;
  logic [3:0][15:0] offset_q;
  logic [3:0][16:0] increment_q;
  logic [5:0]  cmd_addr_q;
  logic        cmd_pipe_q;
  logic        cmd_write_q;
  logic        cmd_read_q;
  logic [7:0][31:0] staging_q;
  logic        coef_error_q;

  // Coefficient command sequencer
  logic        cmd_busy_q;
  logic        cmd_reading_q;
  logic [1:0]  cmd_wait_q;
  logic        cmd_issue;
  logic        cmd_done;
  logic        capture;

  // Requests to the core, one axi_clk cycle long
  logic [4:0]  sticky_request_q;
  logic [3:0]  range_request_q;
  logic        events_request_q;
  logic [1:0]  coef_request_q;
  logic        coef_write_q;

  // Core-side copies of the status
  logic [3:0]  lane_ready_q;
  logic        aligned_q;
  logic [4:0]  sticky_q;
  logic [3:0]  range_error_q;
  logic [15:0] events_q;

  logic        execute;
  register_t   write_kind;
  logic [1:0]  write_band;
  logic [31:0] write_value;
  logic        command;
  logic        command_refused;
  logic [8:0]  delay_written;

  // Accept one write at a time
  assign s_axi_awready = axi_rst_n & ~aw_held_q;
  assign s_axi_wready = axi_rst_n & ~w_held_q;
  assign s_axi_bvalid = b_valid_q;
  assign s_axi_bresp = b_resp_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else if (b_valid_q & s_axi_bready) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      aw_held_q <= aw_held_q | s_axi_awvalid;
      w_held_q <= w_held_q | s_axi_wvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awready & s_axi_awvalid) begin
      aw_addr_q <= s_axi_awaddr[15:2];
    end
    if (s_axi_wready & s_axi_wvalid) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // Execute the write the cycle after both halves are held
  assign execute = aw_held_q & w_held_q & ~executed_q;
  assign write_kind = decode(aw_addr_q);
  assign write_band = aw_addr_q[3:2];
  assign command = (write_kind == REG_COEF_CMD) & w_strb_q[2] & (w_data_q[16] | w_data_q[17]);
  assign command_refused = command & enable_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      executed_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_resp_q <= RESP_OKAY;
    end else begin
      if (execute) begin
        executed_q <= 1'b1;
      end else if (b_valid_q & s_axi_bready) begin
        executed_q <= 1'b0;
      end
      if ((execute & ~(command & ~enable_q)) | cmd_done) begin
        b_valid_q <= 1'b1;
      end else if (s_axi_bready) begin
        b_valid_q <= 1'b0;
      end
      if (execute) begin
        if (write_kind == REG_NONE) begin
          b_resp_q <= RESP_DECERR;
        end else if (command_refused) begin
          b_resp_q <= RESP_SLVERR;
        end else begin
          b_resp_q <= RESP_OKAY;
        end
      end
    end
  end

  // Merge the written bytes into each register
  always_comb begin
    case (write_kind)
      REG_CTRL:      write_value = {31'b0, enable_q};
      REG_MIRROR:    write_value = {28'b0, mirror_q};
      REG_DELAY:     write_value = {23'b0, delay_q[write_band]};
      REG_OFFSET:    write_value = {16'b0, offset_q[write_band]};
      REG_INCREMENT: write_value = {15'b0, increment_q[write_band]};
      REG_COEF_CMD:  write_value = {14'b0, cmd_read_q, cmd_write_q, 7'b0, cmd_pipe_q, 2'b0, cmd_addr_q};
      default:       write_value = '0;
    endcase
    write_value = merge(write_value, w_data_q, w_strb_q);
  end

  // Clamp delays above 256
  assign delay_written = (write_value > 32'd256) ? 9'd256 : write_value[8:0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      enable_q <= 1'b0;
      mirror_q <= 4'hA;
      delay_q <= '0;
      offset_q <= '0;
      increment_q <= '0;
      cmd_addr_q <= '0;
      cmd_pipe_q <= 1'b0;
    end else if (execute) begin
      case (write_kind)
        REG_CTRL:      enable_q <= write_value[0];
        REG_MIRROR:    mirror_q <= write_value[3:0];
        REG_DELAY:     delay_q[write_band] <= delay_written;
        REG_OFFSET:    offset_q[write_band] <= write_value[15:0];
        REG_INCREMENT: increment_q[write_band] <= write_value[16:0];
        REG_COEF_CMD: begin
          cmd_addr_q <= write_value[5:0];
          cmd_pipe_q <= write_value[8];
        end
        default: ;
      endcase
    end
  end

  // Run a command only while stopped, write first, then read
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cmd_busy_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_read_q <= 1'b0;
      cmd_reading_q <= 1'b0;
      cmd_wait_q <= '0;
    end else if (execute & command & ~enable_q) begin
      cmd_busy_q <= 1'b1;
      cmd_write_q <= w_data_q[16];
      cmd_read_q <= w_data_q[17];
    end else if (cmd_busy_q) begin
      if (cmd_wait_q != '0) begin
        cmd_wait_q <= cmd_wait_q - 2'd1;
      end else if (cmd_write_q) begin
        // Leave a gap before the read so that each strobe makes its own pulse
        cmd_write_q <= 1'b0;
        cmd_wait_q <= 2'd1;
      end else if (cmd_read_q) begin
        cmd_read_q <= 1'b0;
        cmd_reading_q <= 1'b1;
        cmd_wait_q <= 2'(READ_WAIT);
      end else begin
        cmd_busy_q <= 1'b0;
        cmd_reading_q <= 1'b0;
      end
    end
  end

  assign cmd_issue = cmd_busy_q & (cmd_wait_q == '0) & (cmd_write_q | cmd_read_q);
  assign cmd_done = cmd_busy_q & (cmd_wait_q == '0) & ~cmd_write_q & ~cmd_read_q;
  assign capture = cmd_done & cmd_reading_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      coef_request_q <= '0;
      coef_write_q <= 1'b0;
    end else begin
      coef_request_q <= {2{cmd_issue}} & {cmd_pipe_q, ~cmd_pipe_q};
      if (cmd_issue) begin
        coef_write_q <= cmd_write_q;
      end
    end
  end

  assign coef_write = coef_write_q;
  assign coef_addr = cmd_addr_q;

  // Clock the staging registers only on writes, read-backs and reset
  logic staging_write;
  logic staging_enable;
  logic staging_clk;

  assign staging_write = execute & (write_kind == REG_COEF_DATA);
  assign staging_enable = ~axi_rst_n | capture | staging_write;

  mbrc_clock_gate u_staging_gate (
    .clk       (axi_clk),
    .enable    (staging_enable),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!axi_rst_n) begin
      staging_q <= '0;
    end else if (capture) begin
      staging_q <= cmd_pipe_q ? coef_rdata1 : coef_rdata0;
    end else if (staging_write) begin
      staging_q[aw_addr_q[4:2]] <= merge(staging_q[aw_addr_q[4:2]], w_data_q, w_strb_q);
    end
  end

  assign coef_staging = staging_q;

  // Status clears and the command error
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      sticky_request_q <= '0;
      range_request_q <= '0;
      events_request_q <= 1'b0;
      coef_error_q <= 1'b0;
    end else begin
      sticky_request_q <= '0;
      range_request_q <= '0;
      events_request_q <= 1'b0;
      if (execute & (write_kind == REG_STATUS)) begin
        sticky_request_q[2:0] <= w_data_q[7:5] & {3{w_strb_q[0]}};
        sticky_request_q[4:3] <= w_data_q[9:8] & {2{w_strb_q[1]}};
        range_request_q <= w_data_q[13:10] & {4{w_strb_q[1]}};
      end
      if (execute & (write_kind == REG_EVENTS)) begin
        events_request_q <= 1'b1;
      end
      if (execute & command_refused) begin
        coef_error_q <= 1'b1;
      end else if (execute & (write_kind == REG_STATUS) & w_strb_q[1] & w_data_q[14]) begin
        coef_error_q <= 1'b0;
      end
    end
  end

  // Cut each request to one core_clk cycle, so that a core condition in the
  // second half of the axi_clk cycle is not lost to the clear
  logic [11:0] request;
  logic [11:0] request_seen_q;
  logic [11:0] pulse_q;

  assign request = {coef_request_q, events_request_q, range_request_q, sticky_request_q};

  always_ff @(posedge core_clk) begin
    request_seen_q <= request;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pulse_q <= '0;
    end else begin
      pulse_q <= request & ~request_seen_q;
    end
  end

  assign sticky_clear = pulse_q[4:0];
  assign range_clear = pulse_q[8:5];
  assign events_clear = pulse_q[9];
  assign coef_valid = pulse_q[11:10];

  // Register the status where it arrives
  always_ff @(posedge core_clk) begin
    lane_ready_q <= lane_ready;
    aligned_q <= aligned;
    sticky_q <= sticky;
    range_error_q <= range_error;
    events_q <= events;
  end

  // Accept one read at a time, answer the next cycle
  assign s_axi_arready = axi_rst_n & ~ar_held_q;
  assign s_axi_rvalid = r_valid_q;
  assign s_axi_rdata = r_data_q;
  assign s_axi_rresp = r_resp_q;

  always_ff @(posedge axi_clk) begin
    if (s_axi_arready & s_axi_arvalid) begin
      ar_addr_q <= s_axi_araddr[15:2];
    end
  end

  // A read waits while a command may still change the staging registers
  logic        answer;
  register_t   read_kind;
  logic [31:0] read_value;

  assign answer = ar_held_q & ~r_valid_q & ~cmd_busy_q;
  assign read_kind = decode(ar_addr_q);

  always_comb begin
    case (read_kind)
      REG_ID:        read_value = BLOCK_ID;
      REG_CTRL:      read_value = {31'b0, enable_q};
      REG_STATUS:    read_value = {17'b0, coef_error_q, range_error_q, sticky_q, aligned_q, lane_ready_q};
      REG_EVENTS:    read_value = {16'b0, events_q};
      REG_MIRROR:    read_value = {28'b0, mirror_q};
      REG_DELAY:     read_value = {23'b0, delay_q[ar_addr_q[3:2]]};
      REG_OFFSET:    read_value = {16'b0, offset_q[ar_addr_q[3:2]]};
      REG_INCREMENT: read_value = {15'b0, increment_q[ar_addr_q[3:2]]};
      REG_COEF_CMD:  read_value = {14'b0, cmd_read_q, cmd_write_q, 7'b0, cmd_pipe_q, 2'b0, cmd_addr_q};
      REG_COEF_DATA: read_value = staging_q[ar_addr_q[4:2]];
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_held_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_resp_q <= RESP_OKAY;
    end else begin
      if (r_valid_q & s_axi_rready) begin
        ar_held_q <= 1'b0;
        r_valid_q <= 1'b0;
      end else begin
        ar_held_q <= ar_held_q | s_axi_arvalid;
        r_valid_q <= r_valid_q | answer;
      end
      if (answer) begin
        r_resp_q <= (read_kind == REG_NONE) ? RESP_DECERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (answer) begin
      r_data_q <= read_value;
    end
  end

  assign enable = enable_q;
  assign mirror = mirror_q;
  assign delay = delay_q;
  assign offset = offset_q;
  assign increment = increment_q;

endmodule

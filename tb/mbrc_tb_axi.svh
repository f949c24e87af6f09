// Mantova-BRC testbench: register port

  // register map
  localparam logic [15:0] ID_ADDRESS = 16'h00;
  localparam logic [15:0] CTRL_ADDRESS = 16'h04;
  localparam logic [15:0] STATUS_ADDRESS = 16'h08;
  localparam logic [15:0] EVENTS_ADDRESS = 16'h0C;
  localparam logic [15:0] MIRROR_ADDRESS = 16'h10;
  localparam logic [15:0] DELAY_ADDRESS = 16'h20;
  localparam logic [15:0] OFFSET_ADDRESS = 16'h30;
  localparam logic [15:0] INC_ADDRESS = 16'h40;
  localparam logic [15:0] COEF_CMD_ADDRESS = 16'h50;
  localparam logic [15:0] COEF_DATA_ADDRESS = 16'h60;
  localparam logic [31:0] ID_VALUE = 32'h4D425243;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // STATUS fields
  localparam int ALIGNED_BIT = 4;
  localparam int MISMATCH_BIT = 5;
  localparam int OVERFLOW_BIT = 6;
  localparam int LANE_FLUSH_BIT = 7;
  localparam int OFFSET_ERR_BIT = 8;
  localparam int STALL_BIT = 9;
  localparam int RANGE_ERR_LOW = 10;
  localparam int COEF_ERR_BIT = 14;

  // settings as written, and the enable bit
  mbrc_settings shadow = new();
  bit enabled = 0;

  // edges of the last accepted write and read, and of the last write response
  longint write_accept_edge;
  longint read_accept_edge;
  longint write_response_edge;
  int ready_wait_ticks;

  // coefficient command response times in axi_clk cycles, by kind: refused, WRITE, READ, both
  localparam int COMMAND_LIMIT [4] = '{0, 5, 6, 8};
  localparam string COMMAND_KIND [4] = '{"refused", "WRITE", "READ", "WRITE+READ"};
  int command_count [4] = '{0, 0, 0, 0};
  int command_fastest [4] = '{0, 0, 0, 0};
  int command_slowest [4] = '{0, 0, 0, 0};
  longint read_accepts [$];
  longint read_answers [$];
  int reads_in_commands = 0;

  // Move to the next driving point: the core_clk falling edge just before an axi_clk
  // rising edge. Inputs change there and outputs are stable.
  task automatic axi_tick();
    do
      @(negedge core_clk);
    while (cycle % 2 != 0);
  endtask

  // let the slave's combinational outputs settle before looking at them
  task automatic axi_settle();
    #(period_ns / 8.0);
  endtask

  // track the settings that a write leaves in the block
  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    int word;
    word = address & 16'hFFFC;
    if (word == CTRL_ADDRESS)
      enabled = data[0];
    else if (word == MIRROR_ADDRESS)
      for (int k = 0; k < BANDS; k++)
        shadow.mirror[k] = data[k];
    else if (word >= DELAY_ADDRESS && word < DELAY_ADDRESS + 16)
      shadow.set_delay((word - DELAY_ADDRESS) / 4, int'(data[8:0]));
    else if (word >= OFFSET_ADDRESS && word < OFFSET_ADDRESS + 16)
      shadow.offset[(word - OFFSET_ADDRESS) / 4] = int'(data[15:0]);
    else if (word >= INC_ADDRESS && word < INC_ADDRESS + 16)
      shadow.set_increment((word - INC_ADDRESS) / 4, int'(data[16:0]));
  endfunction

  // Each channel has one process that runs its transfers, and the tasks that tests call only
  // hand a request to it. This keeps the transfer code in one place instead of at every call.
  bit write_requested = 0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit write_at_once;
  bit write_tracked;
  int write_address_delay = 0;
  int write_data_delay = 0;
  logic [1:0] write_response;
  int writes_done = 0;

  bit read_requested = 0;
  logic [15:0] read_address;
  logic [31:0] read_data;
  bit read_at_once;
  logic [1:0] read_response;
  int reads_done = 0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response, input logic [3:0] strobe = 4'hF,
                           input bit at_once = 0, input bit tracked = 0);
    int done;
    done = writes_done;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_at_once = at_once;
    write_tracked = tracked;
    write_requested = 1;
    wait (writes_done != done);
    response = write_response;
  endtask

  // a write whose address or data comes a number of cycles after the other
  task automatic axi_write_split(input logic [15:0] address, input logic [31:0] data,
                                 output logic [1:0] response, input int address_delay,
                                 input int data_delay);
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    axi_write(address, data, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response, input bit at_once = 0);
    int done;
    done = reads_done;
    read_address = address;
    read_at_once = at_once;
    read_requested = 1;
    wait (reads_done != done);
    data = read_data;
    response = read_response;
  endtask

  // write channel
  initial forever begin
    bit address_taken;
    bit data_taken;
    int waited;
    wait (write_requested);
    write_requested = 0;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    write_response = 2'bxx;
    if (!write_at_once)
      axi_tick();
    s_axi_awaddr = write_address;
    s_axi_awvalid = write_address_delay == 0;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_wvalid = write_data_delay == 0;
    s_axi_bready = 1;

    // a request presented off the driving point is first seen at the next axi_clk edge
    if (write_at_once && (cycle % 2 != 0 || core_clk))
      axi_tick();

    // address and data, in either order
    while (!(address_taken && data_taken) && waited <= 200) begin
      axi_settle();
      if (s_axi_awvalid && s_axi_awready)
        address_taken = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_taken = 1;
      if (address_taken && data_taken) begin
        write_accept_edge = cycle + 1;
        ready_wait_ticks = waited;
      end
      axi_tick();
      waited++;
      s_axi_awvalid = !address_taken && waited >= write_address_delay;
      s_axi_wvalid = !data_taken && waited >= write_data_delay;
    end
    if (!(address_taken && data_taken)) begin
      fail($sformatf("AXI write to 0x%02h not accepted", write_address));
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
    end else begin

      // response
      waited = 0;
      forever begin
        axi_settle();
        if (s_axi_bvalid) begin
          write_response = s_axi_bresp;
          write_response_edge = cycle - 1;
          axi_tick();
          break;
        end
        axi_tick();
        if (++waited > 200) begin
          fail($sformatf("AXI write to 0x%02h got no response", write_address));
          break;
        end
      end
    end
    s_axi_bready = 0;
    if (write_response !== 2'bxx && (write_address & 16'hFFFC) == COEF_CMD_ADDRESS &&
        write_strobe[2] && write_data[17:16] != 0)
      time_command(write_data, write_response);
    if (write_tracked) begin
      if (write_response !== OKAY)
        fail($sformatf("write of 0x%08h to 0x%02h answered %02b, expected OKAY", write_data,
                       write_address, write_response));
      shadow_write(write_address, write_data);
    end
    write_address_delay = 0;
    write_data_delay = 0;
    writes_done++;
  end

  // read channel
  initial forever begin
    int waited;
    wait (read_requested);
    read_requested = 0;
    waited = 0;
    read_data = 'x;
    read_response = 2'bxx;
    if (!read_at_once)
      axi_tick();
    s_axi_araddr = read_address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    if (read_at_once && (cycle % 2 != 0 || core_clk))
      axi_tick();

    // address
    forever begin
      axi_settle();
      if (s_axi_arready) begin
        read_accept_edge = cycle + 1;
        read_accepts.push_back(read_accept_edge);
        read_answers.push_back(-1);
        ready_wait_ticks = waited;
        axi_tick();
        break;
      end
      axi_tick();
      if (++waited > 200)
        break;
    end
    s_axi_arvalid = 0;
    if (waited > 200)
      fail($sformatf("AXI read of 0x%02h not accepted", read_address));
    else begin

      // data
      waited = 0;
      forever begin
        axi_settle();
        if (s_axi_rvalid) begin
          if (read_answers.size() > 0)
            read_answers[read_answers.size() - 1] = cycle - 1;
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          axi_tick();
          break;
        end
        axi_tick();
        if (++waited > 200) begin
          fail($sformatf("AXI read of 0x%02h got no data", read_address));
          break;
        end
      end
    end
    s_axi_rready = 0;
    reads_done++;
  end

  // Time a coefficient command from the later of its address and data to the rise of its
  // response. The slave may take a read while the command runs, but must hold its answer
  // until the command has answered.
  function automatic void time_command(logic [31:0] data, logic [1:0] response);
    int kind;
    int cycles;
    kind = response == SLVERR ? 0 : int'(data[17:16]);
    cycles = int'(write_response_edge - write_accept_edge) / 2;
    if (command_count[kind] == 0 || cycles < command_fastest[kind])
      command_fastest[kind] = cycles;
    if (command_count[kind] == 0 || cycles > command_slowest[kind])
      command_slowest[kind] = cycles;
    command_count[kind]++;
    if (cycles > COMMAND_LIMIT[data[17:16]])
      fail($sformatf("%s command 0x%08h answered %0d axi_clk cycles after its acceptance, limit %0d",
                     COMMAND_KIND[kind], data, cycles, COMMAND_LIMIT[data[17:16]]));
    foreach (read_accepts[i])
      if (read_accepts[i] > write_accept_edge && read_accepts[i] < write_response_edge) begin
        reads_in_commands++;
        if (read_answers[i] >= 0 && read_answers[i] < write_response_edge)
          fail($sformatf("a read accepted %0d axi_clk cycles into the %s command 0x%08h answered after %0d, before the command's own response after %0d",
                         int'(read_accepts[i] - write_accept_edge) / 2, COMMAND_KIND[kind], data,
                         int'(read_answers[i] - write_accept_edge) / 2, cycles));
      end
    read_accepts.delete();
    read_answers.delete();
  endfunction

  function automatic void report_commands();
    for (int kind = 0; kind < 4; kind++)
      if (command_count[kind] > 0)
        note($sformatf("%0d %s commands answered after %0d to %0d axi_clk cycles", command_count[kind],
                       COMMAND_KIND[kind], command_fastest[kind], command_slowest[kind]));
    if (reads_in_commands > 0)
      note($sformatf("%0d reads accepted while a command ran, each answered after it",
                     reads_in_commands));
  endfunction

  // register accesses that must answer OKAY
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response, 4'hF, 0, 1);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%02h answered %02b, expected OKAY", address, response));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what,
                            logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address,
                     data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS_ADDRESS, status);
  endtask

  task automatic read_events(output int count);
    logic [31:0] data;
    reg_read(EVENTS_ADDRESS, data);
    count = int'(data[15:0]);
  endtask

  // configuration of every band
  task automatic write_band_settings(int delay [BANDS], int offset [BANDS], int increment [BANDS],
                                     logic [3:0] mirror);
    for (int k = 0; k < BANDS; k++) begin
      reg_write(DELAY_ADDRESS + 4 * k, delay[k]);
      reg_write(OFFSET_ADDRESS + 4 * k, offset[k]);
      reg_write(INC_ADDRESS + 4 * k, increment[k] & 'h1FFFF);
    end
    reg_write(MIRROR_ADDRESS, mirror);
  endtask

  // coefficient words through the staging registers
  task automatic write_coefficient(int pipe, int phase, bit [255:0] word);
    for (int i = 0; i < 8; i++)
      reg_write(COEF_DATA_ADDRESS + 4 * i, word[32 * i +: 32]);
    reg_write(COEF_CMD_ADDRESS, (1 << 16) | (pipe << 8) | phase);
    shadow.coefficient[pipe][phase] = word;
  endtask

  task automatic read_coefficient(int pipe, int phase, output bit [255:0] word);
    logic [31:0] data;
    reg_write(COEF_CMD_ADDRESS, (1 << 17) | (pipe << 8) | phase);
    for (int i = 0; i < 8; i++) begin
      reg_read(COEF_DATA_ADDRESS + 4 * i, data);
      word[32 * i +: 32] = data;
    end
  endtask

  task automatic load_coefficients();
    for (int pipe = 0; pipe < 2; pipe++)
      for (int phase = 0; phase < PHASES; phase++)
        write_coefficient(pipe, phase, shadow.coefficient[pipe][phase]);
  endtask

  // start and stop the stream
  task automatic enable_stream(string why);
    expect_alignment(why);
    reg_write(CTRL_ADDRESS, 1);
  endtask

  task automatic disable_stream();
    reg_write(CTRL_ADDRESS, 0);
    expect_quiet(cycle + 40);
  endtask

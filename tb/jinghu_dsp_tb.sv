module jinghu_dsp_tb;

  // LIMITS AND ADDRESSES
  localparam int MAX_SETUP    = 4096;
  localparam int MAX_WORDS    = 16384;
  localparam int MAX_READBACK = 1024;
  localparam int FRAME_WORDS  = 4;

  localparam logic [31:0] ID_VALUE = 32'h4A48_0001;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_PORT_STATUS    = 16'h0001;
  localparam logic [15:0] ADDR_SCRATCH        = 16'h0002;
  localparam logic [15:0] ADDR_CTRL           = 16'h0010;
  localparam logic [15:0] ADDR_STATUS         = 16'h0011;
  localparam logic [15:0] ADDR_PC_START       = 16'h0012;
  localparam logic [15:0] ADDR_PC             = 16'h0013;
  localparam logic [15:0] ADDR_LOOP           = 16'h0014;
  localparam logic [15:0] ADDR_WI             = 16'h0020;
  localparam logic [15:0] ADDR_RO             = 16'h0028;
  localparam logic [15:0] ADDR_STALL_COUNT    = 16'h0030;
  localparam logic [15:0] ADDR_CONFLICT_COUNT = 16'h0031;
  localparam logic [15:0] ADDR_VARIANT        = 16'h0100;
  localparam logic [15:0] ADDR_IMEM           = 16'h1000;
  localparam logic [15:0] ADDR_SHM            = 16'h2000;
  localparam logic [15:0] ADDR_CLUSTER        = 16'h4000;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_PAUSE = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_STOPPED = 1;
  localparam int STATUS_DONE    = 2;
  localparam int STATUS_ERROR   = 3;

  // Acknowledge bounds in reg_clk edges, counted from the edge that raises reg_req.
  localparam int ACK_LOCAL_EDGES = 3;
  localparam int ACK_CORE_EDGES  = 17;

  // CLOCKS AND RESETS
  real     clk_period_ns;
  real     clk_high_ns;
  logic    clk       = 1'b0;
  logic    reg_clk   = 1'b0;
  logic    rst_n     = 1'b0;
  logic    reg_rst_n = 1'b0;
  longint  cycle     = 0;
  bit      finished  = 1'b0;

  // Edge stamps
  // Each clock process stamps its edge before it raises the clock, so every process woken by the edge sees the
  // new stamp whatever order they run in.
  realtime clk_rise_time     = 0.0;
  realtime clk_cycle_ns      = 0.0;
  realtime reg_clk_rise_time = 0.0;
  realtime reg_clk_cycle_ns  = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.111;
    end
    clk_high_ns = clk_period_ns / 2.0;
    #0.3;
    forever begin
      clk_cycle_ns  = $realtime - clk_rise_time;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_period_ns - clk_high_ns);
    end
  end

  // The register clock starts at an odd phase so that its edges walk across the core clock.
  initial begin
    #1.37;
    forever begin
      reg_clk_cycle_ns  = $realtime - reg_clk_rise_time;
      reg_clk_rise_time = $realtime;
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        s_in_valid;
  logic [31:0] s_in_data;
  logic        s_in_ready;
  logic        s_out_valid;
  logic [31:0] s_out_data;
  logic        s_out_ready;

  jinghu_dsp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .s_in_valid  (s_in_valid),
    .s_in_data   (s_in_data),
    .s_in_ready  (s_in_ready),
    .s_out_valid (s_out_valid),
    .s_out_data  (s_out_data),
    .s_out_ready (s_out_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // CASE DATA
  logic [47:0] setup_mem    [0:MAX_SETUP];
  logic [31:0] input_mem    [0:MAX_WORDS];
  logic [31:0] expect_mem   [0:MAX_WORDS];
  logic [47:0] readback_mem [0:MAX_READBACK];
  logic [31:0] params_mem   [0:15];

  string  case_name;
  int     setup_count;
  int     input_count;
  int     expect_count;
  int     readback_count;
  int     param_macs;
  int     param_samples;
  int     param_skip;
  int     param_budget;
  int     spare_coef;
  int     spare_shm;

  // STREAM SOURCE AND SINK
  logic        source_restart = 1'b1;
  logic        source_enable  = 1'b0;
  logic [6:0]  source_gap     = '0;
  logic [31:0] source_limit   = '0;
  logic [31:0] source_fetch;
  logic [31:0] source_taken;
  logic [31:0] source_word;

  logic        sink_restart = 1'b1;
  logic [1:0]  sink_mode    = 2'd0;
  logic [6:0]  sink_percent = 7'd100;
  logic [15:0] sink_hold    = '0;
  logic [15:0] sink_period  = 16'd1;
  logic [31:0] sink_expected_count;
  logic [31:0] sink_expected_word;
  logic [31:0] sink_received;
  logic [31:0] sink_mismatches;
  logic [31:0] sink_violations;
  logic [31:0] sink_streak;

  int unsigned seed;

  assign source_word         = (source_fetch < MAX_WORDS) ? input_mem[source_fetch + 1] : '0;
  assign sink_expected_count = expect_count;
  assign sink_expected_word  = (sink_received < MAX_WORDS) ? expect_mem[sink_received + 1] : '0;

  stream_source u_source (
    .clk         (clk),
    .restart     (source_restart),
    .enable      (source_enable),
    .gap_percent (source_gap),
    .seed        (seed ^ 32'h5EED_0001),
    .word_count  (source_limit),
    .word        (source_word),
    .fetch_index (source_fetch),
    .taken       (source_taken),
    .s_in_valid  (s_in_valid),
    .s_in_data   (s_in_data),
    .s_in_ready  (s_in_ready)
  );

  stream_sink u_sink (
    .clk            (clk),
    .restart        (sink_restart),
    .core_rst_n     (rst_n),
    .quiet          (finished),
    .mode           (sink_mode),
    .ready_percent  (sink_percent),
    .hold_cycles    (sink_hold),
    .period_cycles  (sink_period),
    .seed           (seed ^ 32'h5EED_0002),
    .expected_count (sink_expected_count),
    .expected_word  (sink_expected_word),
    .received       (sink_received),
    .mismatches     (sink_mismatches),
    .violations     (sink_violations),
    .longest_streak (sink_streak),
    .s_out_ready    (s_out_ready),
    .s_out_valid    (s_out_valid),
    .s_out_data     (s_out_data)
  );

  // OUTPUT TIMESTAMPS
  longint  stamp_cycle [0:MAX_WORDS];
  realtime stamp_time  [0:MAX_WORDS];

  always @(posedge clk) begin
    if (!sink_restart && rst_n && s_out_valid && s_out_ready && sink_received < MAX_WORDS) begin
      stamp_cycle[sink_received] <= cycle;
      stamp_time[sink_received]  <= $realtime;
    end
  end

  // ERRORS
  int   errors = 0;
  event never;

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t [%s] %s", $realtime, case_name, message);
    end
  endtask

  // The caller may sit deep in a test, so the task never returns once the verdict is printed.
  task automatic finish_bench();
    if (finished) begin
      @(never);
    end
    if (sink_mismatches != 0 || sink_violations != 0) begin
      fail($sformatf("stream sink counted %0d mismatches and %0d held-word violations", sink_mismatches,
                     sink_violations));
    end
    $display("errors %0d, %0d clk cycles, %0t", errors, cycle, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
    @(never);
  endtask

  // PROTOCOL MONITORS
  // A domain's handshake outputs are low after e3, the third edge of its clock that samples the reset pin low,
  // and a transfer at e1, e2 or e3 is a normal one. The counts hold the edges that sampled the pin low in a row.
  localparam int CLEAR_EDGE = 3;

  int core_low_edges = 0;
  int port_low_edges = 0;

  always @(posedge clk) begin
    if (core_low_edges >= CLEAR_EDGE && s_in_valid && s_in_ready) begin
      fail($sformatf("s_in word taken after clk edge e%0d with rst_n low", CLEAR_EDGE));
    end
    if (core_low_edges >= CLEAR_EDGE && s_in_ready) begin
      fail($sformatf("s_in_ready high after clk edge e%0d with rst_n low", CLEAR_EDGE));
    end
    if (core_low_edges >= CLEAR_EDGE && s_out_valid) begin
      fail($sformatf("s_out_valid high after clk edge e%0d with rst_n low", CLEAR_EDGE));
    end
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge reg_clk) begin
    if (port_low_edges >= CLEAR_EDGE && reg_ack) begin
      fail($sformatf("reg_ack high after reg_clk edge e%0d with reg_rst_n low", CLEAR_EDGE));
    end
    port_low_edges <= reg_rst_n ? 0 : port_low_edges + 1;
  end

  // EDGE RULE
  // Every stream and register-port output changes only at a rising edge of its own clock, also when a reset
  // pin falls between edges. Armed once the first reset is over.
  bit edge_rule = 1'b0;

  always @(s_in_ready or s_out_valid or s_out_data) begin
    if (edge_rule && $realtime != clk_rise_time) begin
      fail($sformatf("edge rule: s_in_ready %b, s_out_valid %b or s_out_data changed %0.3f ns after a clk edge",
                     s_in_ready, s_out_valid, $realtime - clk_rise_time));
    end
  end

  always @(reg_ack or reg_rdata) begin
    if (edge_rule && $realtime != reg_clk_rise_time) begin
      fail($sformatf("edge rule: reg_ack %b or reg_rdata changed %0.3f ns after a reg_clk edge", reg_ack,
                     $realtime - reg_clk_rise_time));
    end
  end

  // WATCHDOG
  int timeout_us;

  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = 1500;
    end
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: no end after %0d us of simulated time", timeout_us));
    finish_bench();
  end

  // REGISTER PORT
  // One process serves every transfer, so that the handshake exists once in the compiled bench. Fields change
  // at a reg_clk edge and reg_ack is sampled at the edges, so the read data of the ack cycle is taken at the
  // edge that closes it.
  bit          latency_checks = 1'b1;
  int          last_ack_edges;
  int          missing_acks   = 0;
  int          xfer_issued    = 0;
  int          xfer_served    = 0;
  logic        xfer_we;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  int          xfer_limit;
  logic [31:0] xfer_rdata;
  bit          xfer_acked;
  bit          xfer_report;

  initial begin
    int edges;
    forever begin
      wait (xfer_issued != xfer_served);
      edges      = 0;
      xfer_acked = 1'b0;
      xfer_rdata = 'x;
      @(posedge reg_clk);
      reg_req   <= 1'b1;
      reg_we    <= xfer_we;
      reg_addr  <= xfer_addr;
      reg_wdata <= xfer_wdata;
      forever begin
        @(posedge reg_clk);
        edges++;
        if (reg_ack && reg_rst_n) begin
          xfer_rdata = reg_rdata;
          xfer_acked = 1'b1;
          break;
        end
        if (!reg_rst_n || edges >= xfer_limit) begin
          break;
        end
      end
      reg_req <= 1'b0;
      last_ack_edges = edges;
      if (xfer_acked && latency_checks && rst_n) begin
        if (xfer_addr < ADDR_CTRL && edges > ACK_LOCAL_EDGES) begin
          fail($sformatf("reg_ack for 0x%04h after %0d reg_clk edges, bound %0d", xfer_addr, edges,
                         ACK_LOCAL_EDGES));
        end
        if (xfer_addr >= ADDR_CTRL && edges > ACK_CORE_EDGES) begin
          fail($sformatf("reg_ack for 0x%04h after %0d reg_clk edges, bound %0d", xfer_addr, edges,
                         ACK_CORE_EDGES));
        end
      end
      if (xfer_acked && xfer_we && xfer_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata 0x%08h in the ack cycle of a write to 0x%04h", xfer_rdata, xfer_addr));
      end

      // A port that stops answering would only repeat the same error until the watchdog.
      if (!xfer_acked && xfer_report) begin
        fail($sformatf("no reg_ack for the %s 0x%04h", xfer_we ? "write to" : "read of", xfer_addr));
        missing_acks++;
        if (missing_acks >= 8) begin
          fail("the register port stopped answering");
          finish_bench();
        end
      end
      xfer_served++;
    end
  end

  task automatic reg_transfer(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acked, input int limit);
    xfer_we     = we;
    xfer_addr   = addr;
    xfer_wdata  = wdata;
    xfer_limit  = limit;
    xfer_report = 1'b0;
    xfer_issued++;
    wait (xfer_served == xfer_issued);
    rdata = xfer_rdata;
    acked = xfer_acked;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    xfer_we     = 1'b1;
    xfer_addr   = addr;
    xfer_wdata  = data;
    xfer_limit  = 64;
    xfer_report = 1'b1;
    xfer_issued++;
    wait (xfer_served == xfer_issued);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    xfer_we     = 1'b0;
    xfer_addr   = addr;
    xfer_wdata  = 32'h0;
    xfer_limit  = 64;
    xfer_report = 1'b1;
    xfer_issued++;
    wait (xfer_served == xfer_issued);
    data = xfer_acked ? xfer_rdata : 'x;
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic expect_error_bit(input bit expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_ERROR] !== expected) begin
      fail($sformatf("%s: STATUS 0x%08h, error bit expected %0d", what, status, expected));
    end
  endtask

  // Clears the sticky error and keeps the pause level the caller wants.
  task automatic clear_error(input bit pause);
    reg_write(ADDR_CTRL, CTRL_CLEAR | (pause ? CTRL_PAUSE : 32'h0));
  endtask

  // CASE FILES
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (setup_mem[i])    setup_mem[i]    = 'x;
    foreach (input_mem[i])    input_mem[i]    = 'x;
    foreach (expect_mem[i])   expect_mem[i]   = 'x;
    foreach (readback_mem[i]) readback_mem[i] = 'x;
    foreach (params_mem[i])   params_mem[i]   = 'x;
    setup_count    = 0;
    input_count    = 0;
    expect_count   = 0;
    readback_count = 0;
    if (!file_exists({folder, "setup.hex"}) || !file_exists({folder, "input.hex"}) ||
        !file_exists({folder, "expect.hex"}) || !file_exists({folder, "params.hex"})) begin
      fail({"case files missing under ", folder});
      finish_bench();
    end
    $readmemh({folder, "setup.hex"}, setup_mem);
    $readmemh({folder, "input.hex"}, input_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "params.hex"}, params_mem);
    if (file_exists({folder, "readback.hex"})) begin
      $readmemh({folder, "readback.hex"}, readback_mem);
      readback_count = int'(readback_mem[0]);
    end
    setup_count  = int'(setup_mem[0]);
    input_count  = int'(input_mem[0]);
    expect_count = int'(expect_mem[0]);
    if ($isunknown(setup_mem[0]) || $isunknown(input_mem[0]) || $isunknown(expect_mem[0]) ||
        $isunknown(params_mem[0]) || setup_count > MAX_SETUP || input_count > MAX_WORDS ||
        expect_count > MAX_WORDS || readback_count > MAX_READBACK || params_mem[0] < 6) begin
      fail({"unreadable counts in ", folder});
      finish_bench();
    end
    if ($isunknown(setup_mem[setup_count]) || $isunknown(input_mem[input_count]) ||
        $isunknown(expect_mem[expect_count]) || (readback_count > 0 && $isunknown(readback_mem[readback_count])) ||
        $isunknown(params_mem[6])) begin
      fail({"a case file under ", folder, " is shorter than its count"});
      finish_bench();
    end
    param_macs    = int'(params_mem[1]);
    param_samples = int'(params_mem[2]);
    param_skip    = int'(params_mem[3]);
    param_budget  = int'(params_mem[4]);
    spare_coef    = int'(params_mem[5]);
    spare_shm     = int'(params_mem[6]);
    $display("case %s: %0d setup writes, %0d input words, %0d output words, %0d readbacks", name, setup_count,
             input_count, expect_count, readback_count);
  endtask

  function automatic logic [15:0] setup_addr(input int i);
    return setup_mem[i][47:32];
  endfunction

  function automatic logic [31:0] setup_data(input int i);
    return setup_mem[i][31:0];
  endfunction

  // Last value that the setup writes to an address, or the fallback.
  function automatic logic [31:0] setup_value(input logic [15:0] addr, input logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 1; i <= setup_count; i++) begin
      if (setup_addr(i) == addr) begin
        value = setup_data(i);
      end
    end
    return value;
  endfunction

  function automatic int first_setup_in(input logic [15:0] low, input logic [15:0] high);
    for (int i = 1; i <= setup_count; i++) begin
      if (setup_addr(i) >= low && setup_addr(i) <= high) begin
        return i;
      end
    end
    return 0;
  endfunction

  // Shared address of the n-th WI access, from the pattern that the setup writes.
  function automatic logic [10:0] wi_address(input int n);
    int base;
    int stride1;
    int count1;
    int stride2;
    int count2;
    int i;
    int j;
    base    = setup_value(ADDR_WI + 0, 0) & 11'h7FF;
    stride1 = setup_value(ADDR_WI + 1, 0) & 11'h7FF;
    count1  = setup_value(ADDR_WI + 2, 0) & 8'hFF;
    stride2 = setup_value(ADDR_WI + 3, 0) & 11'h7FF;
    count2  = setup_value(ADDR_WI + 4, 0) & 8'hFF;
    if (count1 == 0) count1 = 1;
    if (count2 == 0) count2 = 1;
    i = n % count1;
    j = (n / count1) % count2;
    return 11'(base + i * stride1 + j * stride2);
  endfunction

  // STREAM CONTROL
  task automatic restart_streams();
    source_restart = 1'b1;
    sink_restart   = 1'b1;
    source_enable  = 1'b0;
    source_limit   = input_count;
    repeat (3) @(posedge clk);
    source_restart = 1'b0;
    sink_restart   = 1'b0;
  endtask

  task automatic set_source(input bit enable, input int gap);
    source_enable = enable;
    source_gap    = 7'(gap);
  endtask

  task automatic set_sink(input logic [1:0] mode, input int percent, input int hold, input int period);
    sink_mode    = mode;
    sink_percent = 7'(percent);
    sink_hold    = 16'(hold);
    sink_period  = 16'(period);
  endtask

  task automatic wait_received(input int count);
    longint limit;
    limit = cycle + param_budget;
    while (sink_received < count && cycle < limit) begin
      @(posedge clk);
    end
    if (sink_received < count) begin
      fail($sformatf("only %0d of %0d output words within the cycle budget", sink_received, count));
    end
  endtask

  task automatic wait_taken(input int count);
    longint limit;
    limit = cycle + param_budget;
    while (source_taken < count && cycle < limit) begin
      @(posedge clk);
    end
    if (source_taken < count) begin
      fail($sformatf("only %0d of %0d input words taken within the cycle budget", source_taken, count));
    end
  endtask

  // PROGRAM RUNS
  longint start_cycle  = 0;
  longint done_cycle   = 0;
  longint budget_extra = 0;

  // Cases are written for a tile fresh from reset, so a new case starts with a core reset.
  string loaded_case = "";

  task automatic fresh_core();
    source_restart = 1'b1;
    sink_restart   = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    wait_port_status(1'b1);
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    wait_port_status(1'b0);
    source_restart = 1'b0;
    sink_restart   = 1'b0;
  endtask

  task automatic apply_setup();
    if (loaded_case != "" && loaded_case != case_name) begin
      fresh_core();
    end
    loaded_case = case_name;
    for (int i = 1; i <= setup_count; i++) begin
      reg_write(setup_addr(i), setup_data(i));
    end
  endtask

  task automatic start_program();
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_STOPPED] || status[STATUS_RUNNING]) begin
      fail($sformatf("STATUS 0x%08h before start, expected stopped and not running", status));
    end
    clear_error(1'b0);
    reg_write(ADDR_CTRL, CTRL_START);
    start_cycle  = cycle;
    budget_extra = 0;
  endtask

  task automatic wait_done();
    logic [31:0] status;
    bit          done;
    done = 1'b0;
    while (!done && cycle - start_cycle < param_budget + budget_extra) begin
      read_status(status);
      done = status[STATUS_DONE] && sink_received >= expect_count;
      if (status[STATUS_DONE] && done_cycle < start_cycle) begin
        done_cycle = cycle;
      end
    end
    if (!done) begin
      fail($sformatf("no done with all %0d words within %0d cycles (STATUS 0x%08h, %0d words, %0d taken)",
                     expect_count, param_budget, status, sink_received, source_taken));
      finish_bench();
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_results(input string label);
    logic [31:0] status;
    logic [31:0] data;
    if (sink_received != expect_count) begin
      fail($sformatf("%s: %0d output words, expected %0d", label, sink_received, expect_count));
    end
    if (sink_mismatches != 0 || sink_violations != 0) begin
      fail($sformatf("%s: %0d mismatching words and %0d held-word violations at s_out", label,
                     sink_mismatches, sink_violations));
    end
    read_status(status);
    if (status[3:0] !== 4'b0110) begin
      fail($sformatf("%s: STATUS 0x%08h after done, expected stopped and done without error", label, status));
    end
    for (int i = 1; i <= readback_count; i++) begin
      reg_read(readback_mem[i][47:32], data);
      if (data !== readback_mem[i][31:0]) begin
        fail($sformatf("%s: readback of 0x%04h is 0x%08h, expected 0x%08h", label, readback_mem[i][47:32], data,
                       readback_mem[i][31:0]));
      end
    end
    $display("%s: %0d words checked, %0d readbacks, %0d cycles from start to done", label, sink_received,
             readback_count, done_cycle - start_cycle);
  endtask

  task automatic run_case(input string label);
    restart_streams();
    apply_setup();
    set_source(1'b1, source_gap);
    start_program();
    wait_done();
    check_results(label);
  endtask

  // THROUGHPUT WINDOW
  // The window spans whole frames of output words, param_skip words in from each end.
  task automatic measure(output real mac_per_cycle, output real cycles_per_sample, output longint cycles,
                         output int words);
    int first;
    first = param_skip;
    words = ((expect_count - 2 * param_skip) / FRAME_WORDS) * FRAME_WORDS;
    mac_per_cycle     = 0.0;
    cycles_per_sample = 0.0;
    cycles            = 0;
    if (words < FRAME_WORDS || param_samples <= 0) begin
      fail($sformatf("no measurement window: %0d words, skip %0d", expect_count, param_skip));
      return;
    end
    cycles            = stamp_cycle[first + words] - stamp_cycle[first];
    mac_per_cycle     = real'(param_macs) * real'(words) / real'(cycles);
    cycles_per_sample = real'(cycles) / real'(words * param_samples);
  endtask

  // WAIT FOR STOPPED
  task automatic wait_stopped(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    status = '0;
    while (!status[STATUS_STOPPED] && polls < 200) begin
      read_status(status);
      polls++;
    end
    if (!status[STATUS_STOPPED]) begin
      fail($sformatf("%s: not stopped after %0d STATUS reads (0x%08h)", what, polls, status));
    end
  endtask

  // RESETS
  // A reset pin dropped between edges leaves the domain's handshake outputs as they were up to the next edge of
  // its clock, e1, and they are low after e3. The tasks return 1 ps after e3.
  task automatic assert_core_reset(input string what);
    @(posedge clk);
    #(clk_period_ns * 0.37);
    drop_core_reset(what);
  endtask

  task automatic drop_core_reset(input string what);
    logic    ready;
    logic    valid;
    realtime edge_time;
    ready     = s_in_ready;
    valid     = s_out_valid;
    edge_time = clk_rise_time + clk_cycle_ns;
    rst_n     = 1'b0;
    #0.001;
    if (s_in_ready !== ready || s_out_valid !== valid) begin
      fail($sformatf("%s: s_in_ready %b and s_out_valid %b 1 ps after rst_n fell, %b and %b before", what,
                     s_in_ready, s_out_valid, ready, valid));
    end
    #(edge_time - $realtime - 0.001);
    if (s_in_ready !== ready || s_out_valid !== valid) begin
      fail($sformatf("%s: s_in_ready %b and s_out_valid %b 1 ps before the next clk edge, %b and %b when rst_n fell",
                     what, s_in_ready, s_out_valid, ready, valid));
    end
    @(posedge clk);
    if ($realtime > edge_time + 0.0005 || $realtime < edge_time - 0.0005) begin
      fail($sformatf("%s: clk edge at %t, the bench expected it at %t", what, $realtime, edge_time));
    end
    repeat (CLEAR_EDGE - 1) @(posedge clk);
    #0.001;
    if (s_in_ready !== 1'b0 || s_out_valid !== 1'b0) begin
      fail($sformatf("%s: s_in_ready %b and s_out_valid %b 1 ps after clk edge e%0d with rst_n low", what,
                     s_in_ready, s_out_valid, CLEAR_EDGE));
    end
  endtask

  task automatic drop_port_reset(input string what);
    logic    ack;
    realtime edge_time;
    ack       = reg_ack;
    edge_time = reg_clk_rise_time + reg_clk_cycle_ns;
    reg_rst_n = 1'b0;
    #0.001;
    if (reg_ack !== ack) begin
      fail($sformatf("%s: reg_ack %b 1 ps after reg_rst_n fell, %b before", what, reg_ack, ack));
    end
    #(edge_time - $realtime - 0.001);
    if (reg_ack !== ack) begin
      fail($sformatf("%s: reg_ack %b 1 ps before the next reg_clk edge, %b when reg_rst_n fell", what, reg_ack,
                     ack));
    end
    @(posedge reg_clk);
    if ($realtime > edge_time + 0.0005 || $realtime < edge_time - 0.0005) begin
      fail($sformatf("%s: reg_clk edge at %t, the bench expected it at %t", what, $realtime, edge_time));
    end
    repeat (CLEAR_EDGE - 1) @(posedge reg_clk);
    #0.001;
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack %b 1 ps after reg_clk edge e%0d with reg_rst_n low", what, reg_ack,
                     CLEAR_EDGE));
    end
  endtask

  task automatic wait_port_status(input bit in_reset);
    logic [31:0] data;
    int          polls;
    polls = 0;
    data  = {31'd0, !in_reset};
    while (data[0] !== in_reset && polls < 40) begin
      reg_read(ADDR_PORT_STATUS, data);
      polls++;
    end
    if (data[0] !== in_reset) begin
      fail($sformatf("PORT_STATUS bit 0 not %0d after %0d reads", in_reset, polls));
    end
  endtask

  task automatic initial_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    wait_port_status(1'b0);
    edge_rule = 1'b1;
  endtask

  // TESTS
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [15:0] cluster_addr(input int k, input int offset);
    return ADDR_CLUSTER + 16'(k * 16'h1000) + 16'(offset);
  endfunction

  task automatic load_case_arg(input string fallback);
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = fallback;
    end
    load_case(name);
  endtask

  task automatic print_counts(input string label, output logic [31:0] stalls, output logic [31:0] conflicts);
    reg_read(ADDR_STALL_COUNT, stalls);
    reg_read(ADDR_CONFLICT_COUNT, conflicts);
    $display("%s: STALL_COUNT %0d, CONFLICT_COUNT %0d", label, stalls, conflicts);
  endtask

  // Writes all ones and a random word and reads back the register's own width.
  task automatic check_rw(input logic [15:0] addr, input int width, input string what);
    logic [31:0] mask;
    logic [31:0] value;
    mask  = (width >= 32) ? 32'hFFFF_FFFF : ((32'h1 << width) - 1);
    value = random_word();
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask, what);
    reg_write(addr, value);
    reg_expect(addr, value & mask, what);
  endtask

  task automatic check_unmapped(input logic [15:0] addr);
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, 32'h0, "unmapped word");
  endtask

  task automatic check_memory_word(input logic [15:0] addr, input string what);
    logic [31:0] value;
    value = random_word();
    reg_write(addr, value);
    reg_expect(addr, value, what);
  endtask

  // Every entry of both files is written before any is read back, so that each entry must hold its own word
  // through 63 writes to the others.
  task automatic check_register_files(input int k);
    logic [31:0] values [64];
    foreach (values[e]) begin
      values[e] = random_word();
      reg_write(cluster_addr(k, 16'h200 + 16'(e)), values[e]);
    end
    foreach (values[e]) begin
      reg_expect(cluster_addr(k, 16'h200 + 16'(e)), values[e], "register-file entry after writes to all entries");
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    real         mac_per_cycle;
    real         cycles_per_sample;
    longint      cycles;
    int          words;
    logic [31:0] stalls;
    logic [31:0] conflicts;
    load_case_arg("fir11");
    set_source(1'b1, 0);
    set_sink(2'd0, 100, 0, 1);
    run_case("workload");
    print_counts("workload", stalls, conflicts);
    measure(mac_per_cycle, cycles_per_sample, cycles, words);
    $display("workload window: output words %0d to %0d, %0d clk cycles", param_skip, param_skip + words, cycles);
    $display("FIGURE mac_per_cycle %0.3f", mac_per_cycle);
    $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
    $display("FIGURE cycles %0d", done_cycle - start_cycle);
    $display("FIGURE window_start_ns %0.1f", stamp_time[param_skip]);
    $display("FIGURE window_end_ns %0.1f", stamp_time[param_skip + words]);
    $display("FIGURE stall_edges %0d", stalls);
  endtask

  task automatic test_single(input string fallback);
    load_case_arg(fallback);
    set_source(1'b1, 0);
    set_sink(2'd0, 100, 0, 1);
    run_case(case_name);
  endtask

  // EQUALIZER AT ONE WORD PER CYCLE
  task automatic test_eq();
    real    mac_per_cycle;
    real    cycles_per_sample;
    longint cycles;
    int     words;
    int     needed;
    load_case_arg("eq");
    set_source(1'b1, 0);
    set_sink(2'd0, 100, 0, 1);
    run_case("eq, s_out_ready high");
    needed = (expect_count / 2 < 16) ? expect_count / 2 : 16;
    if (sink_streak < needed) begin
      fail($sformatf("longest run of s_out words on consecutive edges is %0d, expected at least %0d", sink_streak,
                     needed));
    end
    measure(mac_per_cycle, cycles_per_sample, cycles, words);
    $display("FIGURE eq_words_per_cycle %0.3f", real'(words) / real'(cycles));
    $display("eq: longest run of back-to-back words %0d", sink_streak);
    set_sink(2'd1, 50, 0, 1);
    run_case("eq, random s_out_ready");
    set_sink(2'd1, 85, 0, 1);
    run_case("eq, mostly ready");
  endtask

  // BANK CONFLICTS
  task automatic run_conflict_case(input string name);
    logic [31:0] stalls;
    logic [31:0] conflicts;
    load_case(name);
    set_source(1'b1, 0);
    set_sink(2'd0, 100, 0, 1);
    run_case(name);
    print_counts(name, stalls, conflicts);
    if (conflicts == 0) begin
      fail("CONFLICT_COUNT is 0 after a program with bank conflicts");
    end
    if (stalls < conflicts) begin
      fail($sformatf("STALL_COUNT %0d below CONFLICT_COUNT %0d", stalls, conflicts));
    end
  endtask

  task automatic test_conflicts();
    run_conflict_case("conflict_b2b");
    run_conflict_case("conflict_all");
  endtask

  // STREAM STALLS
  task automatic test_streams();
    real         mac_per_cycle;
    real         cycles_per_sample;
    longint      cycles;
    int          words;
    logic [31:0] stalls;
    logic [31:0] conflicts;
    load_case_arg("fir11");
    set_source(1'b1, 30);
    set_sink(2'd3, 80, 120, 200);
    run_case("fir11 with stream stalls");
    print_counts("fir11 with stream stalls", stalls, conflicts);
    if (stalls == 0) begin
      fail("STALL_COUNT is 0 after a run with s_out_ready held low");
    end
    measure(mac_per_cycle, cycles_per_sample, cycles, words);
    $display("FIGURE stalled_mac_per_cycle %0.3f", mac_per_cycle);
    $display("FIGURE stalled_cycles_per_sample %0.3f", cycles_per_sample);
    if (mac_per_cycle >= 4.0 || cycles_per_sample <= 3.0) begin
      fail("the throughput figures of a run with stalls are not below the workload target");
    end

    load_case("eq");
    set_source(1'b1, 20);
    set_sink(2'd3, 90, 40, 64);
    run_case("eq with stream stalls");
    print_counts("eq with stream stalls", stalls, conflicts);
    if (stalls == 0) begin
      fail("STALL_COUNT is 0 after a run with s_out_ready held low");
    end
  endtask

  // REGISTER MAP
  task automatic test_regs_idle();
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] base;
    bit          acked;

    // Register-port domain
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    check_rw(ADDR_SCRATCH, 32, "SCRATCH");
    check_rw(ADDR_SCRATCH, 32, "SCRATCH");
    check_unmapped(16'h0003);
    check_unmapped(16'h000F);
    reg_expect(ADDR_PORT_STATUS, 32'h4, "PORT_STATUS while idle");

    // Status after reset
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL");
    reg_expect(ADDR_PC, 32'h0, "PC after reset");
    reg_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT after reset");
    reg_expect(ADDR_CONFLICT_COUNT, 32'h0, "CONFLICT_COUNT after reset");

    // Back-to-back transfers, local then core domain
    value = random_word();
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= ADDR_SCRATCH;
    reg_wdata <= value;
    acked = 1'b0;
    for (int edges = 0; edges < 8 && !acked; edges++) begin
      @(posedge reg_clk);
      acked = reg_ack;
    end
    reg_we    <= 1'b0;
    reg_addr  <= ADDR_SCRATCH;
    reg_wdata <= 32'h0;
    acked = 1'b0;
    for (int edges = 0; edges < 8 && !acked; edges++) begin
      @(posedge reg_clk);
      acked = reg_ack;
      data  = reg_rdata;
    end
    if (!acked || data !== value) begin
      fail($sformatf("back-to-back read of SCRATCH after a write: ack %b, 0x%08h, expected 0x%08h", acked, data,
                     value));
    end
    reg_we    <= 1'b1;
    reg_addr  <= ADDR_PC_START;
    reg_wdata <= 32'h5A;
    acked = 1'b0;
    for (int edges = 0; edges < 24 && !acked; edges++) begin
      @(posedge reg_clk);
      acked = reg_ack;
    end
    reg_we    <= 1'b0;
    reg_addr  <= ADDR_PC_START;
    reg_wdata <= 32'h0;
    acked = 1'b0;
    for (int edges = 0; edges < 24 && !acked; edges++) begin
      @(posedge reg_clk);
      acked = reg_ack;
      data  = reg_rdata;
    end
    reg_req <= 1'b0;
    if (!acked || data !== 32'h5A) begin
      fail($sformatf("back-to-back read of PC_START after a write: ack %b, 0x%08h, expected 0x0000005a", acked,
                     data));
    end
    reg_expect(ADDR_SCRATCH, value, "SCRATCH after back-to-back transfers");

    // Top registers
    check_rw(ADDR_PC_START, 8, "PC_START");
    for (int k = 0; k < 3; k++) begin
      check_rw(ADDR_LOOP + 16'(4 * k) + 0, 8, "LOOP_START");
      check_rw(ADDR_LOOP + 16'(4 * k) + 1, 8, "LOOP_END");
      check_rw(ADDR_LOOP + 16'(4 * k) + 2, 16, "LOOP_COUNT");
    end
    for (int p = 0; p < 2; p++) begin
      base = p ? ADDR_RO : ADDR_WI;
      check_rw(base + 0, 11, "stream BASE");
      check_rw(base + 1, 11, "stream STRIDE1");
      check_rw(base + 2, 8, "stream COUNT1");
      check_rw(base + 3, 11, "stream STRIDE2");
      check_rw(base + 4, 8, "stream COUNT2");
    end
    reg_write(ADDR_STALL_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_CONFLICT_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_PC, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT after a write");
    reg_expect(ADDR_CONFLICT_COUNT, 32'h0, "CONFLICT_COUNT after a write");
    reg_expect(ADDR_PC, 32'h0, "PC after a write");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after writes to read-only registers");
    check_unmapped(16'h0017);
    check_unmapped(16'h001F);
    check_unmapped(16'h0025);
    check_unmapped(16'h002F);
    check_unmapped(16'h0032);
    check_unmapped(16'h00FF);
    check_unmapped(16'h0140);
    check_unmapped(16'h1400);
    check_unmapped(16'h2800);
    check_unmapped(16'h8000);
    check_unmapped(16'hFFFF);

    // Variant entries, zero from the reset
    for (int k = 0; k < 4; k++) begin
      for (int v = 1; v < 4; v++) begin
        for (int w = 0; w < 4; w++) begin
          reg_expect(ADDR_VARIANT + 16'(16 * k + 4 * v + w), 32'h0, "VARIANT after reset");
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      check_unmapped(ADDR_VARIANT + 16'(16 * k) + 16'(random_word() % 4));
      for (int v = 1; v < 4; v++) begin
        for (int w = 0; w < 4; w++) begin
          check_rw(ADDR_VARIANT + 16'(16 * k + 4 * v + w), (w == 3) ? 1 : 32, "VARIANT");
        end
      end
    end

    // Instruction memory and its staging register
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_IMEM + 16'(4 * 250 + w), 32'hA000_0000 + w);
    end
    for (int w = 0; w < 4; w++) begin
      reg_expect(ADDR_IMEM + 16'(4 * 250 + w), 32'hA000_0000 + w, "IMEM word");
    end
    reg_write(ADDR_IMEM + 16'(4 * 251 + 0), 32'hB000_0000);
    reg_expect(ADDR_IMEM + 16'(4 * 250 + 0), 32'hA000_0000, "IMEM word 0 with a staged write pending");
    reg_write(ADDR_IMEM + 16'(4 * 251 + 1), 32'hB000_0001);
    reg_write(ADDR_IMEM + 16'(4 * 251 + 2), 32'hB000_0002);
    reg_write(ADDR_IMEM + 16'(4 * 251 + 3), 32'hB000_0003);
    for (int w = 0; w < 4; w++) begin
      reg_expect(ADDR_IMEM + 16'(4 * 251 + w), 32'hB000_0000 + w, "IMEM word after a staged write");
    end
    reg_write(ADDR_IMEM + 16'(4 * 252 + 1), 32'hC000_0001);
    reg_expect(ADDR_IMEM + 16'(4 * 251 + 1), 32'hB000_0001, "IMEM word, never the staging");
    reg_write(ADDR_IMEM + 16'(4 * 252 + 3), 32'hC000_0003);
    reg_expect(ADDR_IMEM + 16'(4 * 252 + 0), 32'hB000_0000, "IMEM word 0 from the shared staging");
    reg_expect(ADDR_IMEM + 16'(4 * 252 + 1), 32'hC000_0001, "IMEM word 1 from the shared staging");
    reg_expect(ADDR_IMEM + 16'(4 * 252 + 2), 32'hB000_0002, "IMEM word 2 from the shared staging");
    reg_expect(ADDR_IMEM + 16'(4 * 252 + 3), 32'hC000_0003 & 32'hFFFF_FFFF, "IMEM word 3");

    // Shared memory, every bank
    for (int a = 0; a < 8; a++) begin
      check_memory_word(ADDR_SHM + 16'(a), "SHM word");
    end
    check_memory_word(ADDR_SHM + 16'h3FC, "SHM word");
    check_memory_word(ADDR_SHM + 16'h7FF, "SHM word");
    check_memory_word(ADDR_SHM + 16'(random_word() % 2048), "SHM word");

    // Clusters
    for (int k = 0; k < 4; k++) begin
      reg_expect(cluster_addr(k, 16'h241), 32'd32, "rf0 LEN after reset");
      reg_expect(cluster_addr(k, 16'h245), 32'd32, "rf1 LEN after reset");
      reg_expect(cluster_addr(k, 16'h240), 32'd0, "rf0 BASE after reset");
      reg_expect(cluster_addr(k, 16'h246), 32'd0, "rf1 PTR after reset");
      reg_expect(cluster_addr(k, 16'h268), 32'd0, "agu_shm write BASE after reset");
      check_memory_word(cluster_addr(k, 16'h000), "u_hist word");
      check_memory_word(cluster_addr(k, 16'h0FF), "u_hist word");
      check_memory_word(cluster_addr(k, 16'h000 + 16'(random_word() % 256)), "u_hist word");
      check_memory_word(cluster_addr(k, 16'h100), "u_coef word");
      check_memory_word(cluster_addr(k, 16'h1FF), "u_coef word");
      check_memory_word(cluster_addr(k, 16'h100 + 16'(random_word() % 256)), "u_coef word");
      check_memory_word(cluster_addr(k, 16'h200), "rf0 entry");
      check_memory_word(cluster_addr(k, 16'h21F), "rf0 entry");
      check_memory_word(cluster_addr(k, 16'h220), "rf1 entry");
      check_memory_word(cluster_addr(k, 16'h23F), "rf1 entry");
      check_register_files(k);
      for (int f = 0; f < 2; f++) begin
        base = cluster_addr(k, 16'h240 + 16'(4 * f));
        reg_write(base + 0, 32'h3F);
        reg_expect(base + 0, 32'h1F, "window BASE");
        reg_write(base + 0, 32'h0A);
        reg_expect(base + 0, 32'h0A, "window BASE");
        reg_write(base + 1, 32'h0);
        reg_expect(base + 1, 32'd32, "window LEN written as 0");
        reg_write(base + 1, 32'h25);
        reg_expect(base + 1, 32'd5, "window LEN");
        reg_write(base + 1, 32'd32);
        reg_expect(base + 1, 32'd32, "window LEN");
        reg_write(base + 2, 32'h23);
        reg_expect(base + 2, 32'h3, "window PTR");
        reg_write(base + 2, 32'h14);
        reg_expect(base + 2, 32'h14, "window PTR");
        reg_write(base + 0, 32'h15);
        reg_expect(base + 0, 32'h15, "window BASE");
      end
      for (int p = 0; p < 4; p++) begin
        base = cluster_addr(k, 16'h250 + 16'(8 * p));
        check_rw(base + 0, (p < 2) ? 8 : 11, "pattern BASE");
        check_rw(base + 1, (p < 2) ? 8 : 11, "pattern STRIDE1");
        check_rw(base + 2, (p < 2) ? 8 : 11, "pattern COUNT1");
        check_rw(base + 3, (p < 2) ? 8 : 11, "pattern STRIDE2");
        check_rw(base + 4, (p < 2) ? 8 : 11, "pattern COUNT2");
      end
      check_unmapped(cluster_addr(k, 16'h243));
      check_unmapped(cluster_addr(k, 16'h247));
      check_unmapped(cluster_addr(k, 16'h24F));
      check_unmapped(cluster_addr(k, 16'h255));
      check_unmapped(cluster_addr(k, 16'h25F));
      check_unmapped(cluster_addr(k, 16'h26D));
      check_unmapped(cluster_addr(k, 16'h270));
      check_unmapped(cluster_addr(k, 16'hFFF));
    end
    expect_error_bit(1'b0, "after accesses while idle");
  endtask

  // Protected targets written and read while the program runs
  localparam int PROTECTED = 24;

  logic [15:0] targets  [PROTECTED];
  bit          arrays   [PROTECTED];
  logic [31:0] original [PROTECTED];
  int          target_count;

  task automatic add_target(input logic [15:0] addr, input bit is_array);
    targets[target_count] = addr;
    arrays[target_count]  = is_array;
    target_count++;
  endtask

  task automatic test_regs_running();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] staging;
    logic [15:0] imem_word;
    int          imem_index;

    restart_streams();
    apply_setup();
    reg_write(cluster_addr(0, spare_coef), 32'h600D_0001);
    reg_write(ADDR_SHM + 16'(spare_shm), 32'h600D_0002);
    reg_write(cluster_addr(0, 16'h080), 32'h600D_0003);
    reg_write(cluster_addr(0, 16'h205), 32'h600D_0004);
    reg_write(cluster_addr(1, 16'h226), 32'h600D_0005);

    // A nonzero program word, so that a read returning 0 means something
    imem_index = 0;
    for (int i = 1; i <= setup_count && imem_index == 0; i++) begin
      if (setup_addr(i) >= ADDR_IMEM && setup_addr(i) < ADDR_IMEM + 16'h400 && setup_data(i) != 0) begin
        imem_index = i;
      end
    end
    imem_word = setup_addr(imem_index);
    staging   = 32'h0;
    for (int i = 1; i <= setup_count; i++) begin
      if (setup_addr(i) >= ADDR_IMEM && setup_addr(i) < ADDR_IMEM + 16'h400 && setup_addr(i)[1:0] == 2'd0) begin
        staging = setup_data(i);
      end
    end

    target_count = 0;
    add_target(imem_word, 1'b1);
    add_target({imem_word[15:2], 2'd3}, 1'b1);
    add_target(ADDR_SHM + 16'(spare_shm), 1'b1);
    add_target(cluster_addr(0, spare_coef), 1'b1);
    add_target(cluster_addr(0, 16'h080), 1'b1);
    add_target(cluster_addr(0, 16'h205), 1'b1);
    add_target(cluster_addr(1, 16'h226), 1'b1);
    add_target(ADDR_PC_START, 1'b0);
    add_target(ADDR_LOOP + 0, 1'b0);
    add_target(ADDR_LOOP + 2, 1'b0);
    add_target(ADDR_LOOP + 9, 1'b0);
    add_target(ADDR_WI + 0, 1'b0);
    add_target(ADDR_RO + 1, 1'b0);
    add_target(ADDR_VARIANT + 16'h0004, 1'b0);
    add_target(ADDR_VARIANT + 16'h003A, 1'b0);
    add_target(cluster_addr(0, 16'h240), 1'b0);
    add_target(cluster_addr(0, 16'h241), 1'b0);
    add_target(cluster_addr(2, 16'h244), 1'b0);
    add_target(cluster_addr(1, 16'h242), 1'b0);
    add_target(cluster_addr(0, 16'h250), 1'b0);
    add_target(cluster_addr(1, 16'h258), 1'b0);
    add_target(cluster_addr(0, 16'h260), 1'b0);
    add_target(cluster_addr(3, 16'h268), 1'b0);
    add_target(cluster_addr(3, 16'h26A), 1'b0);
    for (int i = 0; i < PROTECTED; i++) begin
      reg_read(targets[i], original[i]);
    end
    expect_error_bit(1'b0, "reads before start");

    // Run until the input runs dry, so that the tile is running but waits on a WI
    source_limit = (input_count > 12) ? 12 : input_count;
    set_source(1'b1, 0);
    set_sink(2'd0, 100, 0, 1);
    start_program();
    wait_taken(source_limit);
    repeat (200) @(posedge clk);
    read_status(status);
    if (status[3:0] !== 4'b0001) begin
      fail($sformatf("STATUS 0x%08h while waiting on the input, expected running only", status));
    end

    for (int i = 0; i < PROTECTED; i++) begin
      reg_write(targets[i], ~original[i]);
      if (last_ack_edges > ACK_CORE_EDGES) begin
        fail($sformatf("protected write to 0x%04h took %0d edges", targets[i], last_ack_edges));
      end
      read_status(status);
      if (!status[STATUS_ERROR]) begin
        fail($sformatf("write to 0x%04h while running left STATUS 0x%08h without error", targets[i], status));
      end
      clear_error(1'b0);
      expect_error_bit(1'b0, "after CTRL clear");
    end

    reg_write(ADDR_IMEM + 16'(4 * 240), 32'hDEAD_0000);
    expect_error_bit(1'b1, "staging write while running");
    clear_error(1'b0);

    foreach (targets[i]) begin
      if (arrays[i]) begin
        reg_read(targets[i], data);
        if (data !== 32'h0) begin
          fail($sformatf("read of 0x%04h while running returned 0x%08h, expected 0", targets[i], data));
        end
        expect_error_bit(1'b1, "array read while running");
        clear_error(1'b0);
      end
    end
    for (int i = 0; i < PROTECTED; i++) begin
      if (arrays[i]) begin
        continue;
      end
      reg_read(targets[i], data);
      if (data !== original[i]) begin
        fail($sformatf("read of 0x%04h while running returned 0x%08h, expected 0x%08h", targets[i], data,
                       original[i]));
      end
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID while running");
    expect_error_bit(1'b0, "register reads while running");
    reg_write(ADDR_CTRL, CTRL_START);
    read_status(status);
    if (status[3:0] !== 4'b0001) begin
      fail($sformatf("STATUS 0x%08h after a start while running, expected running only", status));
    end

    // Let the program finish, then nothing protected may have changed
    source_limit = input_count;
    wait_done();
    check_results("run with protected accesses");
    for (int i = 0; i < PROTECTED; i++) begin
      reg_expect(targets[i], original[i], "protected target after the run");
    end
    reg_write(ADDR_IMEM + 16'(4 * 240 + 3), 32'h0);
    reg_expect(ADDR_IMEM + 16'(4 * 240), staging, "IMEM staging after a rejected staging write");
  endtask

  task automatic test_regs();
    load_case_arg("smoke");
    test_regs_idle();
    test_regs_running();
  endtask

  // PAUSE AND RESUME
  task automatic paused_accesses(input int round);
    int          first;
    logic [31:0] data;
    logic [31:0] status;
    longint      paused_at;
    paused_at = cycle;

    // Used words of every memory, then the spare words
    first = first_setup_in(ADDR_IMEM, ADDR_IMEM + 16'h3FF);
    for (int w = 0; w < 4; w++) begin
      reg_expect({setup_addr(first)[15:2], 2'(w)}, setup_value({setup_addr(first)[15:2], 2'(w)}, 0),
                 "IMEM word while paused");
    end
    reg_read(ADDR_SHM + 16'(wi_address(0)), data);
    reg_read(ADDR_SHM + 16'(wi_address(source_taken > 0 ? source_taken - 1 : 0)), data);
    for (int k = 0; k < 4; k++) begin
      reg_read(cluster_addr(k, 16'h000), data);
      reg_read(cluster_addr(k, 16'h100), data);
      reg_read(cluster_addr(k, 16'h200), data);
      reg_read(cluster_addr(k, 16'h220), data);
    end
    reg_write(cluster_addr(0, spare_coef), 32'hC0EF_0000 + round);
    reg_write(ADDR_SHM + 16'(spare_shm), 32'h5AFE_0000 + round);
    reg_expect(cluster_addr(0, spare_coef), 32'hC0EF_0000 + round, "spare u_coef word while paused");
    reg_expect(ADDR_SHM + 16'(spare_shm), 32'h5AFE_0000 + round, "spare SHM word while paused");
    expect_error_bit(1'b0, "accesses while paused");

    // Clearing the error must keep the pause when bit 1 stays set
    clear_error(1'b1);
    read_status(status);
    if (status[3:0] !== 4'b0011) begin
      fail($sformatf("STATUS 0x%08h after a clear with the pause kept, expected running and stopped", status));
    end
    budget_extra += cycle - paused_at + 200;
  endtask

  task automatic test_pause();
    logic [31:0] status;
    logic [31:0] stalls;
    logic [31:0] conflicts;
    int          limit;

    load_case_arg("fir11");
    set_source(1'b1, 0);
    set_sink(2'd0, 100, 0, 1);
    restart_streams();
    apply_setup();
    set_source(1'b1, 0);
    start_program();

    // A pause cleared at once
    reg_write(ADDR_CTRL, CTRL_PAUSE);
    reg_write(ADDR_CTRL, 32'h0);

    for (int round = 1; round <= 3; round++) begin
      wait_received(expect_count * round / 4);
      repeat (random_word() % 24) @(posedge clk);
      reg_write(ADDR_CTRL, CTRL_PAUSE);
      wait_stopped($sformatf("pause %0d", round));
      read_status(status);
      if (status[3:0] !== 4'b0011) begin
        fail($sformatf("STATUS 0x%08h during pause %0d, expected running and stopped", status, round));
      end
      paused_accesses(round);
      reg_write(ADDR_CTRL, 32'h0);
      read_status(status);
      if (status[STATUS_STOPPED]) begin
        fail($sformatf("STATUS 0x%08h after the resume, expected not stopped", status));
      end
    end
    wait_done();
    check_results("pause and resume");
    print_counts("pause and resume", stalls, conflicts);
    if (stalls == 0) begin
      fail("STALL_COUNT is 0 after three pauses");
    end

    // Stop on an empty input FIFO, reload the program image, resume
    restart_streams();
    apply_setup();
    limit = input_count / 2;
    source_limit = limit;
    set_source(1'b1, 0);
    start_program();
    wait_taken(limit);
    repeat (300) @(posedge clk);
    reg_write(ADDR_CTRL, CTRL_PAUSE);
    wait_stopped("pause on an empty input FIFO");
    reg_expect(ADDR_SHM + 16'(wi_address(limit - 1)), input_mem[limit], "last input word in shared memory");
    for (int i = 1; i <= setup_count; i++) begin
      if (setup_addr(i) >= ADDR_IMEM && setup_addr(i) < ADDR_IMEM + 16'h400) begin
        reg_write(setup_addr(i), setup_data(i));
      end
    end
    paused_accesses(4);
    reg_write(ADDR_CTRL, 32'h0);
    source_limit = input_count;
    wait_done();
    check_results("resume after a stop on an empty input FIFO");
  endtask

  // STATUS ACROSS PROGRAM ENDS
  // Every slot of this program puts the shared reads and writes of all four clusters on bank 0, eight requests
  // and seven frozen edges, so each instruction more moves the end by eight clk edges. Back-to-back STATUS
  // reads in this bench are seven reg_clk cycles (31.5 clk cycles) apart, and each sees one core edge. Nine
  // lengths and seven gaps of idle reg_clk cycles after the start put the end at every half clk cycle of that
  // spacing, once in each round.
  localparam int          END_LENGTH  = 14;            // instructions, halt on the last
  localparam int          END_STARTS  = 9;             // lengths END_LENGTH down to END_LENGTH - 8
  localparam int          END_GAPS    = 7;
  localparam int          END_ROUNDS  = 3;
  localparam int          END_PROGRAM = 200;           // first instruction
  localparam logic [31:0] OP_SHM_RW   = 32'h3000_0000; // shm_rd and shm_wr, op bits 92 and 93
  localparam logic [31:0] INSTR_HALT  = 32'h0000_0020; // halt, bit 101

  int end_chains    = 0;
  int end_observed  = 0;
  int end_reads     = 0;
  int end_done      = 0;
  int end_other     = 0;
  int port_chains   = 0;
  int port_observed = 0;
  int port_reads    = 0;
  int port_bad      = 0;

  task automatic load_bank_zero_program();
    logic [15:0] instr;
    for (int k = 0; k < 4; k++) begin
      for (int f = 0; f < 5; f++) begin
        reg_write(cluster_addr(k, 16'h260 + f), (f == 0) ? 32'(8 * k) : 32'h0);
        reg_write(cluster_addr(k, 16'h268 + f), (f == 0) ? 32'(8 * k + 32) : 32'h0);
      end
    end
    for (int k = 0; k < 3; k++) begin
      reg_write(ADDR_LOOP + 16'(4 * k) + 2, 32'h0);
    end
    for (int a = 0; a < END_LENGTH; a++) begin
      instr = ADDR_IMEM + 16'(4 * (END_PROGRAM + a));
      reg_write(instr + 0, 32'h0);
      reg_write(instr + 1, 32'h0);
      reg_write(instr + 2, OP_SHM_RW);
      reg_write(instr + 3, (a == END_LENGTH - 1) ? INSTR_HALT : 32'h0);
    end
  endtask

  // Writes CTRL = 1 and, after gap idle cycles, reads the polled register back to back until it shows the
  // done of this program. reg_req stays high from one transfer to the next, so no cycle is idle between them.
  // With no pause requested, STATUS must read running alone or stopped and done, and a PORT_STATUS copy of
  // done must come with the copy of stopped. PORT_STATUS lags by a few reg_clk edges, so its first reads can
  // still show the last program's end.
  task automatic status_chain(input logic [15:0] polled, input int gap, input string label);
    logic [31:0] data;
    logic [15:0] addr;
    bit          acked;
    bit          running;
    bit          done;
    int          reads;
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= ADDR_CTRL;
    reg_wdata <= CTRL_START;
    addr    = ADDR_CTRL;
    running = 1'b0;
    done    = 1'b0;
    reads   = 0;
    while (!done) begin
      acked = 1'b0;
      for (int edges = 0; edges < 64 && !acked; edges++) begin
        @(posedge reg_clk);
        acked = reg_ack;
        data  = reg_rdata;
      end
      if (!acked) begin
        reg_req <= 1'b0;
        fail($sformatf("status ends, %s: no reg_ack for 0x%04h", label, addr));
        return;
      end

      if (addr == ADDR_CTRL) begin
        if (data !== 32'h0) begin
          fail($sformatf("status ends, %s: reg_rdata 0x%08h in the ack cycle of the CTRL write", label, data));
        end
      end else if (addr == ADDR_STATUS) begin
        reads++;
        end_reads++;
        if (data[STATUS_DONE] && !data[STATUS_STOPPED]) begin
          if (end_done < 4) begin
            fail($sformatf("status ends, %s: STATUS 0x%08h with done and not stopped", label, data));
          end
          end_done++;
        end else if (data[3:0] !== 4'h1 && data[3:0] !== 4'h6) begin
          if (end_other < 4) begin
            fail($sformatf("status ends, %s: STATUS 0x%08h, expected running alone or stopped and done", label,
                           data));
          end
          end_other++;
        end
        running |= data[STATUS_RUNNING];
        done = data[STATUS_DONE];
      end else begin
        reads++;
        port_reads++;
        if (data[1 + STATUS_DONE] && !data[1 + STATUS_STOPPED]) begin
          if (port_bad < 4) begin
            fail($sformatf("status ends, %s: PORT_STATUS 0x%08h with the copy of done and not that of stopped",
                           label, data));
          end
          port_bad++;
        end
        running |= data[1 + STATUS_RUNNING];
        done = data[1 + STATUS_DONE] && (running || reads >= 6);
      end
      if (reads >= 48) begin
        fail($sformatf("status ends, %s: no done after %0d reads of 0x%04h", label, reads, polled));
        done = 1'b1;
      end

      if (done) begin
        reg_req <= 1'b0;
      end else if (addr == ADDR_CTRL && gap > 0) begin
        reg_req <= 1'b0;
        repeat (gap) @(posedge reg_clk);
        reg_req <= 1'b1;
      end
      reg_we    <= 1'b0;
      reg_addr  <= polled;
      reg_wdata <= 32'h0;
      addr = polled;
    end
    if (polled == ADDR_STATUS) begin
      end_chains++;
      end_observed += running;
    end else begin
      port_chains++;
      port_observed += running;
    end
  endtask

  task automatic test_status_ends();
    string label;
    load_bank_zero_program();
    for (int round = 0; round < END_ROUNDS; round++) begin
      for (int first = 0; first < END_STARTS; first++) begin
        reg_write(ADDR_PC_START, 32'(END_PROGRAM + first));
        for (int gap = 0; gap < END_GAPS; gap++) begin
          label = $sformatf("%0d instructions, gap %0d", END_LENGTH - first, gap);
          status_chain(ADDR_STATUS, gap, label);
          status_chain(ADDR_PORT_STATUS, gap, label);
        end
      end
    end
    $display("status ends: %0d program ends read in STATUS, %0d reads, %0d with done alone, %0d other bad",
             end_chains, end_reads, end_done, end_other);
    $display("status ends: %0d program ends read in PORT_STATUS, %0d reads, %0d with done alone", port_chains,
             port_reads, port_bad);
    if (end_done > 0) begin
      fail($sformatf("status ends: %0d of %0d STATUS reads with done and not stopped", end_done, end_reads));
    end
    if (end_other > 0) begin
      fail($sformatf("status ends: %0d of %0d STATUS reads neither running alone nor stopped and done",
                     end_other, end_reads));
    end
    if (port_bad > 0) begin
      fail($sformatf("status ends: %0d of %0d PORT_STATUS reads with done and not stopped", port_bad, port_reads));
    end
    if (end_observed < end_chains || port_observed < port_chains) begin
      fail($sformatf("status ends: running seen before done in only %0d of %0d and %0d of %0d program ends",
                     end_observed, end_chains, port_observed, port_chains));
    end
    expect_error_bit(1'b0, "status ends");
  endtask

  // CORE RESET
  task automatic release_core_reset();
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] first_words [4];
    bit          acked;
    bit          write_acked;
    realtime     release_time;
    realtime     ack_time;
    int          taken_at_reset;
    int          edges;

    load_case_arg("fir11");
    latency_checks = 1'b0;

    // Mid-traffic, with a core transfer under way. The source leaves gaps so that the input FIFO has room, and
    // the reset falls in a cycle where a word is offered and s_in_ready is high.
    set_source(1'b1, 50);
    set_sink(2'd0, 100, 0, 1);
    restart_streams();
    apply_setup();
    set_source(1'b1, 50);
    start_program();
    wait_received(expect_count / 3);
    fork
      begin
        reg_transfer(1'b0, ADDR_STALL_COUNT, 32'h0, data, acked, 400);
      end
      begin
        repeat (2) @(posedge reg_clk);
        edges = 0;
        do begin
          @(posedge clk);
          #(clk_period_ns * 0.37);
          edges++;
        end while (!(s_in_valid && s_in_ready) && edges < 1000);
        if (!(s_in_valid && s_in_ready)) begin
          fail("no cycle with s_in_valid and s_in_ready high before the mid-traffic reset");
        end
        drop_core_reset("mid-traffic");
        taken_at_reset = source_taken;
        repeat (40) @(posedge clk);
        if (source_taken != taken_at_reset) begin
          fail($sformatf("an input word was taken after clk edge e%0d of the core reset", CLEAR_EDGE));
        end
        #0.2;
        release_core_reset();
      end
    join
    if (!acked) begin
      fail("a core transfer under way when rst_n fell never completed");
    end

    // Idle reset: the port answers its own words, and a core transfer waits
    source_restart = 1'b1;
    sink_restart   = 1'b1;
    assert_core_reset("idle");
    wait_port_status(1'b1);
    reg_expect(ADDR_PORT_STATUS, 32'h5, "PORT_STATUS during a core reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID during a core reset");
    check_rw(ADDR_SCRATCH, 32, "SCRATCH during a core reset");
    write_acked = 1'b0;
    fork
      begin
        reg_transfer(1'b1, cluster_addr(0, spare_coef), 32'h7E57_0001, data, write_acked, 400);
        ack_time = $realtime;
      end
      begin
        repeat (30) @(posedge reg_clk);
        if (write_acked) begin
          fail("a core-domain write was acknowledged during the core reset");
        end
        #1.1;
        release_time = $realtime;
        release_core_reset();
      end
    join
    if (!write_acked || ack_time < release_time) begin
      fail("the write that waited through the core reset was not acknowledged after it");
    end
    reg_expect(cluster_addr(0, spare_coef), 32'h7E57_0001, "write that waited through the core reset");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after a core reset");

    // First reg_clk cycle after the reset: a cluster access, and s_in_ready within four edges
    assert_core_reset("before a first-cycle access");
    repeat (20) @(posedge clk);
    @(negedge reg_clk);
    release_core_reset();
    fork
      begin
        reg_transfer(1'b1, cluster_addr(3, spare_coef), 32'h7E57_0003, data, write_acked, 60);
      end
      begin
        edges = 0;
        while (!s_in_ready && edges < 8) begin
          @(posedge clk);
          edges++;
        end
        if (edges > 4) begin
          fail($sformatf("s_in_ready rose %0d clk edges after rst_n", edges));
        end
      end
    join
    if (!write_acked) begin
      fail("no reg_ack for a cluster write in the first cycle after the core reset");
    end
    reg_expect(cluster_addr(3, spare_coef), 32'h7E57_0003, "cluster write in the first cycle after the reset");
    reg_expect(cluster_addr(1, 16'h241), 32'd32, "rf0 LEN after a core reset");

    // Whole instructions are written again after a reset that meets an IMEM load
    for (int w = 0; w < 3; w++) begin
      reg_write(ADDR_IMEM + 16'(4 * 245 + w), 32'hF00D_0000 + w);
    end
    source_restart = 1'b1;
    fork
      begin
        reg_transfer(1'b1, ADDR_IMEM + 16'(4 * 245 + 3), 32'hF00D_0003, data, write_acked, 400);
      end
      begin
        @(posedge reg_clk);
        assert_core_reset("during an IMEM load");
        repeat (20) @(posedge clk);
        release_core_reset();
      end
    join
    for (int w = 0; w < 4; w++) begin
      reg_read(ADDR_IMEM + 16'(4 * 245 + w), first_words[w]);
    end
    if (first_words[3] !== 32'hF00D_0003 ||
        !((first_words[0] === 32'hF00D_0000 && first_words[1] === 32'hF00D_0001 && first_words[2] === 32'hF00D_0002) ||
          (first_words[0] === 32'h0 && first_words[1] === 32'h0 && first_words[2] === 32'h0))) begin
      fail($sformatf("instruction after a reset during its load: %08h %08h %08h %08h", first_words[3],
                     first_words[2], first_words[1], first_words[0]));
    end
    latency_checks = 1'b1;
    set_source(1'b1, 0);
    run_case("fresh run after core resets");

    // Reset during a pause
    latency_checks = 1'b0;
    restart_streams();
    apply_setup();
    set_source(1'b1, 0);
    start_program();
    wait_received(expect_count / 2);
    reg_write(ADDR_CTRL, CTRL_PAUSE);
    wait_stopped("pause before a core reset");
    assert_core_reset("during a pause");
    source_restart = 1'b1;
    sink_restart   = 1'b1;
    repeat (20) @(posedge clk);
    release_core_reset();
    wait_port_status(1'b0);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after a reset during a pause");
    latency_checks = 1'b1;
    run_case("fresh run after a reset during a pause");

    // Reset during an output stall, with a word held at s_out
    latency_checks = 1'b0;
    restart_streams();
    apply_setup();
    set_source(1'b1, 0);
    start_program();
    wait_received(expect_count / 3);
    set_sink(2'd2, 0, 0, 1);
    repeat (400) @(posedge clk);
    if (!s_out_valid) begin
      fail("no word held at s_out after 400 cycles with s_out_ready low");
    end
    assert_core_reset("during an output stall");
    source_restart = 1'b1;
    sink_restart   = 1'b1;
    repeat (20) @(posedge clk);
    release_core_reset();
    wait_port_status(1'b0);
    set_sink(2'd0, 100, 0, 1);
    latency_checks = 1'b1;
    run_case("fresh run after a reset during an output stall");

    // Reset during conflict freezes
    load_case("conflict_all");
    latency_checks = 1'b0;
    restart_streams();
    apply_setup();
    set_source(1'b1, 0);
    start_program();
    wait_received(expect_count / 3);
    assert_core_reset("during conflict freezes");
    source_restart = 1'b1;
    sink_restart   = 1'b1;
    repeat (20) @(posedge clk);
    release_core_reset();
    wait_port_status(1'b0);
    latency_checks = 1'b1;
    run_case("fresh run after a reset during conflict freezes");

    sweep_core_reset();
  endtask

  // CORE RESET ACROSS THE CYCLE
  // rst_n falls at several points of a clk cycle in which a word is offered at both streams and both are ready.
  // Words move up to e3 from logic not yet in reset and must be the expected ones, and nothing moves after e3.
  // The source keeps its next word offered through the reset. It offers fewer words than the program takes, so
  // that s_in_ready stays high. The sink holds s_out_ready low for 30 of every 60 cycles, and the reset falls
  // in the first three cycles of a burst, while the output FIFO still holds words behind the one on the port.
  localparam int PHASES = 5;

  real phase_points [PHASES] = '{0.1, 0.3, 0.6, 0.8, 0.95};

  task automatic sweep_core_reset();
    string label;
    int    edges;
    int    burst;
    bit    offered;
    int    taken;
    int    received;

    load_case("fir11");
    foreach (phase_points[i]) begin
      label = $sformatf("reset sweep at %0.2f of the clk cycle", phase_points[i]);
      set_source(1'b1, 85);
      set_sink(2'd3, 100, 30, 60);
      restart_streams();
      apply_setup();
      set_source(1'b1, 85);
      start_program();
      wait_received(8);
      edges = 0;
      burst = 0;
      do begin
        @(posedge clk);
        #(clk_cycle_ns * phase_points[i]);
        edges++;
        burst   = s_out_ready ? burst + 1 : 0;
        offered = s_in_valid && s_in_ready && s_out_valid && s_out_ready && burst <= 3;
      end while (!offered && edges < 2000);
      if (!offered) begin
        fail($sformatf("%s: no cycle early in a sink burst with a word offered and ready at both streams", label));
      end
      drop_core_reset(label);
      taken    = source_taken;
      received = sink_received;
      repeat (24) @(posedge clk);
      if (source_taken != taken || sink_received != received) begin
        fail($sformatf("%s: %0d input and %0d output words moved after clk edge e%0d", label, source_taken - taken,
                       sink_received - received, CLEAR_EDGE));
      end
      if (sink_mismatches != 0 || sink_violations != 0) begin
        fail($sformatf("%s: %0d mismatching words and %0d held-word violations in the %0d words up to the reset",
                       label, sink_mismatches, sink_violations, sink_received));
      end
      source_restart = 1'b1;
      sink_restart   = 1'b1;
      #(clk_cycle_ns * 0.5);
      release_core_reset();
      wait_port_status(1'b0);
    end
  endtask

  // REGISTER-PORT RESET ACROSS THE CYCLE
  // reg_rst_n falls at several points of a reg_clk cycle in three cases: a core-domain transfer waiting for its
  // acknowledge, a read of ID requested after the fall so that its acknowledge falls due at e3, and the cycle in
  // which reg_ack is high. After each reset the first transfer completes.
  localparam int WAITING  = 0;
  localparam int ACK_DUE  = 1;
  localparam int ACK_HIGH = 2;

  task automatic sweep_port_reset();
    string       label;
    string       names [3] = '{"transfer waiting", "reg_ack due at e3", "reg_ack high"};
    logic [31:0] data;
    bit          acked;
    int          ack_edges;

    foreach (phase_points[i]) begin
      for (int point = WAITING; point <= ACK_HIGH; point++) begin
        label = $sformatf("port reset sweep at %0.2f of the reg_clk cycle, %s", phase_points[i], names[point]);

        // An ID read first gives the edge, counted from its request, at which the next one's acknowledge rises.
        reg_expect(ADDR_ID, ID_VALUE, label);
        ack_edges = last_ack_edges;
        if (point == ACK_DUE && ack_edges > CLEAR_EDGE) begin
          fail($sformatf("%s: the ID read took %0d reg_clk edges, too many to fall due at e%0d", label, ack_edges,
                         CLEAR_EDGE));
        end
        if (point == ACK_DUE) begin
          @(posedge reg_clk);
          #(reg_clk_cycle_ns * phase_points[i]);
          fork
            begin
              drop_port_reset(label);
            end
            begin
              repeat (CLEAR_EDGE - ack_edges) @(posedge reg_clk);
              reg_transfer(1'b0, ADDR_ID, 32'h0, data, acked, 60);
            end
          join
        end else begin
          fork
            begin
              reg_transfer(1'b0, point == WAITING ? ADDR_PC_START : ADDR_ID, 32'h0, data, acked, 60);
            end
            begin
              if (point == WAITING) begin
                repeat (3) @(posedge reg_clk);
              end else begin
                @(posedge reg_ack);
              end
              #(reg_clk_cycle_ns * phase_points[i]);
              if (reg_req !== 1'b1 || reg_ack !== (point == ACK_HIGH)) begin
                fail($sformatf("%s: reg_req %b and reg_ack %b when reg_rst_n fell", label, reg_req, reg_ack));
              end
              drop_port_reset(label);
            end
          join
        end
        repeat (4) @(posedge reg_clk);
        #(reg_clk_cycle_ns * 0.5);
        reg_rst_n = 1'b1;
        latency_checks = 1'b0;
        reg_transfer(1'b0, ADDR_PC_START, 32'h0, data, acked, 60);
        latency_checks = 1'b1;
        if (!acked || data !== (setup_value(ADDR_PC_START, 0) & 32'hFF)) begin
          fail($sformatf("%s: first transfer after the reset: ack %b, PC_START 0x%08h", label, acked, data));
        end
      end
    end
  endtask

  // REGISTER-PORT RESET
  task automatic test_reg_reset();
    logic [31:0] data;
    bit          acked;
    int          edges;

    load_case_arg("fir11");
    set_source(1'b1, 0);
    set_sink(2'd0, 100, 0, 1);
    restart_streams();
    apply_setup();
    set_source(1'b1, 0);
    start_program();
    wait_received(expect_count / 4);

    // Cut a core-domain transfer before its acknowledge
    fork
      begin
        reg_transfer(1'b0, ADDR_PC_START, 32'h0, data, acked, 60);
      end
      begin
        repeat (2) @(posedge reg_clk);
        #1.1;
        drop_port_reset("during a core-domain transfer");
      end
    join
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    latency_checks = 1'b0;
    reg_transfer(1'b0, ADDR_PC_START, 32'h0, data, acked, 60);
    latency_checks = 1'b1;
    if (!acked || data !== (setup_value(ADDR_PC_START, 0) & 32'hFF)) begin
      fail($sformatf("first transfer after a register-port reset: ack %b, PC_START 0x%08h", acked, data));
    end
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after a register-port reset");
    check_rw(ADDR_SCRATCH, 32, "SCRATCH after a register-port reset");

    // Reset while reg_ack is high, with a request held through the reset
    fork
      begin
        reg_transfer(1'b0, ADDR_LOOP + 2, 32'h0, data, acked, 60);
      end
      begin
        @(posedge reg_ack);
        #1.0;
        drop_port_reset("while reg_ack is high");
      end
    join
    @(posedge reg_clk);
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= ADDR_WI;
    repeat (5) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
    acked = 1'b0;
    for (edges = 0; edges < 40 && !acked; edges++) begin
      @(posedge reg_clk);
      acked = reg_ack;
      data  = reg_rdata;
    end
    reg_req <= 1'b0;
    if (!acked || data !== (setup_value(ADDR_WI, 0) & 32'h7FF)) begin
      fail($sformatf("request held through a register-port reset: ack %b, WI_BASE 0x%08h", acked, data));
    end

    sweep_port_reset();

    // The stream went on throughout
    wait_done();
    check_results("stream through register-port resets");
  endtask

  string test_name;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    case_name = "none";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    initial_reset();
    case (test_name)
      "workload":   test_workload();
      "iir":        test_single("iir");
      "paths":      test_single("paths");
      "eq":         test_eq();
      "conflicts":  test_conflicts();
      "streams":    test_streams();
      "regs":       begin test_regs(); test_status_ends(); end
      "pause":      test_pause();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "smoke":      test_single("smoke");
      "patterns":   test_single("patterns");
      default:      fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule

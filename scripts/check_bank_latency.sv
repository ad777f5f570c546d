// Bench that measures the shared-bank read latency of every cluster and bank, and the link latency of every hop.
`timescale 1ns / 1ps

module check_bank_latency;

  // The clk period is the speed grade's, in ps, which make passes in from the grade's locked limits as the
  // define CLK_PERIOD_PS. Without it the bench cannot run, and it stops at elaboration.
`ifdef CLK_PERIOD_PS
  localparam real CLK_PERIOD = `CLK_PERIOD_PS / 1000.0;
`else
  localparam real CLK_PERIOD = 0.0;
`endif
  if (!(CLK_PERIOD > 0.0))
    $fatal(1, "BANK LATENCY FAIL: CLK_PERIOD_PS, the speed grade's clk period in ps, is not defined or not above 0");
  localparam real REG_CLK_PERIOD = 5.0;
  localparam int BANK_CYCLES = 7;
  localparam int LINK_MAX_CYCLES = 3;
  localparam int RUN_EDGES = 400;

  // DESIGN
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_CLK_PERIOD / 3);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  jinghu_dsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_in_valid(1'b0),
    .s_in_data(32'd0),
    .s_in_ready(),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .s_out_valid(),
    .s_out_data(),
    .s_out_ready(1'b1),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  // REGISTER PORT
  int failures = 0;
  logic [31:0] shared_word [int];

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    int edges = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 64);
    reg_req <= 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("no reg_ack for the write of 0x%08h to 0x%04h: FAIL", data, address);
      failures++;
    end
    @(posedge reg_clk);
  endtask

  // PROBES
  // Sampled at each falling edge, after the rising edge numbered edge.
  int edge_number = 0;
  always @(posedge clk) edge_number++;

  int bank_latency [4][8];
  int bank_measured [4][8];
  int link_latency [4];
  int link_measured [4];
  int stall_edges = 0;

  // Edge 0 is the edge before the request port register takes the read, at which the agu_shm address register
  // holds its address. The read ends at the edge where shm_q takes a new word, which must be the addressed one.
  `define CLUSTER_PROBE(K, NEXT)                                                                          \
    int request_edge_``K [$];                                                                             \
    int request_address_``K [$];                                                                          \
    logic [31:0] result_value_``K [$];                                                                    \
    int result_edge_``K [$];                                                                              \
    logic [31:0] shm_last_``K;                                                                            \
    logic [31:0] alu0_last_``K;                                                                           \
    logic [31:0] link_last_``K;                                                                           \
    always @(negedge clk) begin                                                                           \
      if (dut.u_cluster``K.stall === 1'b1)                                                                \
        stall_edges++;                                                                                    \
      if (!$isunknown(dut.u_cluster``K.shm_q) && dut.u_cluster``K.shm_q !== shm_last_``K) begin           \
        if (request_edge_``K.size() == 0) begin                                                           \
          $display("cluster %0d: shm_q took a word with no read pending at edge %0d: FAIL", K, edge_number); \
          failures++;                                                                                     \
        end else begin                                                                                    \
          automatic int address = request_address_``K.pop_front();                                       \
          automatic int bank = address % 8;                                                               \
          automatic int latency = edge_number - request_edge_``K.pop_front();                             \
          if (dut.u_cluster``K.shm_q !== shared_word[address]) begin                                      \
            $display("cluster %0d: shm_q took 0x%08h for word %0d, which holds 0x%08h: FAIL", K,          \
                     dut.u_cluster``K.shm_q, address, shared_word[address]);                              \
            failures++;                                                                                   \
          end                                                                                             \
          if (bank_measured[K][bank] == 0 || latency != BANK_CYCLES)                                      \
            bank_latency[K][bank] = latency;                                                              \
          bank_measured[K][bank]++;                                                                       \
        end                                                                                               \
      end                                                                                                 \
      shm_last_``K = dut.u_cluster``K.shm_q;                                                              \
      if (dut.u_cluster``K.shm_rd_req === 1'b1) begin                                                     \
        request_edge_``K.push_back(edge_number - 1);                                                      \
        request_address_``K.push_back(int'(dut.u_cluster``K.shm_rd_addr));                               \
      end                                                                                                 \
      if (!$isunknown(dut.u_cluster``K.alu0_q) && dut.u_cluster``K.alu0_q !== alu0_last_``K) begin       \
        result_value_``K.push_back(dut.u_cluster``K.alu0_q);                                              \
        result_edge_``K.push_back(edge_number);                                                           \
      end                                                                                                 \
      alu0_last_``K = dut.u_cluster``K.alu0_q;                                                            \
      if (!$isunknown(dut.u_cluster``NEXT.link_q) && dut.u_cluster``NEXT.link_q !== link_last_``K) begin  \
        automatic int found = 0;                                                                          \
        foreach (result_value_``K[n])                                                                     \
          if (!found && result_value_``K[n] === dut.u_cluster``NEXT.link_q) begin                         \
            automatic int latency = edge_number - result_edge_``K[n];                                     \
            found = 1;                                                                                    \
            if (link_measured[K] == 0 || latency > link_latency[K])                                       \
              link_latency[K] = latency;                                                                  \
            link_measured[K]++;                                                                           \
          end                                                                                             \
        if (!found) begin                                                                                 \
          $display("cluster %0d: link_q took 0x%08h, which no result of cluster %0d held: FAIL", NEXT,    \
                   dut.u_cluster``NEXT.link_q, K);                                                        \
          failures++;                                                                                     \
        end                                                                                               \
      end                                                                                                 \
      link_last_``K = dut.u_cluster``NEXT.link_q;                                                         \
    end

  `CLUSTER_PROBE(0, 1)
  `CLUSTER_PROBE(1, 2)
  `CLUSTER_PROBE(2, 3)
  `CLUSTER_PROBE(3, 0)

  // SEQUENCE
  logic [47:0] setup [];
  int count;

  initial begin
    string path;
    int file;
    if (!$value$plusargs("setup=%s", path))
      path = "setup.hex";
    file = $fopen(path, "r");
    if (file == 0 || $fscanf(file, "%h", count) != 1) begin
      $display("%s cannot be read", path);
      $display("BANK LATENCY FAIL: no program");
      $finish;
    end
    setup = new[count + 1];
    for (int n = 1; n <= count; n++)
      void'($fscanf(file, "%h", setup[n]));
    $fclose(file);
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    for (int n = 1; n <= count; n++) begin
      if (setup[n][47:32] >= 16'h2000 && setup[n][47:32] < 16'h2800)
        shared_word[int'(setup[n][47:32] - 16'h2000)] = setup[n][31:0];
      reg_write(setup[n][47:32], setup[n][31:0]);
    end
    reg_write(16'h0010, 32'd1);
    repeat (RUN_EDGES) @(posedge clk);
    report();
    $finish;
  end

  // RESULTS
  task automatic report();
    $display("clk period %0.3f ns", CLK_PERIOD);
    $display("bank latency in cycles, from the agu_shm address register to shm_q");
    $display("cluster   bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7");
    for (int cluster = 0; cluster < 4; cluster++) begin
      string line = $sformatf("%7d", cluster);
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_measured[cluster][bank] == 0)
          line = {line, "       -"};
        else
          line = {line, $sformatf("%8d", bank_latency[cluster][bank])};
        if (bank_measured[cluster][bank] == 0 || bank_latency[cluster][bank] != BANK_CYCLES) begin
          $display("cluster %0d bank %0d: %s: FAIL", cluster, bank, bank_measured[cluster][bank] == 0 ?
                   "no read returned" : $sformatf("%0d cycles, not %0d", bank_latency[cluster][bank], BANK_CYCLES));
          failures++;
        end
      end
      $display("%s", line);
    end
    $display("link latency in cycles, from alu0_q to the next cluster's link_q (worst of its words)");
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (link_measured[cluster] == 0) begin
        $display("link %0d to %0d: no word arrived: FAIL", cluster, (cluster + 1) % 4);
        failures++;
      end else begin
        $display("link %0d to %0d: %0d cycles over %0d words", cluster, (cluster + 1) % 4, link_latency[cluster],
                 link_measured[cluster]);
        if (link_latency[cluster] > LINK_MAX_CYCLES) begin
          $display("link %0d to %0d: %0d cycles, above %0d: FAIL", cluster, (cluster + 1) % 4, link_latency[cluster],
                   LINK_MAX_CYCLES);
          failures++;
        end
      end
    end
    if (stall_edges > 0) begin
      $display("the clusters saw stall on %0d edges, so the reads were not free of contention: FAIL", stall_edges);
      failures++;
    end
    $display("BANK LATENCY %s: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
  endtask

endmodule

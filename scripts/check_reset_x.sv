// Four-state bench that starts every register unknown and requires known control outputs once reset is applied.
`timescale 1ns / 1ps

module check_reset_x;

  // The clk period is the speed grade's, in ps, which make passes in from the grade's locked limits as the
  // define CLK_PERIOD_PS. Without it the bench cannot run, and it stops at elaboration.
`ifdef CLK_PERIOD_PS
  localparam real CLK_PERIOD = `CLK_PERIOD_PS / 1000.0;
`else
  localparam real CLK_PERIOD = 0.0;
`endif
  if (!(CLK_PERIOD > 0.0))
    $fatal(1, "RESET X FAIL: CLK_PERIOD_PS, the speed grade's clk period in ps, is not defined or not above 0");
  localparam real REG_CLK_PERIOD = 5.0;
  localparam int RESET_EDGES = 24;
  localparam int SETTLE_EDGES = 4;
  localparam int IDLE_EDGES = 200;

  // Unit enables, register-file writes and rotations, local SRAM strobes, link valid and shared requests.
  localparam logic [96:0] OP_CONTROL = (97'd1 << 10) | (97'd1 << 21) | (97'd1 << 32) | (97'd1 << 45)
      | (97'd1 << 61) | (97'd1 << 62) | (97'd1 << 78) | (97'd1 << 79) | (97'hF << 80) | (97'd1 << 87)
      | (97'd1 << 91) | (97'd1 << 92) | (97'd1 << 93);

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic checking = 1'b0;
  int unknown_edges = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_CLK_PERIOD / 3);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Each unknown control signal is reported on the first edge where it is unknown.
  string reported [string];

  task automatic expect_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_edges++;
      if (!reported.exists(name)) begin
        reported[name] = "";
        $display("%0.3f ns: %s is unknown", $realtime, name);
      end
    end
  endtask

`ifdef LEVEL_jinghu_dsp
  // DESIGN
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic s_in_ready;
  logic s_out_valid;

  jinghu_dsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_in_valid(1'b0),
    .s_in_data(32'd0),
    .s_in_ready(s_in_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .s_out_valid(s_out_valid),
    .s_out_data(),
    .s_out_ready(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  // CONTROL SIGNALS
  // s_out_ready stays low, so that an output valid that is not reset is never loaded from a known value.
  always @(negedge clk) begin
    if (checking) begin
      expect_known("s_in_ready", s_in_ready);
      expect_known("s_out_valid", s_out_valid);
      expect_known("u_cluster0 ports", {dut.u_cluster0.rst_n, dut.u_cluster0.stall, dut.u_cluster0.cfg_req,
                                        dut.u_cluster0.shm_rd_valid, dut.u_cluster0.link_in[32],
                                        dut.u_cluster0.cfg_ack, dut.u_cluster0.shm_rd_req,
                                        dut.u_cluster0.shm_wr_req, dut.u_cluster0.link_out[32]});
      expect_known("u_cluster0 op_in", dut.u_cluster0.op_in & OP_CONTROL);
      expect_known("u_cluster1 ports", {dut.u_cluster1.rst_n, dut.u_cluster1.stall, dut.u_cluster1.cfg_req,
                                        dut.u_cluster1.shm_rd_valid, dut.u_cluster1.link_in[32],
                                        dut.u_cluster1.cfg_ack, dut.u_cluster1.shm_rd_req,
                                        dut.u_cluster1.shm_wr_req, dut.u_cluster1.link_out[32]});
      expect_known("u_cluster1 op_in", dut.u_cluster1.op_in & OP_CONTROL);
      expect_known("u_cluster2 ports", {dut.u_cluster2.rst_n, dut.u_cluster2.stall, dut.u_cluster2.cfg_req,
                                        dut.u_cluster2.shm_rd_valid, dut.u_cluster2.link_in[32],
                                        dut.u_cluster2.cfg_ack, dut.u_cluster2.shm_rd_req,
                                        dut.u_cluster2.shm_wr_req, dut.u_cluster2.link_out[32]});
      expect_known("u_cluster2 op_in", dut.u_cluster2.op_in & OP_CONTROL);
      expect_known("u_cluster3 ports", {dut.u_cluster3.rst_n, dut.u_cluster3.stall, dut.u_cluster3.cfg_req,
                                        dut.u_cluster3.shm_rd_valid, dut.u_cluster3.link_in[32],
                                        dut.u_cluster3.cfg_ack, dut.u_cluster3.shm_rd_req,
                                        dut.u_cluster3.shm_wr_req, dut.u_cluster3.link_out[32]});
      expect_known("u_cluster3 op_in", dut.u_cluster3.op_in & OP_CONTROL);
    end
  end

  always @(negedge reg_clk) begin
    if (checking)
      expect_known("reg_ack", reg_ack);
  end

  // REGISTER READ
  // A read of ID (port domain) and of STATUS (core domain) after reset, each bounded in reg_clk edges.
  task automatic read_register(logic [15:0] address);
    int edges = 0;
    @(posedge reg_clk);
    reg_addr <= address;
    reg_req <= 1'b1;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 40);
    if (reg_ack !== 1'b1) begin
      unknown_edges++;
      $display("%0.3f ns: no reg_ack for a read of 0x%04h", $realtime, address);
    end else begin
      expect_known("reg_rdata", reg_rdata);
      $display("%0.3f ns: read 0x%04h = 0x%08h", $realtime, address, reg_rdata);
    end
    reg_req <= 1'b0;
    repeat (4) @(posedge reg_clk);
  endtask

  // SEQUENCE
  initial begin
    repeat (SETTLE_EDGES) @(posedge reg_clk);
    checking = 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (IDLE_EDGES) @(posedge clk);
    read_register(16'h0000);
    read_register(16'h0011);
`ifdef CLIP_REGISTER
    // CLIP of each cluster (revision 3), read through the forwarding decode of the core registers.
    read_register(16'h4270);
    read_register(16'h5270);
    read_register(16'h6270);
    read_register(16'h7270);
`endif
`ifdef PARITY_REGISTERS
    // PERR and PERR_CTRL of the top and of each cluster (parity derivative); STATUS above holds perr in bit 4.
    read_register(16'h0032);
    read_register(16'h0033);
    read_register(16'h4271);
    read_register(16'h4272);
    read_register(16'h5271);
    read_register(16'h5272);
    read_register(16'h6271);
    read_register(16'h6272);
    read_register(16'h7271);
    read_register(16'h7272);
`endif
    repeat (IDLE_EDGES) @(posedge clk);
    finish();
  end

`else
  // DESIGN
  logic cfg_req = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_rdata;
  logic cfg_ack;
  logic shm_rd_req;
  logic shm_wr_req;
  logic [32:0] link_out;

  dsp_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_in(97'd0),
    .stall(1'b0),
    .link_in(33'd0),
    .link_out(link_out),
    .shm_rd_req(shm_rd_req),
    .shm_rd_addr(),
    .shm_wr_req(shm_wr_req),
    .shm_wr_addr(),
    .shm_wr_data(),
    .shm_rd_data(32'd0),
    .shm_rd_valid(1'b0),
    .cfg_req(cfg_req),
    .cfg_we(1'b0),
    .cfg_addr(cfg_addr),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  // CONTROL SIGNALS
  // The cluster's reset is synchronous, so its outputs are judged from the edges after its port register.
  always @(negedge clk) begin
    if (checking) begin
      expect_known("cfg_ack", cfg_ack);
      expect_known("shm_rd_req", shm_rd_req);
      expect_known("shm_wr_req", shm_wr_req);
      expect_known("link_out[32]", link_out[32]);
    end
  end

  // CONFIGURATION READ
  // A read through the four-phase handshake, bounded in clk edges. The read data register loads on the edge
  // that raises the acknowledge.
  task automatic read_config(logic [11:0] address);
    int edges = 0;
    @(posedge clk);
    cfg_addr <= address;
    cfg_req <= 1'b1;
    do begin
      @(posedge clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 20);
    if (cfg_ack !== 1'b1) begin
      unknown_edges++;
      $display("%0.3f ns: no cfg_ack for a read of 0x%03h", $realtime, address);
    end else begin
      expect_known("cfg_rdata", cfg_rdata);
      $display("%0.3f ns: read 0x%03h = 0x%08h", $realtime, address, cfg_rdata);
    end
    cfg_req <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    repeat (SETTLE_EDGES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    repeat (IDLE_EDGES) @(posedge clk);
`ifdef CLIP_REGISTER
    // CLIP (revision 3)
    read_config(12'h270);
    repeat (IDLE_EDGES) @(posedge clk);
`endif
`ifdef PARITY_REGISTERS
    // PERR and PERR_CTRL (parity derivative)
    read_config(12'h271);
    read_config(12'h272);
    repeat (IDLE_EDGES) @(posedge clk);
`endif
    finish();
  end
`endif

  task automatic finish();
    $display("clk period %0.3f ns", CLK_PERIOD);
    $display("RESET X %s: %0d unknown control values over %0.1f ns", unknown_edges == 0 ? "PASS" : "FAIL",
             unknown_edges, $realtime);
    $finish;
  endtask

endmodule

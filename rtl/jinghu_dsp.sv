// DSP tile: four clusters, the sequencer and decompressor, shared memory, streams and the register port.
module jinghu_dsp (
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLE INPUT
  input  logic        s_in_valid,
  input  logic [31:0] s_in_data,
  output logic        s_in_ready,

  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SAMPLE OUTPUT
  output logic        s_out_valid,
  output logic [31:0] s_out_data,
  input  logic        s_out_ready,

  // SCAN
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,           // stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // RESETS
  logic             port_rst_n;         // synchronized pin, to the handshake outputs
  logic             reg_port_rst_n;
  logic             rst_hold_q;
  logic             reg_rst_hold_q;
  logic             rst_sync;           // to the logic behind the ports
  logic             reg_rst_sync;
  logic [3:0]       cluster_rst_q;
  logic             ready_early_q;
  logic             core_ready_q;

  // INSTRUCTION PATH
  logic             imem_clk;
  logic             imem_clk_en;
  logic             imem_ce;
  logic             imem_we;
  logic [7:0]       imem_addr;
  logic [127:0]     imem_wdata;
  logic [127:0]     imem_rdata;
  logic [100:0]     fetch_word;
  logic [3:0][96:0] op;
  logic             op_wi;
  logic             op_ro;

  // SEQUENCER STATE
  logic             seq_frozen;
  logic             seq_idle;
  logic             seq_running;
  logic             seq_done;
  logic             run_start;
  logic             pause;
  logic             stall_q;
  logic             bank_quiet;

  // REGISTER ACCESS
  logic             xfer_req;
  logic             xfer_we;
  logic [15:0]      xfer_addr;
  logic [31:0]      xfer_wdata;
  logic             xfer_ack;
  logic [31:0]      xfer_rdata;
  logic             port_ack;
  logic [3:0]       core_status;
  logic             access_start;
  logic             access_we;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             seq_reg_we;
  logic [15:0]      seq_reg_rdata;
  logic             variant_we;
  logic [31:0]      variant_rdata;
  logic             shm_reg_we;
  logic [31:0]      shm_reg_rdata;
  logic             imem_host_req;
  logic             imem_host_we;
  logic             host_req;
  logic             host_ack;
  logic [31:0]      host_rdata;
  logic             cfg_start;
  logic             cfg_done;
  logic [31:0]      cfg_result;

  // CLUSTER PORTS
  logic [3:0][32:0] link;
  logic [3:0]       shm_rd_req;
  logic [3:0][10:0] shm_rd_addr;
  logic [3:0]       shm_wr_req;
  logic [3:0][10:0] shm_wr_addr;
  logic [3:0][31:0] shm_wr_data;
  logic [3:0][31:0] shm_rd_data;
  logic [3:0]       shm_rd_valid;
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][3:0]  cluster_scan_out;  // stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL

  // STREAMS AND BANKS
  logic             in_ready_q;
  logic [4:0]       in_count;
  logic [31:0]      in_data;
  logic             in_pop;
  logic [4:0]       out_free;
  logic             out_push;
  logic [31:0]      out_data;
  logic             out_valid_q;
  logic [7:0]       bank_clk;
  logic [7:0]       bank_enable;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][31:0] bank_wdata;
  logic [7:0][31:0] bank_rdata;

  // RESET SYNCHRONIZERS
  // Each reset pin is synchronized to its own clock in both directions. The synchronizer's output clears the
  // domain's handshake outputs at the next edge (HANDSHAKE OUTPUTS), and the reset that the logic behind the
  // ports takes follows one edge later on assertion and at once on release, so no edge shows ready, valid or
  // an acknowledge from logic that is in reset. The clocks run during a reset, since every flop behind these
  // has a synchronous reset.
  sync_2ff u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (port_rst_n)
  );

  sync_2ff u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (reg_port_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_hold_q <= port_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_hold_q <= reg_port_rst_n;
  end

  assign rst_sync     = port_rst_n || rst_hold_q;
  assign reg_rst_sync = reg_port_rst_n || reg_rst_hold_q;

  // CLUSTER RESETS AND CORE READY
  // The clusters leave reset two edges after the top. Register-port transfers start only after that, so a
  // cluster never answers a new request with an acknowledge left over from before the reset.
  always_ff @(posedge clk) begin
    if (!rst_sync) begin
      cluster_rst_q <= '0;
      ready_early_q <= 1'b0;
      core_ready_q  <= 1'b0;
    end else begin
      cluster_rst_q <= '1;
      ready_early_q <= cluster_rst_q[0];
      core_ready_q  <= ready_early_q;
    end
  end

  // HANDSHAKE OUTPUTS
  // Each comes straight from a register of its own clock, which clears at the edge after the synchronized pin
  // falls and stays low until the logic behind it leaves reset, so the outputs change only at edges of their
  // own clock.
  assign s_in_ready  = in_ready_q;
  assign s_out_valid = out_valid_q;
  assign reg_ack     = port_ack;

  // SCAN
  // The chains are stitched in the layout flow.
  assign scan_out = '0;

  // REGISTER PORT
  reg_port u_reg_port (
    .clk         (reg_clk),
    .rst_n       (reg_rst_sync),
    .port_rst_n  (reg_port_rst_n),
    .req         (reg_req),
    .we          (reg_we),
    .addr        (reg_addr),
    .wdata       (reg_wdata),
    .ack         (port_ack),
    .rdata       (reg_rdata),
    .xfer_req    (xfer_req),
    .xfer_we     (xfer_we),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .core_ready  (core_ready_q),
    .core_status (core_status)
  );

  reg_bridge u_reg_bridge (
    .clk          (clk),
    .rst_n        (rst_sync),
    .ready        (core_ready_q),
    .xfer_req     (xfer_req),
    .xfer_we      (xfer_we),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata),
    .access_start (access_start),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  core_regs u_core_regs (
    .clk           (clk),
    .rst_n         (rst_sync),
    .access_start  (access_start),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .seq_idle      (seq_idle),
    .seq_running   (seq_running),
    .seq_done      (seq_done),
    .seq_frozen    (seq_frozen),
    .run_start     (run_start),
    .seq_we        (seq_reg_we),
    .seq_rdata     (seq_reg_rdata),
    .variant_we    (variant_we),
    .variant_rdata (variant_rdata),
    .shm_reg_we    (shm_reg_we),
    .shm_reg_rdata (shm_reg_rdata),
    .stall         (stall_q),
    .bank_quiet    (bank_quiet),
    .pause         (pause),
    .imem_req      (imem_host_req),
    .imem_we       (imem_host_we),
    .imem_wdata    (imem_wdata),
    .imem_rdata    (imem_rdata),
    .host_req      (host_req),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .cfg_start     (cfg_start),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_result),
    .status        (core_status)
  );

  // SEQUENCER AND INSTRUCTION MEMORY
  sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_sync),
    .stall       (stall_q),
    .start       (run_start),
    .reg_we      (seq_reg_we),
    .reg_addr    (access_addr[4:0]),
    .reg_wdata   (access_wdata[15:0]),
    .reg_rdata   (seq_reg_rdata),
    .host_req    (imem_host_req),
    .host_we     (imem_host_we),
    .host_addr   (access_addr[9:2]),
    .imem_clk_en (imem_clk_en),
    .imem_ce     (imem_ce),
    .imem_we     (imem_we),
    .imem_addr   (imem_addr),
    .imem_rdata  (imem_rdata[101:0]),
    .fetch_word  (fetch_word),
    .frozen      (seq_frozen),
    .idle        (seq_idle),
    .running     (seq_running),
    .done        (seq_done)
  );

  clock_gate u_imem_gate (
    .clk         (clk),
    .enable      (imem_clk_en),
    .test_enable (scan_en),
    .gated_clk   (imem_clk)
  );

  sram_256x128 u_imem (
    .clk   (imem_clk),
    .ce    (imem_ce),
    .we    (imem_we),
    .addr  (imem_addr),
    .wdata (imem_wdata),
    .rdata (imem_rdata)
  );

  // DECOMPRESSOR AND BROADCAST
  decompressor u_decompressor (
    .clk        (clk),
    .rst_n      (rst_sync),
    .stall      (stall_q),
    .fetch_word (fetch_word),
    .reg_we     (variant_we),
    .reg_addr   (access_addr[5:0]),
    .reg_wdata  (access_wdata),
    .reg_rdata  (variant_rdata),
    .op         (op),
    .op_wi      (op_wi),
    .op_ro      (op_ro)
  );

  // CLUSTER CONFIGURATION
  cfg_router u_cfg_router (
    .clk       (clk),
    .rst_n     (rst_sync),
    .start     (cfg_start),
    .cluster   (access_addr[13:12]),
    .we        (access_we),
    .addr      (access_addr[11:0]),
    .wdata     (access_wdata),
    .done      (cfg_done),
    .rdata     (cfg_result),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // CLUSTERS
  // The link ring runs from each cluster's out-port register straight to the next cluster's in-port register.
  dsp_cluster u_cluster0 (
    .clk          (clk),
    .rst_n        (cluster_rst_q[0]),
    .op_in        (op[0]),
    .stall        (stall_q),
    .link_in      (link[3]),
    .link_out     (link[0]),
    .shm_rd_req   (shm_rd_req[0]),
    .shm_rd_addr  (shm_rd_addr[0]),
    .shm_wr_req   (shm_wr_req[0]),
    .shm_wr_addr  (shm_wr_addr[0]),
    .shm_wr_data  (shm_wr_data[0]),
    .shm_rd_data  (shm_rd_data[0]),
    .shm_rd_valid (shm_rd_valid[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (cluster_scan_out[0])
  );

  dsp_cluster u_cluster1 (
    .clk          (clk),
    .rst_n        (cluster_rst_q[1]),
    .op_in        (op[1]),
    .stall        (stall_q),
    .link_in      (link[0]),
    .link_out     (link[1]),
    .shm_rd_req   (shm_rd_req[1]),
    .shm_rd_addr  (shm_rd_addr[1]),
    .shm_wr_req   (shm_wr_req[1]),
    .shm_wr_addr  (shm_wr_addr[1]),
    .shm_wr_data  (shm_wr_data[1]),
    .shm_rd_data  (shm_rd_data[1]),
    .shm_rd_valid (shm_rd_valid[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (cluster_scan_out[1])
  );

  dsp_cluster u_cluster2 (
    .clk          (clk),
    .rst_n        (cluster_rst_q[2]),
    .op_in        (op[2]),
    .stall        (stall_q),
    .link_in      (link[1]),
    .link_out     (link[2]),
    .shm_rd_req   (shm_rd_req[2]),
    .shm_rd_addr  (shm_rd_addr[2]),
    .shm_wr_req   (shm_wr_req[2]),
    .shm_wr_addr  (shm_wr_addr[2]),
    .shm_wr_data  (shm_wr_data[2]),
    .shm_rd_data  (shm_rd_data[2]),
    .shm_rd_valid (shm_rd_valid[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (cluster_scan_out[2])
  );

  dsp_cluster u_cluster3 (
    .clk          (clk),
    .rst_n        (cluster_rst_q[3]),
    .op_in        (op[3]),
    .stall        (stall_q),
    .link_in      (link[2]),
    .link_out     (link[3]),
    .shm_rd_req   (shm_rd_req[3]),
    .shm_rd_addr  (shm_rd_addr[3]),
    .shm_wr_req   (shm_wr_req[3]),
    .shm_wr_addr  (shm_wr_addr[3]),
    .shm_wr_data  (shm_wr_data[3]),
    .shm_rd_data  (shm_rd_data[3]),
    .shm_rd_valid (shm_rd_valid[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (cluster_scan_out[3])
  );

  // SHARED MEMORY
  shm_system u_shm (
    .clk              (clk),
    .rst_n            (rst_sync),
    .cluster_rd_req   (shm_rd_req),
    .cluster_rd_addr  (shm_rd_addr),
    .cluster_wr_req   (shm_wr_req),
    .cluster_wr_addr  (shm_wr_addr),
    .cluster_wr_data  (shm_wr_data),
    .cluster_rd_data  (shm_rd_data),
    .cluster_rd_valid (shm_rd_valid),
    .op_wi            (op_wi),
    .op_ro            (op_ro),
    .in_count         (in_count),
    .in_data          (in_data),
    .in_pop           (in_pop),
    .out_free         (out_free),
    .out_push         (out_push),
    .out_data         (out_data),
    .pause_req        (pause),
    .running          (seq_running),
    .run_start        (run_start),
    .stall_q          (stall_q),
    .bank_quiet       (bank_quiet),
    .host_req         (host_req),
    .host_we          (access_we),
    .host_addr        (access_addr[10:0]),
    .host_wdata       (access_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .reg_we           (shm_reg_we),
    .reg_addr         (access_addr[5:0]),
    .reg_wdata        (access_wdata),
    .reg_rdata        (shm_reg_rdata),
    .bank_enable      (bank_enable),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  // SHARED BANKS
  clock_gate u_bank_gate0 (
    .clk         (clk),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  sram_256x32 u_bank0 (
    .clk   (bank_clk[0]),
    .ce    (bank_enable[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  clock_gate u_bank_gate1 (
    .clk         (clk),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  sram_256x32 u_bank1 (
    .clk   (bank_clk[1]),
    .ce    (bank_enable[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  clock_gate u_bank_gate2 (
    .clk         (clk),
    .enable      (bank_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  sram_256x32 u_bank2 (
    .clk   (bank_clk[2]),
    .ce    (bank_enable[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  clock_gate u_bank_gate3 (
    .clk         (clk),
    .enable      (bank_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[3])
  );

  sram_256x32 u_bank3 (
    .clk   (bank_clk[3]),
    .ce    (bank_enable[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  clock_gate u_bank_gate4 (
    .clk         (clk),
    .enable      (bank_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[4])
  );

  sram_256x32 u_bank4 (
    .clk   (bank_clk[4]),
    .ce    (bank_enable[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  clock_gate u_bank_gate5 (
    .clk         (clk),
    .enable      (bank_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[5])
  );

  sram_256x32 u_bank5 (
    .clk   (bank_clk[5]),
    .ce    (bank_enable[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  clock_gate u_bank_gate6 (
    .clk         (clk),
    .enable      (bank_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[6])
  );

  sram_256x32 u_bank6 (
    .clk   (bank_clk[6]),
    .ce    (bank_enable[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  clock_gate u_bank_gate7 (
    .clk         (clk),
    .enable      (bank_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[7])
  );

  sram_256x32 u_bank7 (
    .clk   (bank_clk[7]),
    .ce    (bank_enable[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // STREAMS
  stream_in #(
    .DEPTH (8)
  ) u_stream_in (
    .clk        (clk),
    .rst_n      (rst_sync),
    .port_rst_n (port_rst_n),
    .valid      (s_in_valid),
    .data       (s_in_data),
    .ready      (in_ready_q),
    .in_count   (in_count),
    .in_data    (in_data),
    .in_pop     (in_pop)
  );

  stream_out #(
    .DEPTH (10)
  ) u_stream_out (
    .clk        (clk),
    .rst_n      (rst_sync),
    .port_rst_n (port_rst_n),
    .out_push   (out_push),
    .out_data   (out_data),
    .out_free   (out_free),
    .ready      (s_out_ready),
    .valid      (out_valid_q),
    .data       (s_out_data)
  );

endmodule

// Execution cluster: three ALUs, a multiplier, two register files and two local SRAMs.
module dsp_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [96:0] op_in,
  input  logic        stall,
  input  logic [32:0] link_in,
  output logic [32:0] link_out,
  output logic        shm_rd_req,
  output logic [10:0] shm_rd_addr,
  output logic        shm_wr_req,
  output logic [10:0] shm_wr_addr,
  output logic [31:0] shm_wr_data,
  input  logic [31:0] shm_rd_data,
  input  logic        shm_rd_valid,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,   // stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // RESET AND STALL
  logic rst_q;
  logic stall_q;
  logic reset;
  logic advance;

  always_ff @(posedge clk) begin
    rst_q   <= rst_n;
    stall_q <= stall;
  end

  assign reset   = !rst_q;
  assign advance = !stall_q || reset;

  // SCHEDULED CLOCK
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // INPUT PORT REGISTERS
  logic [96:0] op_q;
  logic [31:0] link_q;  // source L
  logic [31:0] shm_q;   // source S

  always_ff @(posedge run_clk) begin
    if (reset)
      op_q <= '0;
    else
      op_q <= op_in;
  end

  always_ff @(posedge run_clk) begin
    if (link_in[32])
      link_q <= link_in[31:0];
  end

  always_ff @(posedge run_clk) begin
    if (shm_rd_valid)
      shm_q <= shm_rd_data;
  end

  // D STAGE: OPERATION FIELDS
  logic [2:0][3:0] alu_op_d;
  logic [2:0][2:0] alu_a_d;
  logic [2:0][2:0] alu_b_d;
  logic [2:0]      alu_en_d;
  logic [1:0][4:0] rf_rindex_d;
  logic [1:0]      rf_rcirc_d;
  logic [1:0][4:0] rf_windex_d;
  logic [1:0]      rf_wcirc_d;
  logic [1:0][2:0] rf_wsel_d;
  logic [1:0]      rf_we_d;
  logic [1:0]      rf_rot_d;

  for (genvar n = 0; n < 3; n++) begin : g_alu_field
    assign alu_op_d[n] = op_q[11*n +: 4];
    assign alu_a_d[n]  = op_q[11*n + 4 +: 3];
    assign alu_b_d[n]  = op_q[11*n + 7 +: 3];
    assign alu_en_d[n] = op_q[11*n + 10];
  end

  for (genvar n = 0; n < 2; n++) begin : g_rf_field
    assign rf_rindex_d[n] = op_q[46 + 17*n +: 5];
    assign rf_rcirc_d[n]  = op_q[46 + 17*n + 5];
    assign rf_windex_d[n] = op_q[46 + 17*n + 6 +: 5];
    assign rf_wcirc_d[n]  = op_q[46 + 17*n + 11];
    assign rf_wsel_d[n]   = op_q[46 + 17*n + 12 +: 3];
    assign rf_we_d[n]     = op_q[46 + 17*n + 15];
    assign rf_rot_d[n]    = op_q[46 + 17*n + 16];
  end

  logic [2:0] mul_a_d;
  logic [2:0] mul_b_d;
  logic       mul_a_high_d;
  logic       mul_b_high_d;
  logic [3:0] mul_shift_d;
  logic       mul_en_d;
  logic       hist_rd_d;
  logic       hist_wr_d;
  logic       coef_rd_d;
  logic       coef_wr_d;
  logic [2:0] lwd_sel_d;
  logic       lwd_ld_d;
  logic [2:0] link_sel_d;
  logic       link_valid_d;
  logic       shm_rd_d;
  logic       shm_wr_d;
  logic [2:0] shm_wsel_d;

  assign mul_a_d      = op_q[35:33];
  assign mul_b_d      = op_q[38:36];
  assign mul_a_high_d = op_q[39];
  assign mul_b_high_d = op_q[40];
  assign mul_shift_d  = op_q[44:41];
  assign mul_en_d     = op_q[45];
  assign hist_rd_d    = op_q[80];
  assign hist_wr_d    = op_q[81];
  assign coef_rd_d    = op_q[82];
  assign coef_wr_d    = op_q[83];
  assign lwd_sel_d    = op_q[86:84];
  assign lwd_ld_d     = op_q[87];
  assign link_sel_d   = op_q[90:88];
  assign link_valid_d = op_q[91];
  assign shm_rd_d     = op_q[92];
  assign shm_wr_d     = op_q[93];
  assign shm_wsel_d   = op_q[96:94];

  // CONFIGURATION PORT
  logic [7:0]  cfg_address;
  logic [31:0] cfg_data;
  logic        cfg_write;
  logic        cfg_hist_access;
  logic        cfg_coef_access;
  logic [1:0]  cfg_rf_write;
  logic [1:0]  cfg_rf_read;
  logic [1:0]  cfg_window_write;
  logic [3:0]  cfg_agu_write;
  logic [31:0] hist_rdata;
  logic [31:0] coef_rdata;
  logic [1:0][31:0] rf_rdata;
  logic [1:0][5:0]  window_readback;
  logic [7:0]  agu_hist_readback;
  logic [7:0]  agu_coef_readback;
  logic [10:0] agu_shm_rd_readback;
  logic [10:0] agu_shm_wr_readback;

  cluster_cfg u_cfg (
    .clk                 (clk),
    .reset               (reset),
    .cfg_req             (cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .address             (cfg_address),
    .wdata               (cfg_data),
    .hist_access         (cfg_hist_access),
    .coef_access         (cfg_coef_access),
    .write               (cfg_write),
    .rf_write            (cfg_rf_write),
    .rf_read             (cfg_rf_read),
    .window_write        (cfg_window_write),
    .agu_write           (cfg_agu_write),
    .hist_rdata          (hist_rdata),
    .coef_rdata          (coef_rdata),
    .rf0_rdata           (rf_rdata[0]),
    .rf1_rdata           (rf_rdata[1]),
    .window0_readback    (window_readback[0]),
    .window1_readback    (window_readback[1]),
    .agu_hist_readback   (agu_hist_readback),
    .agu_coef_readback   (agu_coef_readback),
    .agu_shm_rd_readback (agu_shm_rd_readback),
    .agu_shm_wr_readback (agu_shm_wr_readback)
  );

  // D STAGE: REGISTER-FILE WINDOWS
  logic [1:0][4:0] rf_rentry_d;
  logic [1:0][4:0] rf_wentry_d;

  for (genvar n = 0; n < 2; n++) begin : g_window
    cluster_window u_window (
      .clk            (clk),
      .reset          (reset),
      .advance        (advance),
      .rotate         (rf_rot_d[n]),
      .cfg_write      (cfg_window_write[n]),
      .cfg_field      (cfg_address[1:0]),
      .cfg_data       (cfg_data[5:0]),
      .read_index     (rf_rindex_d[n]),
      .read_circular  (rf_rcirc_d[n]),
      .write_index    (rf_windex_d[n]),
      .write_circular (rf_wcirc_d[n]),
      .read_entry     (rf_rentry_d[n]),
      .write_entry    (rf_wentry_d[n]),
      .readback       (window_readback[n])
    );
  end

  // D STAGE: ADDRESS GENERATORS
  logic [7:0]  hist_address;
  logic [7:0]  coef_address;
  logic [10:0] shm_rd_address;
  logic [10:0] shm_wr_address;
  logic        shm_wr_w;

  cluster_agu #(.WIDTH(8)) u_agu_hist (
    .clk       (clk),
    .reset     (reset),
    .step      (advance && (hist_rd_d || hist_wr_d)),
    .cfg_write (cfg_agu_write[0]),
    .cfg_field (cfg_address[2:0]),
    .cfg_data  (cfg_data[7:0]),
    .address   (hist_address),
    .readback  (agu_hist_readback)
  );

  cluster_agu #(.WIDTH(8)) u_agu_coef (
    .clk       (clk),
    .reset     (reset),
    .step      (advance && (coef_rd_d || coef_wr_d)),
    .cfg_write (cfg_agu_write[1]),
    .cfg_field (cfg_address[2:0]),
    .cfg_data  (cfg_data[7:0]),
    .address   (coef_address),
    .readback  (agu_coef_readback)
  );

  cluster_agu #(.WIDTH(11)) u_agu_shm_rd (
    .clk       (clk),
    .reset     (reset),
    .step      (advance && shm_rd_d),
    .cfg_write (cfg_agu_write[2]),
    .cfg_field (cfg_address[2:0]),
    .cfg_data  (cfg_data[10:0]),
    .address   (shm_rd_address),
    .readback  (agu_shm_rd_readback)
  );

  // The write stream is consumed in the W stage, with the write request.
  cluster_agu #(.WIDTH(11)) u_agu_shm_wr (
    .clk       (clk),
    .reset     (reset),
    .step      (advance && shm_wr_w),
    .cfg_write (cfg_agu_write[3]),
    .cfg_field (cfg_address[2:0]),
    .cfg_data  (cfg_data[10:0]),
    .address   (shm_wr_address),
    .readback  (agu_shm_wr_readback)
  );

  // SHARED READ REQUEST
  logic        shm_rd_req_q;
  logic [10:0] shm_rd_addr_q;

  always_ff @(posedge run_clk) begin
    if (reset) begin
      shm_rd_req_q  <= 1'b0;
      shm_rd_addr_q <= '0;
    end else begin
      shm_rd_req_q <= shm_rd_d;
      if (shm_rd_d)
        shm_rd_addr_q <= shm_rd_address;
    end
  end

  assign shm_rd_req  = shm_rd_req_q;
  assign shm_rd_addr = shm_rd_addr_q;

  // LOCAL SRAMS
  logic [31:0] lwd_q;
  logic [31:0] hist_q;  // source H
  logic [31:0] coef_q;  // source C
  logic        hist_clk;
  logic        hist_ce;
  logic        hist_we;
  logic [7:0]  hist_addr;
  logic [31:0] hist_wdata;
  logic        coef_clk;
  logic        coef_ce;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;

  cluster_sram_port u_hist_port (
    .clk          (clk),
    .reset        (reset),
    .advance      (advance),
    .scan_en      (scan_en),
    .pipe_read    (hist_rd_d),
    .pipe_write   (hist_wr_d),
    .pipe_address (hist_address),
    .pipe_wdata   (lwd_q),
    .cfg_access   (cfg_hist_access),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_data),
    .sram_clk     (hist_clk),
    .sram_ce      (hist_ce),
    .sram_we      (hist_we),
    .sram_addr    (hist_addr),
    .sram_wdata   (hist_wdata),
    .sram_rdata   (hist_rdata),
    .operand_q    (hist_q)
  );

  sram_256x32 u_hist (
    .clk   (hist_clk),
    .ce    (hist_ce),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata),
    .rdata (hist_rdata)
  );

  cluster_sram_port u_coef_port (
    .clk          (clk),
    .reset        (reset),
    .advance      (advance),
    .scan_en      (scan_en),
    .pipe_read    (coef_rd_d),
    .pipe_write   (coef_wr_d),
    .pipe_address (coef_address),
    .pipe_wdata   (lwd_q),
    .cfg_access   (cfg_coef_access),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_data),
    .sram_clk     (coef_clk),
    .sram_ce      (coef_ce),
    .sram_we      (coef_we),
    .sram_addr    (coef_addr),
    .sram_wdata   (coef_wdata),
    .sram_rdata   (coef_rdata),
    .operand_q    (coef_q)
  );

  sram_256x32 u_coef (
    .clk   (coef_clk),
    .ce    (coef_ce),
    .we    (coef_we),
    .addr  (coef_addr),
    .wdata (coef_wdata),
    .rdata (coef_rdata)
  );

  // R STAGE REGISTERS
  logic [2:0][3:0] alu_op_r;
  logic [2:0][2:0] alu_a_r;
  logic [2:0][2:0] alu_b_r;
  logic [2:0]      alu_en_r;
  logic [2:0]      mul_a_r;
  logic [2:0]      mul_b_r;
  logic            mul_a_high_r;
  logic            mul_b_high_r;
  logic [3:0]      mul_shift_r;
  logic            mul_en_r;
  logic [1:0][4:0] rf_rentry_r;
  logic [1:0][4:0] rf_wentry_r;
  logic [1:0][2:0] rf_wsel_r;
  logic [1:0]      rf_we_r;
  logic [2:0]      lwd_sel_r;
  logic            lwd_ld_r;
  logic [2:0]      link_sel_r;
  logic            link_valid_r;
  logic            shm_wr_r;
  logic [2:0]      shm_wsel_r;

  always_ff @(posedge run_clk) begin
    alu_op_r     <= alu_op_d;
    alu_a_r      <= alu_a_d;
    alu_b_r      <= alu_b_d;
    mul_a_r      <= mul_a_d;
    mul_b_r      <= mul_b_d;
    mul_a_high_r <= mul_a_high_d;
    mul_b_high_r <= mul_b_high_d;
    mul_shift_r  <= mul_shift_d;
    rf_rentry_r  <= rf_rentry_d;
    rf_wentry_r  <= rf_wentry_d;
    rf_wsel_r    <= rf_wsel_d;
    lwd_sel_r    <= lwd_sel_d;
    link_sel_r   <= link_sel_d;
    shm_wsel_r   <= shm_wsel_d;
    if (reset) begin
      alu_en_r     <= '0;
      mul_en_r     <= 1'b0;
      rf_we_r      <= '0;
      lwd_ld_r     <= 1'b0;
      link_valid_r <= 1'b0;
      shm_wr_r     <= 1'b0;
    end else begin
      alu_en_r     <= alu_en_d;
      mul_en_r     <= mul_en_d;
      rf_we_r      <= rf_we_d;
      lwd_ld_r     <= lwd_ld_d;
      link_valid_r <= link_valid_d;
      shm_wr_r     <= shm_wr_d;
    end
  end

  // R STAGE: REGISTER-FILE READ
  logic [1:0][31:0] rf_q;  // sources RF0, RF1
  logic [1:0]       rf_write_enable;
  logic [1:0][4:0]  rf_write_entry;
  logic [1:0][31:0] rf_write_data;

  for (genvar n = 0; n < 2; n++) begin : g_rf
    cluster_regfile u_regfile (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (rf_write_enable[n]),
      .write_entry  (rf_write_entry[n]),
      .write_data   (rf_write_data[n]),
      .read_entry   (cfg_rf_read[n] ? cfg_address[4:0] : rf_rentry_r[n]),
      .read_data    (rf_rdata[n])
    );
  end

  always_ff @(posedge run_clk) begin
    rf_q <= rf_rdata;
  end

  // E STAGE REGISTERS
  // Operand and function selects are decoded to one-hot here, so the execute stage
  // sees single AND-OR levels.
  logic [2:0][15:0] alu_function_e;
  logic [2:0][5:0]  alu_a_sel_e;
  logic [2:0][5:0]  alu_b_sel_e;
  logic [2:0]       alu_en_e;
  logic [5:0]       mul_a_sel_e;
  logic [5:0]       mul_b_sel_e;
  logic             mul_a_high_e;
  logic             mul_b_high_e;
  logic [3:0]       mul_shift_e;
  logic             mul_en_e;
  logic [1:0][4:0]  rf_wentry_e;
  logic [1:0][2:0]  rf_wsel_e;
  logic [1:0]       rf_we_e;
  logic [2:0]       lwd_sel_e;
  logic             lwd_ld_e;
  logic [2:0]       link_sel_e;
  logic             link_valid_e;
  logic             shm_wr_e;
  logic [2:0]       shm_wsel_e;

  always_ff @(posedge run_clk) begin
    for (int n = 0; n < 3; n++) begin
      alu_function_e[n] <= 16'd1 << alu_op_r[n];
      alu_a_sel_e[n]    <= one_hot6(alu_a_r[n]);
      alu_b_sel_e[n]    <= one_hot6(alu_b_r[n]);
    end
    mul_a_sel_e  <= one_hot6(mul_a_r);
    mul_b_sel_e  <= one_hot6(mul_b_r);
    mul_a_high_e <= mul_a_high_r;
    mul_b_high_e <= mul_b_high_r;
    mul_shift_e  <= mul_shift_r;
    rf_wentry_e  <= rf_wentry_r;
    rf_wsel_e    <= rf_wsel_r;
    lwd_sel_e    <= lwd_sel_r;
    link_sel_e   <= link_sel_r;
    shm_wsel_e   <= shm_wsel_r;
    if (reset) begin
      alu_en_e     <= '0;
      mul_en_e     <= 1'b0;
      rf_we_e      <= '0;
      lwd_ld_e     <= 1'b0;
      link_valid_e <= 1'b0;
      shm_wr_e     <= 1'b0;
    end else begin
      alu_en_e     <= alu_en_r;
      mul_en_e     <= mul_en_r;
      rf_we_e      <= rf_we_r;
      lwd_ld_e     <= lwd_ld_r;
      link_valid_e <= link_valid_r;
      shm_wr_e     <= shm_wr_r;
    end
  end

  // E STAGE: ALUS
  logic [31:0] alu0_q;  // source A0
  logic [31:0] alu1_q;  // source A1
  logic [31:0] alu2_q;  // source A2
  logic [31:0] mul_q;   // source M
  logic [2:0][31:0] alu_result;
  logic [2:0]       alu_clk;

  cluster_alu u_alu0 (
    .operand_a    (pick6(alu_a_sel_e[0], rf_q[0], alu0_q, alu1_q, mul_q, link_q, shm_q)),
    .operand_b    (pick6(alu_b_sel_e[0], rf_q[1], alu0_q, alu2_q, mul_q, coef_q, hist_q)),
    .function_sel (alu_function_e[0]),
    .result       (alu_result[0])
  );

  cluster_alu u_alu1 (
    .operand_a    (pick6(alu_a_sel_e[1], rf_q[0], alu1_q, alu2_q, mul_q, link_q, hist_q)),
    .operand_b    (pick6(alu_b_sel_e[1], rf_q[1], alu1_q, alu0_q, mul_q, shm_q, coef_q)),
    .function_sel (alu_function_e[1]),
    .result       (alu_result[1])
  );

  cluster_alu u_alu2 (
    .operand_a    (pick6(alu_a_sel_e[2], rf_q[0], alu2_q, alu0_q, mul_q, link_q, coef_q)),
    .operand_b    (pick6(alu_b_sel_e[2], rf_q[1], alu2_q, alu1_q, mul_q, shm_q, hist_q)),
    .function_sel (alu_function_e[2]),
    .result       (alu_result[2])
  );

  for (genvar n = 0; n < 3; n++) begin : g_alu_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && alu_en_e[n]),
      .test_enable (scan_en),
      .gated_clk   (alu_clk[n])
    );
  end

  always_ff @(posedge alu_clk[0]) begin
    alu0_q <= alu_result[0];
  end

  always_ff @(posedge alu_clk[1]) begin
    alu1_q <= alu_result[1];
  end

  always_ff @(posedge alu_clk[2]) begin
    alu2_q <= alu_result[2];
  end

  // E STAGE: MULTIPLIER
  cluster_mul u_mul (
    .clk       (clk),
    .reset     (reset),
    .advance   (advance),
    .scan_en   (scan_en),
    .start     (mul_en_e),
    .operand_a (pick6(mul_a_sel_e, rf_q[0], rf_q[1], hist_q, shm_q, link_q, alu0_q)),
    .operand_b (pick6(mul_b_sel_e, coef_q, rf_q[1], rf_q[0], shm_q, alu1_q, alu2_q)),
    .a_high    (mul_a_high_e),
    .b_high    (mul_b_high_e),
    .shift     (mul_shift_e),
    .mul_q     (mul_q)
  );

  // W STAGE REGISTERS
  logic [1:0][4:0] rf_wentry_w;
  logic [1:0][4:0] rf_wsel_w;
  logic [1:0]      rf_we_w;
  logic [4:0]      lwd_sel_w;
  logic            lwd_ld_w;
  logic [4:0]      link_sel_w;
  logic            link_valid_w;
  logic [4:0]      shm_wsel_w;

  always_ff @(posedge run_clk) begin
    rf_wentry_w <= rf_wentry_e;
    for (int n = 0; n < 2; n++)
      rf_wsel_w[n] <= one_hot5(rf_wsel_e[n]);
    lwd_sel_w  <= one_hot5(lwd_sel_e);
    link_sel_w <= one_hot5(link_sel_e);
    shm_wsel_w <= one_hot5(shm_wsel_e);
    if (reset) begin
      rf_we_w      <= '0;
      lwd_ld_w     <= 1'b0;
      link_valid_w <= 1'b0;
      shm_wr_w     <= 1'b0;
    end else begin
      rf_we_w      <= rf_we_e;
      lwd_ld_w     <= lwd_ld_e;
      link_valid_w <= link_valid_e;
      shm_wr_w     <= shm_wr_e;
    end
  end

  // W STAGE: REGISTER-FILE WRITE
  logic [1:0][31:0] rf_writeback;

  assign rf_writeback[0] = pick5(rf_wsel_w[0], alu0_q, alu1_q, mul_q, shm_q, link_q);
  assign rf_writeback[1] = pick5(rf_wsel_w[1], alu1_q, alu2_q, mul_q, shm_q, hist_q);

  for (genvar n = 0; n < 2; n++) begin : g_rf_write
    assign rf_write_enable[n] = (advance && rf_we_w[n]) || cfg_rf_write[n];
    assign rf_write_entry[n]  = cfg_rf_write[n] ? cfg_address[4:0] : rf_wentry_w[n];
    assign rf_write_data[n]   = cfg_rf_write[n] ? cfg_data : rf_writeback[n];
  end

  // W STAGE: LINK OUTPUT
  logic        link_valid_q;
  logic        link_word_clk;
  logic [31:0] link_word_q;

  always_ff @(posedge run_clk) begin
    if (reset)
      link_valid_q <= 1'b0;
    else
      link_valid_q <= link_valid_w;
  end

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (advance && link_valid_w),
    .test_enable (scan_en),
    .gated_clk   (link_word_clk)
  );

  always_ff @(posedge link_word_clk) begin
    link_word_q <= pick5(link_sel_w, alu0_q, alu1_q, alu2_q, mul_q, link_q);
  end

  assign link_out = {link_valid_q, link_word_q};

  // W STAGE: SHARED WRITE REQUEST
  logic        shm_wr_req_q;
  logic [10:0] shm_wr_addr_q;
  logic        shm_data_clk;
  logic [31:0] shm_wr_data_q;

  always_ff @(posedge run_clk) begin
    if (reset) begin
      shm_wr_req_q  <= 1'b0;
      shm_wr_addr_q <= '0;
    end else begin
      shm_wr_req_q <= shm_wr_w;
      if (shm_wr_w)
        shm_wr_addr_q <= shm_wr_address;
    end
  end

  clock_gate u_shm_data_gate (
    .clk         (clk),
    .enable      (advance && shm_wr_w),
    .test_enable (scan_en),
    .gated_clk   (shm_data_clk)
  );

  always_ff @(posedge shm_data_clk) begin
    shm_wr_data_q <= pick5(shm_wsel_w, alu0_q, alu1_q, alu2_q, mul_q, rf_q[0]);
  end

  assign shm_wr_req  = shm_wr_req_q;
  assign shm_wr_addr = shm_wr_addr_q;
  assign shm_wr_data = shm_wr_data_q;

  // W STAGE: LOCAL WRITE DATA
  logic lwd_clk;

  clock_gate u_lwd_gate (
    .clk         (clk),
    .enable      (advance && lwd_ld_w),
    .test_enable (scan_en),
    .gated_clk   (lwd_clk)
  );

  always_ff @(posedge lwd_clk) begin
    lwd_q <= pick5(lwd_sel_w, alu0_q, alu2_q, mul_q, shm_q, rf_q[1]);
  end

  // SCAN
  assign scan_out = '0;

  // SELECT HELPERS
  // Codes past the last source decode to no bit, which gives the zero operand.
  function automatic logic [5:0] one_hot6(input logic [2:0] code);
    return (code < 3'd6) ? 6'(6'd1 << code) : 6'd0;
  endfunction

  function automatic logic [4:0] one_hot5(input logic [2:0] code);
    return (code < 3'd5) ? 5'(5'd1 << code) : 5'd0;
  endfunction

  function automatic logic [31:0] pick6(input logic [5:0] select, input logic [31:0] s0, input logic [31:0] s1,
                                        input logic [31:0] s2, input logic [31:0] s3, input logic [31:0] s4,
                                        input logic [31:0] s5);
    return ({32{select[0]}} & s0) | ({32{select[1]}} & s1) | ({32{select[2]}} & s2)
         | ({32{select[3]}} & s3) | ({32{select[4]}} & s4) | ({32{select[5]}} & s5);
  endfunction

  function automatic logic [31:0] pick5(input logic [4:0] select, input logic [31:0] s0, input logic [31:0] s1,
                                        input logic [31:0] s2, input logic [31:0] s3, input logic [31:0] s4);
    return ({32{select[0]}} & s0) | ({32{select[1]}} & s1) | ({32{select[2]}} & s2)
         | ({32{select[3]}} & s3) | ({32{select[4]}} & s4);
  endfunction

endmodule

// Configuration port of the cluster with its four-phase handshake.
module cluster_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [7:0]  address,
  output logic [31:0] wdata,
  output logic        hist_access,
  output logic        coef_access,
  output logic        write,
  output logic [1:0]  rf_write,
  output logic [1:0]  rf_read,
  output logic [1:0]  window_write,
  output logic [3:0]  agu_write,
  input  logic [31:0] hist_rdata,
  input  logic [31:0] coef_rdata,
  input  logic [31:0] rf0_rdata,
  input  logic [31:0] rf1_rdata,
  input  logic [5:0]  window0_readback,
  input  logic [5:0]  window1_readback,
  input  logic [7:0]  agu_hist_readback,
  input  logic [7:0]  agu_coef_readback,
  input  logic [10:0] agu_shm_rd_readback,
  input  logic [10:0] agu_shm_wr_readback
);

  // PORT REGISTERS
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q   <= cfg_req;
    we_q    <= cfg_we;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  assign address = addr_q[7:0];
  assign wdata   = wdata_q;
  assign write   = we_q;

  // HANDSHAKE
  // An access starts once per request: in the slot after the registered request rises,
  // then the result is captured one slot later with the acknowledge, which falls only
  // after the registered request has fallen.
  logic start;
  logic finish_q;
  logic ack_q;

  assign start = req_q && !finish_q && !ack_q && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_q <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      finish_q <= start;
      ack_q    <= finish_q || (ack_q && req_q);
    end
  end

  assign cfg_ack = ack_q;

  // TARGET DECODE
  logic in_hist;
  logic in_coef;
  logic in_rf0;
  logic in_rf1;
  logic in_window0;
  logic in_window1;
  logic in_agu_hist;
  logic in_agu_coef;
  logic in_agu_shm_rd;
  logic in_agu_shm_wr;

  assign in_hist       = addr_q[11:8] == 4'h0;
  assign in_coef       = addr_q[11:8] == 4'h1;
  assign in_rf0        = addr_q[11:5] == 7'h10;
  assign in_rf1        = addr_q[11:5] == 7'h11;
  assign in_window0    = addr_q[11:2] == 10'h090 && addr_q[1:0] != 2'd3;
  assign in_window1    = addr_q[11:2] == 10'h091 && addr_q[1:0] != 2'd3;
  assign in_agu_hist   = addr_q[11:3] == 9'h04A;
  assign in_agu_coef   = addr_q[11:3] == 9'h04B;
  assign in_agu_shm_rd = addr_q[11:3] == 9'h04C;
  assign in_agu_shm_wr = addr_q[11:3] == 9'h04D;

  assign hist_access  = start && in_hist;
  assign coef_access  = start && in_coef;
  assign rf_write     = {start && we_q && in_rf1, start && we_q && in_rf0};
  assign rf_read      = {finish_q && !we_q && in_rf1, finish_q && !we_q && in_rf0};
  assign window_write = {start && we_q && in_window1, start && we_q && in_window0};
  assign agu_write    = {start && we_q && in_agu_shm_wr,
                         start && we_q && in_agu_shm_rd,
                         start && we_q && in_agu_coef,
                         start && we_q && in_agu_hist};

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (in_hist)
      read_value = hist_rdata;
    if (in_coef)
      read_value = coef_rdata;
    if (in_rf0)
      read_value = rf0_rdata;
    if (in_rf1)
      read_value = rf1_rdata;
    if (in_window0)
      read_value = {26'd0, window0_readback};
    if (in_window1)
      read_value = {26'd0, window1_readback};
    if (in_agu_hist)
      read_value = {24'd0, agu_hist_readback};
    if (in_agu_coef)
      read_value = {24'd0, agu_coef_readback};
    if (in_agu_shm_rd)
      read_value = {21'd0, agu_shm_rd_readback};
    if (in_agu_shm_wr)
      read_value = {21'd0, agu_shm_wr_readback};
  end

  always_ff @(posedge clk) begin
    if (reset)
      cfg_rdata <= '0;
    else if (finish_q && !we_q)
      cfg_rdata <= read_value;
  end

endmodule

// Shared-memory crossbar, bank stage, return path, stream ports and stall controller.
module shm_system (
  input  logic             clk,
  input  logic             rst_n,

  // CLUSTER REQUESTS AND RETURNS
  input  logic [3:0]       cluster_rd_req,
  input  logic [3:0][10:0] cluster_rd_addr,
  input  logic [3:0]       cluster_wr_req,
  input  logic [3:0][10:0] cluster_wr_addr,
  input  logic [3:0][31:0] cluster_wr_data,
  output logic [3:0][31:0] cluster_rd_data,
  output logic [3:0]       cluster_rd_valid,

  // STREAM OPERATIONS OF THE SLOT IN D
  input  logic             op_wi,
  input  logic             op_ro,

  // INPUT FIFO
  input  logic [4:0]       in_count,
  input  logic [31:0]      in_data,
  output logic             in_pop,

  // OUTPUT FIFO
  input  logic [4:0]       out_free,
  output logic             out_push,
  output logic [31:0]      out_data,

  // SEQUENCER STATE AND STALL
  input  logic             pause_req,
  input  logic             running,
  input  logic             run_start,
  output logic             stall_q,
  output logic             bank_quiet,

  // HOST ACCESS
  input  logic             host_req,
  input  logic             host_we,
  input  logic [10:0]      host_addr,
  input  logic [31:0]      host_wdata,
  output logic             host_ack,
  output logic [31:0]      host_rdata,

  // REGISTERS
  input  logic             reg_we,
  input  logic [5:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  // BANK PINS
  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_we,
  output logic [7:0][7:0]  bank_addr,
  output logic [7:0][31:0] bank_wdata,
  input  logic [7:0][31:0] bank_rdata
);

  assign cluster_rd_data  = '0;
  assign cluster_rd_valid = '0;
  assign in_pop           = 1'b0;
  assign out_push         = 1'b0;
  assign out_data         = '0;
  assign stall_q          = 1'b0;
  assign bank_quiet       = 1'b1;
  assign host_ack         = 1'b0;
  assign host_rdata       = '0;
  assign reg_rdata        = '0;
  assign bank_enable      = '0;
  assign bank_we          = '0;
  assign bank_addr        = '0;
  assign bank_wdata       = '0;

endmodule

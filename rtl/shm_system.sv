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

  logic             frozen;
  logic             advance;

  logic             stage1_wi;
  logic             stage1_ro;
  logic [10:0]      stage1_wi_address;
  logic [10:0]      stage1_ro_address;
  logic [10:0]      wi_address;
  logic [10:0]      ro_address;
  logic [31:0]      wi_pattern_rdata;
  logic [31:0]      ro_pattern_rdata;

  logic [9:0]       request_in;
  logic [9:0][10:0] address_in;
  logic [9:0]       central_request;
  logic [9:0][10:0] central_address;
  logic [3:0][31:0] central_write_data;
  logic [3:0]       central_owed;

  logic [9:0]       bankside_request;
  logic [9:0][2:0]  bankside_bank;
  logic [3:0]       bankside_owed;
  logic [9:0]       served;
  logic             deferred;

  logic [4:0]       return_valid;
  logic [4:0][31:0] return_data;
  logic [1:0]       ro_after_bank;
  logic             waiting;

  logic [1:0]       wi_pending;
  logic [2:0]       ro_in_flight;
  logic [31:0]      stall_count;
  logic [31:0]      conflict_count;

  assign advance = !frozen;

  // STREAM ADDRESS PATTERNS
  shm_stream_agu u_wi_agu (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_we    (reg_we && reg_addr[5:3] == 3'b100),
    .reg_index (reg_addr[2:0]),
    .reg_wdata (reg_wdata),
    .reg_rdata (wi_pattern_rdata),
    .step      (advance && op_wi),
    .address   (wi_address)
  );

  shm_stream_agu u_ro_agu (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_we    (reg_we && reg_addr[5:3] == 3'b101),
    .reg_index (reg_addr[2:0]),
    .reg_wdata (reg_wdata),
    .reg_rdata (ro_pattern_rdata),
    .step      (advance && op_ro),
    .address   (ro_address)
  );

  // STREAM REQUEST STAGE
  // Stream requests take the place of the cluster request port registers (edge 1).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_wi <= 1'b0;
      stage1_ro <= 1'b0;
    end else if (advance) begin
      stage1_wi <= op_wi;
      stage1_ro <= op_ro;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_wi_address <= wi_address;
      stage1_ro_address <= ro_address;
    end
  end

  // CENTRAL REQUEST STATION
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      request_in[k]     = cluster_rd_req[k];
      address_in[k]     = cluster_rd_addr[k];
      request_in[k + 5] = cluster_wr_req[k];
      address_in[k + 5] = cluster_wr_addr[k];
    end
    request_in[4] = stage1_ro;
    address_in[4] = stage1_ro_address;
    request_in[9] = stage1_wi;
    address_in[9] = stage1_wi_address;
  end

  shm_request_station u_central (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .request_in    (request_in),
    .address_in    (address_in),
    .write_data_in (cluster_wr_data),
    .request       (central_request),
    .address       (central_address),
    .write_data    (central_write_data),
    .owed          (central_owed)
  );

  // BANK STAGE
  // The WI word leaves the input FIFO as its request moves to the bank-side station, so a
  // stall decided when the WI operation is in D always freezes this edge first.
  assign in_pop = advance && central_request[9];

  shm_bank_stage u_bank_stage (
    .clk                (clk),
    .rst_n              (rst_n),
    .advance            (advance),
    .central_request    (central_request),
    .central_address    (central_address),
    .central_write_data (central_write_data),
    .central_owed       (central_owed),
    .wi_data            (in_data),
    .request            (bankside_request),
    .bank               (bankside_bank),
    .owed               (bankside_owed),
    .served             (served),
    .deferred           (deferred),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ack           (host_ack),
    .host_rdata         (host_rdata),
    .bank_enable        (bank_enable),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata)
  );

  // RETURN PATH
  shm_return u_return (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .bankside_read (bankside_request[4:0]),
    .bankside_bank (bankside_bank[4:0]),
    .served        (served[4:0]),
    .bank_rdata    (bank_rdata),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .ro_after_bank (ro_after_bank),
    .waiting       (waiting)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cluster_rd_data[k]  = return_data[k];
      cluster_rd_valid[k] = return_valid[k];
    end
  end

  assign out_push = advance && return_valid[4];
  assign out_data = return_data[4];

  assign bank_quiet = !deferred && !waiting;

  // STALL CONTROLLER
  assign wi_pending = 2'(op_wi) + 2'(stage1_wi) + 2'(central_request[9]);

  assign ro_in_flight = 3'(op_ro) + 3'(stage1_ro) + 3'(central_request[4]) + 3'(bankside_request[4])
                      + 3'(ro_after_bank);

  stall_ctrl u_stall_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .central_owed   (central_owed),
    .bankside_owed  (bankside_owed),
    .wi_pending     (wi_pending),
    .in_count       (in_count),
    .ro_in_flight   (ro_in_flight),
    .out_free       (out_free),
    .pause_req      (pause_req),
    .running        (running),
    .run_start      (run_start),
    .stall_q        (stall_q),
    .frozen_q       (frozen),
    .stall_count    (stall_count),
    .conflict_count (conflict_count)
  );

  // REGISTER READ
  always_comb begin
    case (reg_addr)
      6'h20, 6'h21, 6'h22, 6'h23, 6'h24: reg_rdata = wi_pattern_rdata;
      6'h28, 6'h29, 6'h2a, 6'h2b, 6'h2c: reg_rdata = ro_pattern_rdata;
      6'h30:                             reg_rdata = stall_count;
      6'h31:                             reg_rdata = conflict_count;
      default:                           reg_rdata = 32'd0;
    endcase
  end

endmodule

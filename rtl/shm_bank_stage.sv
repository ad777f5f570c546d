// Bank-side station, per-port deferral registers, bank service order and host access.
module shm_bank_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,

  // slot leaving the central station
  input  logic [9:0]       central_request,
  input  logic [9:0][10:0] central_address,
  input  logic [3:0][31:0] central_write_data,
  input  logic [3:0]       central_owed,
  input  logic [31:0]      wi_data,          // input FIFO head, joins the WI request here

  // slot in the bank-side station
  output logic [9:0]       request,
  output logic [9:0][2:0]  bank,
  output logic [3:0]       owed,

  // requests served on the coming edge
  output logic [9:0]       served,
  output logic             deferred,         // a deferral register is still valid

  // host access
  input  logic             host_req,
  input  logic             host_we,
  input  logic [10:0]      host_addr,
  input  logic [31:0]      host_wdata,
  output logic             host_ack,
  output logic [31:0]      host_rdata,

  // bank pins
  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_we,
  output logic [7:0][7:0]  bank_addr,
  output logic [7:0][31:0] bank_wdata,
  input  logic [7:0][31:0] bank_rdata
);

  logic [9:0][7:0]  row;
  logic [4:0][31:0] write_data;     // W0 to W3, WI

  logic [9:0]       deferral_request;
  logic [9:0][2:0]  deferral_bank;
  logic [9:0][7:0]  deferral_row;
  logic [4:0][31:0] deferral_data;

  logic [9:0]       active_request;
  logic [9:0][2:0]  active_bank;
  logic [9:0][7:0]  active_row;
  logic [4:0][31:0] active_data;
  logic [7:0][9:0]  grant;

  typedef enum logic [1:0] {HOST_IDLE, HOST_ACCESS, HOST_DONE} host_state_t;
  host_state_t host_state;
  logic        host_go;

  // BANK-SIDE STATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      owed    <= 4'd0;
    end else if (advance) begin
      request <= central_request;
      owed    <= central_owed;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < 10; p++) begin
        bank[p] <= central_address[p][2:0];
        row[p]  <= central_address[p][10:3];
      end
      write_data[3:0] <= central_write_data;
      write_data[4]   <= wi_data;
    end
  end

  // REQUESTS OF THIS EDGE
  // An advancing edge serves the bank-side station, a frozen edge the deferral registers.
  assign active_request = advance ? request : deferral_request;
  assign active_bank    = advance ? bank : deferral_bank;
  assign active_row     = advance ? row : deferral_row;
  assign active_data    = advance ? write_data : deferral_data;

  // Each bank takes the first request in port order, so reads precede writes and the
  // last writer in port order wins.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic taken;
      taken = 1'b0;
      for (int p = 0; p < 10; p++) begin
        grant[b][p] = active_request[p] && active_bank[p] == 3'(b) && !taken;
        taken       = taken || grant[b][p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      served[p] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        served[p] = served[p] || grant[b][p];
      end
    end
  end

  // DEFERRAL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferral_request <= '0;
    end else if (advance) begin
      deferral_request <= request & ~served;
    end else begin
      deferral_request <= deferral_request & ~served;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      deferral_bank <= bank;
      deferral_row  <= row;
      deferral_data <= write_data;
    end
  end

  assign deferred = |deferral_request;

  // HOST ACCESS
  // The host takes a bank only on an edge where the program uses none.
  assign host_go = host_state == HOST_IDLE && host_req && !(|active_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_ack   <= 1'b0;
    end else begin
      host_ack <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_go) begin
            host_state <= HOST_ACCESS;
          end
        end
        HOST_ACCESS: begin
          host_state <= HOST_DONE;
          host_ack   <= 1'b1;
        end
        default: begin
          if (!host_req) begin
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rdata <= 32'd0;
    end else if (host_state == HOST_ACCESS && !host_we) begin
      host_rdata <= bank_rdata[host_addr[2:0]];
    end
  end

  // BANK PINS
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic host_here;
      host_here      = host_go && host_addr[2:0] == 3'(b);
      bank_enable[b] = (|grant[b]) || host_here;
      bank_we[b]     = host_here ? host_we : |grant[b][9:5];
      bank_addr[b]   = host_here ? host_addr[10:3] : 8'd0;
      bank_wdata[b]  = host_here ? host_wdata : 32'd0;
      for (int p = 0; p < 10; p++) begin
        bank_addr[b] = bank_addr[b] | (grant[b][p] ? active_row[p] : 8'd0);
      end
      for (int w = 0; w < 5; w++) begin
        bank_wdata[b] = bank_wdata[b] | (grant[b][w + 5] ? active_data[w] : 32'd0);
      end
    end
  end

endmodule

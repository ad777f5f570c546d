// Central request station with the per-bank request counts of each slot.
module shm_request_station (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,          // the coming edge is not frozen

  // requests arriving for the next slot, in service order R0-R3, RO, W0-W3, WI
  input  logic [9:0]       request_in,
  input  logic [9:0][10:0] address_in,
  input  logic [3:0][31:0] write_data_in,    // W0 to W3

  output logic [9:0]       request,
  output logic [9:0][10:0] address,
  output logic [3:0][31:0] write_data,
  output logic [3:0]       owed              // extra requests on the busiest bank
);

  logic [7:0][3:0] bank_count_in;
  logic [7:0][3:0] bank_count;

  // REQUESTS PER BANK
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_count_in[b] = 4'd0;
      for (int p = 0; p < 10; p++) begin
        bank_count_in[b] = bank_count_in[b] + {3'd0, request_in[p] && address_in[p][2:0] == 3'(b)};
      end
    end
  end

  // STATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request    <= '0;
      bank_count <= '0;
    end else if (advance) begin
      request    <= request_in;
      bank_count <= bank_count_in;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      address    <= address_in;
      write_data <= write_data_in;
    end
  end

  // BUSIEST BANK
  always_comb begin
    logic [3:0] busiest;
    busiest = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (bank_count[b] > busiest) begin
        busiest = bank_count[b];
      end
    end
    owed = busiest == 4'd0 ? 4'd0 : busiest - 4'd1;
  end

endmodule

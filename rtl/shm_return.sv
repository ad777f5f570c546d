// Read data keep registers and return stations 1 and 2 of the five read ports.
module shm_return (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,

  input  logic [4:0]       bankside_read,    // reads of the slot in the bank-side station
  input  logic [4:0][2:0]  bankside_bank,
  input  logic [4:0]       served,           // reads served on the coming edge
  input  logic [7:0][31:0] bank_rdata,

  output logic [4:0]       return_valid,     // return station 2
  output logic [4:0][31:0] return_data,
  output logic [1:0]       ro_after_bank,    // RO reads between their bank edge and the FIFO
  output logic             waiting           // read data still only on a macro output
);

  logic [4:0]       pending;
  logic [4:0]       on_output;
  logic [4:0][2:0]  read_bank;
  logic [4:0][31:0] keep;
  logic [4:0][31:0] output_word;
  logic [4:0]       station1_valid;
  logic [4:0][31:0] station1_data;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      output_word[p] = bank_rdata[read_bank[p]];
    end
  end

  // READ TRACKING
  // A read's word is on its macro output only until the next edge, so a frozen edge moves
  // it to the keep register whether or not that macro is clocked again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= '0;
      on_output <= '0;
    end else if (advance) begin
      pending   <= bankside_read;
      on_output <= served;
    end else begin
      on_output <= served;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_bank <= bankside_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (!advance && on_output[p]) begin
        keep[p] <= output_word[p];
      end
    end
  end

  // RETURN STATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station1_valid <= '0;
      return_valid   <= '0;
    end else if (advance) begin
      station1_valid <= pending;
      return_valid   <= station1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (advance && pending[p]) begin
        station1_data[p] <= on_output[p] ? output_word[p] : keep[p];
      end
      if (advance && station1_valid[p]) begin
        return_data[p] <= station1_data[p];
      end
    end
  end

  assign ro_after_bank = 2'(pending[4]) + 2'(station1_valid[4]) + 2'(return_valid[4]);
  assign waiting   = |on_output;

endmodule

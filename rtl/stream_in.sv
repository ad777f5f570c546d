// Input stream: pin registers and the input FIFO that feeds the WI port.
module stream_in #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,             // synchronized rst_n
  input  logic        port_rst_n,        // synchronized rst_n, falls an edge before rst_n

  // PINS
  input  logic        valid,
  input  logic [31:0] data,
  output logic        ready,             // straight from a register

  // WI PORT
  output logic [4:0]  in_count,
  output logic [31:0] in_data,
  input  logic        in_pop
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic                valid_q;
  logic [31:0]         data_q;
  logic                ready_q;
  logic                shown_q;          // ready as the source saw it in the cycle of valid_q

  logic [31:0]         entry_q [DEPTH];
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [4:0]          count_q;
  logic                push;
  logic [4:0]          committed;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      valid_q <= valid;
      shown_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data;
  end

  assign push = valid_q && shown_q;

  // READY
  // Ready leaves room for the word in the pin registers and the one the source can still send before it sees
  // ready fall; pops are left out to keep the pin path short, so this is the two-entry skid. It clears one edge
  // before the reset reaches the FIFO, so a word taken at an edge always reaches a FIFO that is not in reset.
  assign committed = count_q + 5'(push) + 5'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= committed < 5'(DEPTH);
    end
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (in_pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + 5'(push) - 5'(in_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= data_q;
    end
  end

  assign ready    = ready_q;
  assign in_count = count_q;
  assign in_data  = entry_q[read_ptr_q];

endmodule

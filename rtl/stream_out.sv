// Output stream: the output FIFO behind the RO port and the pin registers loaded under s_out_ready.
module stream_out #(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,             // synchronized rst_n
  input  logic        port_rst_n,        // synchronized rst_n, falls an edge before rst_n

  // RO PORT
  input  logic        out_push,
  input  logic [31:0] out_data,
  output logic [4:0]  out_free,

  // PINS
  input  logic        ready,
  output logic        valid,             // straight from a register
  output logic [31:0] data
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);

  logic [31:0]         entry_q [DEPTH];
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [PTR_BITS-1:0] read_next;
  logic [4:0]          free_q;
  logic [4:0]          free_kept;
  logic [4:0]          free_popped;
  logic                occupied;
  logic                load;
  logic                pop;
  logic                valid_q;
  logic [31:0]         data_q;
  logic [31:0]         head;

  // FIFO WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
    end else if (out_push) begin
      write_ptr_q <= (write_ptr_q == LAST) ? '0 : write_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      entry_q[write_ptr_q] <= out_data;
    end
  end

  // POP UNDER S_OUT_READY
  // Everything but the final select is formed from registers, so the pin reaches only one mux level.
  assign occupied    = free_q != 5'(DEPTH);
  assign load        = ready || !valid_q;
  assign pop         = load && occupied;
  assign read_next   = (read_ptr_q == LAST) ? '0 : read_ptr_q + 1'b1;
  assign free_kept   = free_q - 5'(out_push);
  assign free_popped = free_q + 5'd1 - 5'(out_push);

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == PTR_BITS'(i)) begin
        head = entry_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      free_q     <= 5'(DEPTH);
      valid_q    <= 1'b0;
    end else begin
      read_ptr_q <= pop ? read_next : read_ptr_q;
      free_q     <= pop ? free_popped : free_kept;
      // Valid clears one edge before the reset reaches the FIFO, so a word delivered at an edge always leaves a
      // FIFO that is not in reset.
      valid_q    <= port_rst_n && (load ? occupied : valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      data_q <= head;
    end
  end

  assign out_free = free_q;
  assign valid    = valid_q;
  assign data     = data_q;

endmodule

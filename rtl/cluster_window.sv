// Circular window of one register file and its index arithmetic.
module cluster_window (
  input  logic       clk,
  input  logic       reset,
  input  logic       advance,
  input  logic       rotate,
  input  logic       cfg_write,
  input  logic [1:0] cfg_field,     // 0 BASE, 1 LEN, 2 PTR
  input  logic [5:0] cfg_data,
  input  logic [4:0] read_index,
  input  logic       read_circular,
  input  logic [4:0] write_index,
  input  logic       write_circular,
  output logic [4:0] read_entry,
  output logic [4:0] write_entry,
  output logic [5:0] readback
);

  logic [4:0] base_q;
  logic [5:0] length_q;
  logic [4:0] pointer_q;

  // POINTER STEP
  logic [5:0] pointer_plus;
  logic [4:0] pointer_next;

  assign pointer_plus = {1'b0, pointer_q} + 6'd1;
  assign pointer_next = (pointer_plus >= length_q) ? 5'd0 : pointer_plus[4:0];

  // WINDOW REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      base_q    <= '0;
      length_q  <= 6'd32;
      pointer_q <= '0;
    end else begin
      if (cfg_write && cfg_field == 2'd0)
        base_q <= cfg_data[4:0];
      if (cfg_write && cfg_field == 2'd1)
        length_q <= (cfg_data[4:0] == 5'd0) ? 6'd32 : {1'b0, cfg_data[4:0]};
      if (cfg_write && cfg_field == 2'd2)
        pointer_q <= cfg_data[4:0];
      else if (advance && rotate)
        pointer_q <= pointer_next;
    end
  end

  // ENTRY ARITHMETIC
  assign read_entry  = read_circular ? place(read_index, base_q, length_q, pointer_q) : read_index;
  assign write_entry = write_circular ? place(write_index, base_q, length_q, pointer_q) : write_index;

  always_comb begin
    case (cfg_field)
      2'd0:    readback = {1'b0, base_q};
      2'd1:    readback = length_q;
      2'd2:    readback = {1'b0, pointer_q};
      default: readback = '0;
    endcase
  end

  function automatic logic [4:0] place(input logic [4:0] offset, input logic [4:0] base, input logic [5:0] length,
                                       input logic [4:0] pointer);
    logic [5:0] position;
    position = {1'b0, pointer} + {1'b0, offset};
    if (position >= length)
      position = position - length;
    return base + position[4:0];
  endfunction

endmodule

// Two-level strided address stream.
module cluster_agu #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             step,
  input  logic             cfg_write,
  input  logic [2:0]       cfg_field,  // 0 BASE, 1 STRIDE1, 2 COUNT1, 3 STRIDE2, 4 COUNT2
  input  logic [WIDTH-1:0] cfg_data,
  output logic [WIDTH-1:0] address,
  output logic [WIDTH-1:0] readback
);

  logic [WIDTH-1:0] base_q;
  logic [WIDTH-1:0] stride1_q;
  logic [WIDTH-1:0] count1_q;
  logic [WIDTH-1:0] stride2_q;
  logic [WIDTH-1:0] count2_q;
  logic [WIDTH-1:0] inner_q;
  logic [WIDTH-1:0] outer_q;
  logic [WIDTH-1:0] row_q;
  logic [WIDTH-1:0] address_q;

  // STREAM POSITION
  // A count of 0 compares as 1, because the incremented index is never below it.
  logic             inner_last;
  logic             outer_last;
  logic [WIDTH-1:0] next_row;
  logic [WIDTH-1:0] restart_base;

  assign inner_last   = ({1'b0, inner_q} + 1'b1) >= {1'b0, count1_q};
  assign outer_last   = ({1'b0, outer_q} + 1'b1) >= {1'b0, count2_q};
  assign next_row     = row_q + stride2_q;
  assign restart_base = (cfg_field == 3'd0) ? cfg_data : base_q;

  // PATTERN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      base_q    <= '0;
      stride1_q <= '0;
      count1_q  <= '0;
      stride2_q <= '0;
      count2_q  <= '0;
    end else begin
      if (cfg_write && cfg_field == 3'd0)
        base_q <= cfg_data;
      if (cfg_write && cfg_field == 3'd1)
        stride1_q <= cfg_data;
      if (cfg_write && cfg_field == 3'd2)
        count1_q <= cfg_data;
      if (cfg_write && cfg_field == 3'd3)
        stride2_q <= cfg_data;
      if (cfg_write && cfg_field == 3'd4)
        count2_q <= cfg_data;
    end
  end

  // STREAM STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      inner_q   <= '0;
      outer_q   <= '0;
      row_q     <= '0;
      address_q <= '0;
    end else if (cfg_write && cfg_field <= 3'd4) begin
      inner_q   <= '0;
      outer_q   <= '0;
      row_q     <= restart_base;
      address_q <= restart_base;
    end else if (step) begin
      if (!inner_last) begin
        inner_q   <= inner_q + 1'b1;
        address_q <= address_q + stride1_q;
      end else if (!outer_last) begin
        inner_q   <= '0;
        outer_q   <= outer_q + 1'b1;
        row_q     <= next_row;
        address_q <= next_row;
      end else begin
        inner_q   <= '0;
        outer_q   <= '0;
        row_q     <= base_q;
        address_q <= base_q;
      end
    end
  end

  assign address = address_q;

  // READBACK
  always_comb begin
    case (cfg_field)
      3'd0:    readback = base_q;
      3'd1:    readback = stride1_q;
      3'd2:    readback = count1_q;
      3'd3:    readback = stride2_q;
      3'd4:    readback = count2_q;
      default: readback = '0;
    endcase
  end

endmodule

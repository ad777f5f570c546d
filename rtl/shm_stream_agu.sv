// Two-level strided address pattern of one stream port.
module shm_stream_agu (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_we,      // write strobe for this pattern
  input  logic [2:0]  reg_index,   // BASE, STRIDE1, COUNT1, STRIDE2, COUNT2
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        step,        // an access takes the address on this edge
  output logic [10:0] address
);

  logic [10:0] base;
  logic [10:0] stride1;
  logic [7:0]  count1;
  logic [10:0] stride2;
  logic [7:0]  count2;

  logic [7:0]  inner;
  logic [7:0]  outer;
  logic [10:0] row_start;
  logic        inner_last;
  logic        outer_last;
  logic [10:0] next_row;

  // PATTERN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base    <= 11'd0;
      stride1 <= 11'd0;
      count1  <= 8'd0;
      stride2 <= 11'd0;
      count2  <= 8'd0;
    end else if (reg_we) begin
      case (reg_index)
        3'd0:    base    <= reg_wdata[10:0];
        3'd1:    stride1 <= reg_wdata[10:0];
        3'd2:    count1  <= reg_wdata[7:0];
        3'd3:    stride2 <= reg_wdata[10:0];
        3'd4:    count2  <= reg_wdata[7:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (reg_index)
      3'd0:    reg_rdata = {21'd0, base};
      3'd1:    reg_rdata = {21'd0, stride1};
      3'd2:    reg_rdata = {24'd0, count1};
      3'd3:    reg_rdata = {21'd0, stride2};
      3'd4:    reg_rdata = {24'd0, count2};
      default: reg_rdata = 32'd0;
    endcase
  end

  // ADDRESS STREAM
  // A count of 0 behaves as 1.
  assign inner_last = count1 <= 8'd1 || inner == count1 - 8'd1;
  assign outer_last = count2 <= 8'd1 || outer == count2 - 8'd1;
  assign next_row   = row_start + stride2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner     <= 8'd0;
      outer     <= 8'd0;
      row_start <= 11'd0;
      address   <= 11'd0;
    end else if (reg_we) begin
      inner     <= 8'd0;
      outer     <= 8'd0;
      row_start <= reg_index == 3'd0 ? reg_wdata[10:0] : base;
      address   <= reg_index == 3'd0 ? reg_wdata[10:0] : base;
    end else if (step) begin
      if (!inner_last) begin
        inner   <= inner + 8'd1;
        address <= address + stride1;
      end else if (!outer_last) begin
        inner     <= 8'd0;
        outer     <= outer + 8'd1;
        row_start <= next_row;
        address   <= next_row;
      end else begin
        inner     <= 8'd0;
        outer     <= 8'd0;
        row_start <= base;
        address   <= base;
      end
    end
  end

endmodule

// Three-stage 16x16 signed multiply with arithmetic right shift.
module cluster_mul (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        a_high,
  input  logic        b_high,
  input  logic [3:0]  shift,
  output logic [31:0] mul_q
);

  // STAGE VALIDS
  logic product_valid_q;
  logic sum_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
    end else if (advance) begin
      product_valid_q <= start;
      sum_valid_q     <= product_valid_q;
    end
  end

  // STAGE 1: BOOTH PARTIAL PRODUCTS
  // Radix-4 digits of the multiplier select 0, A or 2A; a negative digit stores the
  // one's complement and adds its +1 in the reduction stage.
  logic [15:0]       multiplicand;
  logic [15:0]       multiplier;
  logic [16:0]       digits;
  logic [7:0][17:0]  partial;
  logic [7:0]        negate;

  assign multiplicand = a_high ? operand_a[31:16] : operand_a[15:0];
  assign multiplier   = b_high ? operand_b[31:16] : operand_b[15:0];
  assign digits       = {multiplier, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic [2:0]  triplet;
    logic        single;
    logic        double;
    logic [17:0] magnitude;

    assign triplet   = digits[2*i +: 3];
    assign single    = triplet[1] ^ triplet[0];
    assign double    = (triplet == 3'b011) | (triplet == 3'b100);
    assign magnitude = ({18{single}} & {{2{multiplicand[15]}}, multiplicand})
                     | ({18{double}} & {multiplicand[15], multiplicand, 1'b0});
    assign partial[i] = magnitude ^ {18{triplet[2]}};
    assign negate[i]  = triplet[2];
  end

  logic              stage1_clk;
  logic [7:0][17:0]  partial_q;
  logic [7:0]        negate_q;
  logic [3:0]        shift_s1_q;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance && start),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    partial_q  <= partial;
    negate_q   <= negate;
    shift_s1_q <= shift;
  end

  // STAGE 2: CARRY-SAVE REDUCTION
  logic [8:0][31:0] rows;

  for (genvar i = 0; i < 8; i++) begin : g_row
    assign rows[i] = 32'($signed(partial_q[i])) << (2 * i);
  end

  always_comb begin
    rows[8] = '0;
    for (int i = 0; i < 8; i++)
      rows[8][2*i] = negate_q[i];
  end

  logic [63:0] level1_a;
  logic [63:0] level1_b;
  logic [63:0] level1_c;
  logic [63:0] level2_a;
  logic [63:0] level2_b;
  logic [63:0] level3;
  logic [63:0] level4;

  assign level1_a = compress(rows[0], rows[1], rows[2]);
  assign level1_b = compress(rows[3], rows[4], rows[5]);
  assign level1_c = compress(rows[6], rows[7], rows[8]);
  assign level2_a = compress(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
  assign level2_b = compress(level1_b[63:32], level1_c[31:0], level1_c[63:32]);
  assign level3   = compress(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
  assign level4   = compress(level3[31:0], level3[63:32], level2_b[63:32]);

  logic        stage2_clk;
  logic [31:0] sum_q;
  logic [31:0] carry_q;
  logic [3:0]  shift_s2_q;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance && product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    sum_q      <= level4[31:0];
    carry_q    <= level4[63:32];
    shift_s2_q <= shift_s1_q;
  end

  // STAGE 3: FINAL ADD AND SHIFT
  logic [31:0] product;
  logic        result_clk;

  assign product = sum_q + carry_q;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance && sum_valid_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    mul_q <= $signed(product) >>> shift_s2_q;
  end

  // Returns {carry, sum} of a 3:2 compression, carry already shifted left.
  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum_bits;
    logic [30:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

endmodule

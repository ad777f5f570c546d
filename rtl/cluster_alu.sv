// One-cycle 32-bit ALU of the execute stage.
module cluster_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [15:0] function_sel,  // one-hot operation code
  output logic [31:0] result
);

  localparam int PASS  = 0;
  localparam int ADD   = 1;
  localparam int SUB   = 2;
  localparam int AND   = 3;
  localparam int OR    = 4;
  localparam int XOR   = 5;
  localparam int SHL   = 6;
  localparam int SHR   = 7;
  localparam int SRA   = 8;
  localparam int MIN   = 9;
  localparam int MAX   = 10;
  localparam int SLT   = 11;
  localparam int ADDS  = 12;
  localparam int SUBS  = 13;
  localparam int SAT16 = 14;
  localparam int PACK  = 15;

  // ADDER AND COMPARE
  logic        subtract;
  logic [32:0] sum;
  logic        less;
  logic        overflow;
  logic        saturating;

  assign subtract   = function_sel[SUB] | function_sel[MIN] | function_sel[MAX] | function_sel[SLT] | function_sel[SUBS];
  assign sum        = {operand_a[31], operand_a} + ({operand_b[31], operand_b} ^ {33{subtract}}) + {32'd0, subtract};
  assign less       = sum[32];
  assign overflow   = sum[32] ^ sum[31];
  assign saturating = function_sel[ADDS] | function_sel[SUBS];

  // LATE SELECTS
  // Every select that waits for the adder feeds the final AND-OR level only, so the
  // add loop carries one result mux and nothing else.
  logic take_sum;
  logic take_limit;
  logic take_a;
  logic take_b;
  logic take_less;

  assign take_sum   = function_sel[ADD] | function_sel[SUB] | (saturating & ~overflow);
  assign take_limit = saturating & overflow;
  assign take_a     = function_sel[PASS] | (function_sel[MIN] & less) | (function_sel[MAX] & ~less);
  assign take_b     = (function_sel[MIN] & ~less) | (function_sel[MAX] & less);
  assign take_less  = function_sel[SLT];

  // EARLY RESULTS
  logic [31:0] logic_result;
  logic [31:0] shift_result;
  logic [31:0] limit;
  logic [31:0] sat_a;
  logic [15:0] sat_b;
  logic [31:0] clamp_result;
  logic [4:0]  amount;
  logic        fill;

  assign logic_result = ({32{function_sel[AND]}} & (operand_a & operand_b))
                      | ({32{function_sel[OR]}}  & (operand_a | operand_b))
                      | ({32{function_sel[XOR]}} & (operand_a ^ operand_b));

  assign amount       = operand_b[4:0];
  assign fill         = function_sel[SRA] & operand_a[31];
  assign shift_result = ({32{function_sel[SHL]}} & (operand_a << amount))
                      | ({32{function_sel[SHR] | function_sel[SRA]}} & 32'($signed({fill, operand_a}) >>> amount));

  assign limit        = sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;

  assign sat_a        = sat16(operand_a);
  assign sat_b        = 16'(sat16(operand_b));
  assign clamp_result = ({32{function_sel[SAT16]}} & sat_a)
                      | ({32{function_sel[PACK]}}  & {sat_a[15:0], sat_b});

  // RESULT
  assign result = logic_result
                | shift_result
                | clamp_result
                | ({32{take_sum}}   & sum[31:0])
                | ({32{take_limit}} & limit)
                | ({32{take_a}}     & operand_a)
                | ({32{take_b}}     & operand_b)
                | {31'd0, take_less & less};

  function automatic logic [31:0] sat16(input logic [31:0] value);
    logic in_range;
    in_range = (value[31:15] == '0) | (value[31:15] == '1);
    if (in_range)
      return value;
    else if (value[31])
      return 32'hFFFF_8000;
    else
      return 32'h0000_7FFF;
  endfunction

endmodule

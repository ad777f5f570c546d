module targets (
  input [47:0] alu_function_e,
  input [17:0] alu_a_sel_e,
  input [17:0] alu_b_sel_e,
  input [2:0] alu_en_e,
  input [63:0] rf_q,
  input [31:0] alu0_q, alu1_q, alu2_q, link_q, shm_q,
  input [31:0] u_mul__mul_q, u_hist_port__operand_q, u_coef_port__operand_q,
  input stall_q, rst_q,
  input [11:0] u_cfg__addr_q,
  input u_cfg__finish_q, u_cfg__we_q,
  input [2:0] clip_q,
  input clip_flag_q,
  input net__11800_,  // D of cfg_rdata[0] in the base
  output take_limit0, take_limit1, take_limit2,
  output overflow0, overflow1, overflow2,
  output saturating0, saturating1, saturating2,
  output sum32_0, sum32_1, sum32_2,
  output sum31_0, sum31_1, sum31_2,
  output limit_high0, limit_high1, limit_high2,
  output limit_low0, limit_low1, limit_low2,
  output enable0, enable1, enable2,
  output clip0, clip1, clip2,
  output advance,
  output read, read_running, in_clip, clip_read, clip_read_running,
  output reset, a6, not_a5, a4, not_a3, addr_11_7, addr_2_0,
  output clip_q0_d, clip_q1_d, clip_q2_d, clip_flag_d, cfg_rdata0_d
);
  // OPERANDS
  wire [31:0] rf0 = rf_q[31:0], rf1 = rf_q[63:32];
  wire [31:0] mul = u_mul__mul_q, hist = u_hist_port__operand_q, coef = u_coef_port__operand_q;

  function automatic [31:0] pick6(input [5:0] s, input [31:0] s0, s1, s2, s3, s4, s5);
    pick6 = ({32{s[0]}} & s0) | ({32{s[1]}} & s1) | ({32{s[2]}} & s2) | ({32{s[3]}} & s3) | ({32{s[4]}} & s4)
          | ({32{s[5]}} & s5);
  endfunction

  wire [31:0] a0 = pick6(alu_a_sel_e[5:0], rf0, alu0_q, alu1_q, mul, link_q, shm_q);
  wire [31:0] b0 = pick6(alu_b_sel_e[5:0], rf1, alu0_q, alu2_q, mul, coef, hist);
  wire [31:0] a1 = pick6(alu_a_sel_e[11:6], rf0, alu1_q, alu2_q, mul, link_q, hist);
  wire [31:0] b1 = pick6(alu_b_sel_e[11:6], rf1, alu1_q, alu0_q, mul, shm_q, coef);
  wire [31:0] a2 = pick6(alu_a_sel_e[17:12], rf0, alu2_q, alu0_q, mul, link_q, coef);
  wire [31:0] b2 = pick6(alu_b_sel_e[17:12], rf1, alu2_q, alu1_q, mul, shm_q, hist);
  wire [15:0] f0 = alu_function_e[15:0], f1 = alu_function_e[31:16], f2 = alu_function_e[47:32];

  // ADDERS
  wire s0 = f0[2] | f0[9] | f0[10] | f0[11] | f0[13];
  wire s1 = f1[2] | f1[9] | f1[10] | f1[11] | f1[13];
  wire s2 = f2[2] | f2[9] | f2[10] | f2[11] | f2[13];
  wire [32:0] sum0 = {a0[31], a0} + ({b0[31], b0} ^ {33{s0}}) + {32'd0, s0};
  wire [32:0] sum1 = {a1[31], a1} + ({b1[31], b1} ^ {33{s1}}) + {32'd0, s1};
  wire [32:0] sum2 = {a2[31], a2} + ({b2[31], b2} ^ {33{s2}}) + {32'd0, s2};
  assign sum32_0 = sum0[32];
  assign sum32_1 = sum1[32];
  assign sum32_2 = sum2[32];
  assign sum31_0 = sum0[31];
  assign sum31_1 = sum1[31];
  assign sum31_2 = sum2[31];
  assign overflow0 = sum0[32] ^ sum0[31];
  assign overflow1 = sum1[32] ^ sum1[31];
  assign overflow2 = sum2[32] ^ sum2[31];
  assign saturating0 = f0[12] | f0[13];
  assign saturating1 = f1[12] | f1[13];
  assign saturating2 = f2[12] | f2[13];
  assign take_limit0 = saturating0 & overflow0;
  assign take_limit1 = saturating1 & overflow1;
  assign take_limit2 = saturating2 & overflow2;
  assign limit_high0 = take_limit0 & sum0[32];
  assign limit_high1 = take_limit1 & sum1[32];
  assign limit_high2 = take_limit2 & sum2[32];
  assign limit_low0 = take_limit0 & ~sum0[32];
  assign limit_low1 = take_limit1 & ~sum1[32];
  assign limit_low2 = take_limit2 & ~sum2[32];

  // CLOCK-GATE ENABLES AND CLIP REGISTERS' D
  assign advance = !stall_q || !rst_q;
  assign enable0 = advance && alu_en_e[0];
  assign enable1 = advance && alu_en_e[1];
  assign enable2 = advance && alu_en_e[2];
  assign clip0 = take_limit0 && enable0;
  assign clip1 = take_limit1 && enable1;
  assign clip2 = take_limit2 && enable2;

  // READ OF 0x270
  assign read = u_cfg__finish_q && !u_cfg__we_q;
  assign read_running = read && rst_q;
  assign in_clip = u_cfg__addr_q == 12'h270;
  assign clip_read = read && in_clip;
  assign clip_read_running = clip_read && rst_q;
  assign reset = !rst_q;
  assign a6 = u_cfg__addr_q[6];
  assign not_a5 = !u_cfg__addr_q[5];
  assign a4 = u_cfg__addr_q[4];
  assign not_a3 = !u_cfg__addr_q[3];
  assign addr_11_7 = u_cfg__addr_q[11:7] == 5'b00100;
  assign addr_2_0 = u_cfg__addr_q[2:0] == 3'b000;

  // D OF THE NEW REGISTERS AND OF cfg_rdata[0]
  assign clip_q0_d = clip0;
  assign clip_q1_d = clip1;
  assign clip_q2_d = clip2;
  assign clip_flag_d = !reset && ((|clip_q) || (clip_flag_q && !clip_read));
  // The base's D is reset ? 0 : read ? read_value[0] : cfg_rdata[0], and its read_value[0] is 0 at 0x270.
  assign cfg_rdata0_d = net__11800_ || (!reset && clip_read && clip_flag_q);
endmodule

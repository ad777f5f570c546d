module spare_faults_case (clk, a, b, c, scan_in, scan_en, y);
 input clk;
 input a;
 input b;
 input c;
 input scan_in;
 input scan_en;
 output y;
 wire clip_q_n;
 wire clip_d;
 wire flag_d;
 wire flag_in;
 wire sum;
 wire spare_00_tie_low;
 wire spare_00_tie_high;

 TIELOx1_ASAP7_75t_R spare_00_tielo_1 (.L(spare_00_tie_low));
 TIEHIx1_ASAP7_75t_R spare_00_tiehi_1 (.H(spare_00_tie_high));
 NAND2x1_ASAP7_75t_R spare_00_nand2_1 (.A(a),
    .B(b),
    .Y(clip_d));
 DFFASRHQNx1_ASAP7_75t_R spare_00_dffasrhqn_1 (.CLK(clk),
    .D(clip_d),
    .QN(clip_q_n),
    .RESETN(spare_00_tie_high),
    .SETN(spare_00_tie_high));
 DFFASRHQNx1_ASAP7_75t_R spare_00_dffasrhqn_2 (.CLK(spare_00_tie_low),
    .D(spare_00_tie_low),
    .RESETN(spare_00_tie_low),
    .SETN(spare_00_tie_high));
 INVx1_ASAP7_75t_R spare_00_inv_1 (.A(clip_q_n),
    .Y(flag_in));
 AND2x2_ASAP7_75t_R read_term (.A(flag_in),
    .B(c),
    .Y(flag_d));
 XOR2x1_ASAP7_75t_R adder (.A(a),
    .B(b),
    .Y(sum));
 SDFHx1_ASAP7_75t_R flag_q (.CLK(clk),
    .D(flag_d),
    .QN(y),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R sum_q (.CLK(clk),
    .D(sum),
    .SE(scan_en),
    .SI(scan_in));
endmodule

// netlist_reader_bad: a netlist in the layout flow's form, one scan chain of one flop, in which the flop's D comes
// from an assign of an AND instead of a cell. The netlist reader (scripts/netlist.py) reads no operator, so each
// script that reads netlists must stop on that statement rather than judge the rest.
module reader_case (clk,
    a,
    b,
    c,
    scan_en,
    y,
    scan_in,
    scan_out);
 input clk;
 input a;
 input b;
 input c;
 input scan_en;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire sum;
 wire flag_in;
 wire flag_d;
 wire flag_qn;

 XOR2x1_ASAP7_75t_R adder (.A(a),
    .B(b),
    .Y(sum));
 INVx1_ASAP7_75t_R flag_inv (.A(sum),
    .Y(flag_in));
 assign flag_d = flag_in & c;
 SDFHx1_ASAP7_75t_R \flag_q$_DFF_P_  (.CLK(clk),
    .D(flag_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(flag_qn));
 INVx1_ASAP7_75t_R out_inv (.A(flag_qn),
    .Y(y));
 BUFx2_ASAP7_75t_R scan_buf (.A(flag_qn),
    .Y(scan_out[0]));
endmodule

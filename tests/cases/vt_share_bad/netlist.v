// Ten logic cells, three of them SLVT (30%), with fillers and taps that must not be counted.
module vt_share_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R g4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R g5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L g6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L g7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R g8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R g9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R g10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  FILLER_ASAP7_75t_R fill1 ();
  FILLER_ASAP7_75t_R fill2 ();
  FILLER_ASAP7_75t_R fill3 ();
  FILLER_ASAP7_75t_R fill4 ();
  FILLERxp5_ASAP7_75t_R fill5 ();
  FILLERxp5_ASAP7_75t_R fill6 ();
  FILLERxp5_ASAP7_75t_R fill7 ();
  FILLERxp5_ASAP7_75t_R fill8 ();
  DECAPx1_ASAP7_75t_R decap1 ();
  DECAPx1_ASAP7_75t_R decap2 ();
endmodule

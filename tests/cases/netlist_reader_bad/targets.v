// The wanted function for scripts/eco_nets.py on cluster.v: the flag register's value.
module targets (
  input flag_q,
  output flag
);
  assign flag = flag_q;
endmodule

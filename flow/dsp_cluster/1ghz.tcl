# VT POLICY
# The ALU loop (a result register through the 6:1 operand mux and the adder back into a result register) is
# one cycle by specification, so it closes by threshold voltage and sizing alone: its cells go to SLVT before
# timing-driven placement (flow/vt_policy.tcl). Every other cell changes flavour in repair, by slack.
set vt_loop_registers {alu0_q* alu1_q* alu2_q*}
set vt_loop_flavour SLVT

1ghz-cluster-place-1
====================

The first run of the 1.0 GHz grade: the cluster from the frozen RTL through placement with ``clk`` at
1000 ps (``make GRADE=1ghz place-dsp_cluster``, commits 1f0c085 and d2fe7b2, which change nothing that the
cluster reads), in the 900 MHz product's outline of 69.552 x 90.720 um.

Synthesis at 1000 ps
--------------------

The synthesis of the frozen RTL against the grade's constraints gives the same size and nearly the same
threshold mix as at 1111 ps: it estimates the clock met with 1 ps to spare, as it does at 900 MHz, and the
latest path it finds runs from the multiplier's result into ``alu2_q``.

::

    900 MHz   12057 cells  RVT 10005 (83.0%)  LVT 1690 (14.0%)  SLVT 362 (3.0%)
    1.0 GHz   12070 cells  RVT 10037 (83.2%)  LVT 1688 (14.0%)  SLVT 345 (2.9%)

Threshold policy of the ALU loop
--------------------------------

The loop is a result register (``alu0_q`` to ``alu2_q``) through the 6:1 operand mux and the adder back into a
result register, in one cycle. Useful skew cancels around it and a pipeline stage would change a cycle count,
so it closes by threshold voltage and sizing alone (``flow/vt_policy.tcl``, set in
``flow/dsp_cluster/1ghz.tcl``):

* Before timing-driven placement, every cell that lies both in the fan-out of the 96 result registers'
  outputs and in the fan-in of their data inputs, and those registers, go to SLVT: 2,794 cells, 2,630 of
  them swapped (164 were SLVT already).
* Every other cell keeps the flavour that synthesis gave it. From then on repair changes flavours by slack
  alone, and it also takes back cells whose slack is to spare.

::

    vt policy: cells by flavour before 10262 RVT, 1688 LVT, 345 SLVT
    vt policy: cells by flavour after 8312 RVT, 1008 LVT, 2975 SLVT
    vt policy: first placement: loop setup slack 113.1 ps, alu0_q[1]$_DFF_P_ to alu0_q[2]$_DFF_P_
    vt policy: first placement: cells by flavour 8312 RVT, 1008 LVT, 2975 SLVT (24.2% SLVT)
    vt policy: placement: loop setup slack 82.8 ps, alu2_q[31]$_DFF_P_ to alu1_q[0]$_DFF_P_
    vt policy: placement: cells by flavour 11314 RVT, 1441 LVT, 379 SLVT (2.9% SLVT)

With its cones on SLVT and the clock ideal, the loop has 113.1 ps at SS on the first placement. Timing-driven
placement and repair then keep 82.8 ps on it and return all but 379 cells of the design to RVT or LVT, since
the slack allows it: the loop does not need SLVT at this period.

What limits the loop
--------------------

On the all-SLVT first placement the worst loop path (``alu0_q[1]`` to ``alu0_q[2]``, 832.9 ps of 945.9 ps
required) spends:

* 102 ps in the result register's clock to output, which drives 13 loads at 144 ps of slew;
* 139 ps in the operand select, whose last gate (``NAND2x2``) drives 87 loads of the 6:1 mux at 182 ps of
  slew;
* 457 ps through the mux and the adder, eleven levels with three full adders and a majority gate on the
  carry;
* 62 ps in the result select (``AO21x2`` driving the 32 bits of the result mux) and 74 ps in two levels of
  the result mux into the register.

The fan-out of the register and of the two select nets, not the adder's depth, are what sizing and
buffering take first; repair then did so and gave the flavours back.

Whole cluster at placement
--------------------------

::

    Design area 3103 um^2 52% utilization.
    worst slack max 60.22
    worst slack min -7.25
    hand-off checks: constraints, macros and supplies pass

The worst path at placement is the shared-memory read address generator (``u_agu_shm_rd.inner_q[2]`` to
``address_q[0]``, +60.2 ps); the loop's worst (+82.8 ps) comes after it. Hold at placement is read with ideal
clocks and is repaired after the tree. The run went on to routing: :doc:`1ghz-cluster-route-1`.

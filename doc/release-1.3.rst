Release 1.3
===========

jinghu-dsp 1.3 adds a 1.0 GHz speed grade of the tile beside the 900 MHz product of release 1.2. The grade is
the same design, from the RTL frozen at commit 6699c7e and the same testbench, laid out again with ``clk`` at
1.000 ns for the same place in the row: the tile keeps its outline of 288.36 x 192.24 um, its pins and their
order, the corridor and the M9 straps, and the cluster keeps 69.552 x 90.720 um and its clock pin, so an SoC
can take either grade without a change to its floorplan. The 900 MHz product stays as it was released.

Both products are built from one checkout. ``make`` with no grade builds the 900 MHz product in ``build/``;
``make VARIANT=1ghz`` (``make GRADE=1ghz`` in release 1.3; release 1.4 renamed the variable) builds the grade in
``build/1ghz`` and signs it off with ``signoff/dsp_cluster-1ghz.toml`` and ``signoff/jinghu_dsp-1ghz.toml``,
which include the grade's locked limits. ``make signoff`` signs off both.

The figures of this release come from run signoff-5 (``runs/signoff-5.rst``), a clean clone of commit 1402167
with the locked files beside it, running ``make signoff SIGNOFF_ARGS=--record``, and from the grade's hand-off
set built in that clone (``runs/handoff-4.rst``). The grade's layouts in signoff-5 are byte for byte those of the
working tree's runs 1ghz-cluster-route-1 and 1ghz-top-route-2, whose records give the steps that led to them.
The commits after 1402167 add records and documents, notes in ``tools/``, the line wrapping of the grade
table's script, and the fail and verdict lines that three own checks now share (commit 20e5810, same findings
and verdicts on the grade's layouts); none of them changes a file that a layout or the sign-off command reads.

The 900 MHz product, unchanged
------------------------------

The constraints and several flow scripts that both products share changed in this release (the period now
comes from the grade, each stage may read a grade's own settings, the threshold policy and the clock tap are
the grade's alone). After the last of those changes, signoff-5 built the 900 MHz product again from its RTL, and
its layouts and netlists came out byte for byte as in the release run of 1.2 (signoff-4):

.. list-table::
   :header-rows: 1

   * - file
     - sha256 in signoff-5, equal to signoff-4's
   * - cluster final DEF, base and ECO'd (``build/dsp_cluster/{backend,eco}/6_final.def``)
     - ``cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55``
   * - top base final DEF (``build/jinghu_dsp/backend/6_final.def``)
     - ``d67db4b96e093765eb761f553dbe4b6850d4b75b3272eda9653fa26b5d3a7523``
   * - top ECO'd final DEF (``build/jinghu_dsp/eco/6_final.def``)
     - ``05c8c037563aced10111fa75cb13e5890558d09b84702a39ddf42823085e7423``
   * - cluster netlist, base and ECO'd (``6_final.v``)
     - ``4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c``
   * - top base netlist
     - ``e2dbbd663c747d3c229d188871526938f2568df4e858fd1d912e75148b54fe1b``
   * - top ECO'd netlist
     - ``3801a54cf8484e234dd77d460ca47b865c11c3c47234ec21dbba3d3c27678b9b``

Its sign-off, own checks and hand-off set are therefore those of release 1.2 (``doc/release-1.2.rst``), and
signoff-5 gives the same verdicts and figures (``runs/signoff-5.rst``).

What the grade changes, and why
-------------------------------

* **Constraints that follow the period** (design review G1). Every bound derived from the ``clk`` period is
  computed from it: the cluster's partition budget, the outside delay on every cluster port, is the period
  less the 33 ps setup uncertainty and the 300 ps that the cluster keeps (778 ps at 900 MHz, 667 ps at
  1.0 GHz), and the reset and crossing bounds are one period. The period comes from the grade's locked
  limits; make exports it to every tool as ``CLK_PERIOD_PS``, each sign-off configuration sets it for its
  modes, and the hand-off's stand-alone SDCs state it as a number (``doc/constraints.rst``). Kept at 778 ps,
  the grade's cluster would have kept 189 ps and its shared-memory inputs would have failed.
* **The ALU loop first** (G2). A result register through the 6:1 operand mux and the adder back into a result
  register is one cycle by specification, so neither useful skew nor a pipeline stage can help it. The grade's
  first run took the loop's cells (the cells both in the fan-out and in the fan-in of ``alu0_q`` to ``alu2_q``,
  2,794 of them with those registers) to SLVT before timing-driven placement and measured it: +113.1 ps at SS
  on the first placement with 24.2% of the cluster on SLVT. Repair then took back every cell whose slack
  allowed it, and the routed loop has +47.9 ps with the cluster at 3.5% SLVT (``runs/1ghz-cluster-place-1.rst``,
  ``runs/1ghz-cluster-route-1.rst``). The operand select's and the result select's fan-out and the result
  register's load, more than the adder's depth, limit the loop.
* **Threshold policy.** The loop's cells start on SLVT; every other cell keeps the flavour that synthesis gave
  it; from then on the repair changes flavours by slack alone, in both directions. The SLVT share is held
  under the 28% cap by that repair (3.5% and 3.3% of the final cells), with no cap of the flow's own.
* **The west column's clock** (G3). The latest sink of the 900 MHz tile was ``u_stream_in.entry_q`` in the
  west column, which waits for the hub at the spine centre and the builder's way back west. The grade hangs
  the column's core registers on a tap of their own off the trunk where it turns east in that column, delayed
  to the clusters' registers. Balanced to the centre tap's target the column still came out 33 ps late
  (1ghz-top-route-1, derated spread 94.1 ps), because the tree stage's estimate reads the two taps' trees
  differently from the routed tile; leading the target by that measured 26 ps took the column off the latest
  sinks and the derated spread to 88.1 ps, against 90.7 ps at 900 MHz (``runs/1ghz-top-route-1.rst``). No
  deliberate skew is used. The cluster outline, its clock pin and the hand-placed trunk and H-tree are as in
  1.2.
* **Hold.** The grade meets hold at SS and FF at both levels and flat. Its worst flat hold is at FF,
  ``s_in_data[30]`` into ``u_stream_in.data_q[30]``, +5.8 ps (900 MHz: +2.3 ps).
* **The bench at the grade's clock.** The grade's sign-off reads a design description that make writes from
  the level's with ``clk`` at 1.0 ns, in its clock and in every bench run (``scripts/grade_design.py``), so the
  twelve bench runs and the gate-level runs apply the grade's clock; the power workload runs at 1.0 ns.
* **Checks that follow the period.** The project's own checks take the period from ``CLK_PERIOD_PS`` (the
  abutment's hop, the read-back, the latency and reset simulations), synthesis fails on a constraint line that
  it cannot run, and ``scripts/port_slacks.tcl`` gives each interface's slack at the cluster's ports.

Sign-off of both products
-------------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict in signoff-5
     - setup at SS
     - hold at FF
     - static drop
     - power
   * - ``dsp_cluster``, 900 MHz (ECO'd)
     - SIGNOFF PASS
     - +50.1 ps
     - +8.9 ps
     - 0.22%
     - 8.90 mW
   * - ``jinghu_dsp``, 900 MHz (ECO'd)
     - SIGNOFF PASS
     - +156.9 ps
     - +7.5 ps
     - 1.51%
     - 78.0 mW
   * - ``dsp_cluster-1ghz``
     - SIGNOFF PASS
     - +51.0 ps
     - +6.7 ps
     - 0.25%
     - 9.89 mW
   * - ``jinghu_dsp-1ghz``
     - SIGNOFF PASS
     - +67.4 ps
     - +13.6 ps
     - 1.67%
     - 86.3 mW

The project's own checks pass on both products' final layouts: scan shift through all 4 and 8 chains, the
four-state reset check, bank latency (7 cycles for all 32 pairs) and link latency (2 cycles), SLVT share,
utilization (54.14% and 54.30% of the cluster's core), channels and corridor, the spare checks and flat timing
across both levels. The grade's flat timing at SS: setup +35.5 ps, insertion 373.2 ps, skew 35.9 ps, 88.1 ps
with the derate. Two abutted grade tiles route with no violation and the stream hop between them has 291.2 ps
of setup at SS and 78.5 ps of hold at FF at 1.000 ns (``runs/handoff-4.rst``).

What the grade costs
--------------------

The table below is generated by ``scripts/grade_figures.py`` from signoff-5's reports and final DEFs (the
900 MHz product's ECO'd layouts against the grade's); ``runs/signoff-5.rst`` names the files.

.. Generated by scripts/grade_figures.py from 900 MHz: build/signoff_dsp_cluster-eco/report.json,
   build/signoff_jinghu_dsp-eco/report.json, build/dsp_cluster/eco/6_final.def,
   build/jinghu_dsp/eco/6_final.def; 1.0 GHz: build/1ghz/signoff_dsp_cluster/report.json,
   build/1ghz/signoff_jinghu_dsp/report.json, build/1ghz/dsp_cluster/backend/6_final.def,
   build/1ghz/jinghu_dsp/backend/6_final.def

Both columns are from the release run signoff-5, a clean clone of commit 1402167: the 900 MHz product's ECO'd
layouts and the 1.0 GHz grade's layouts.

.. list-table:: 1.0 GHz against 900 MHz
   :header-rows: 1

   * - level
     - figure
     - 900 MHz
     - 1.0 GHz
     - 1.0 GHz against 900 MHz
   * - dsp_cluster
     - verdict
     - PASS (dsp_cluster-eco)
     - PASS (dsp_cluster-1ghz)
     - same
   * - dsp_cluster
     - period (ps)
     - 1111
     - 1000
     - -111 (-10.0%)
   * - dsp_cluster
     - setup slack at SS (ps)
     - 50.1
     - 51.0
     - +0.9
   * - dsp_cluster
     - hold slack at FF (ps)
     - 8.9
     - 6.7
     - -2.1
   * - dsp_cluster
     - kit cells in the DEF
     - 14286
     - 14484
     - +198 (+1.4%)
   * - dsp_cluster
     - RVT cells (share)
     - 12721 (89.0%)
     - 12865 (88.8%)
     - +144 (+1.1%), share -0.2 pt
   * - dsp_cluster
     - LVT cells (share)
     - 1162 (8.1%)
     - 1105 (7.6%)
     - -57 (-4.9%), share -0.5 pt
   * - dsp_cluster
     - SLVT cells (share)
     - 403 (2.8%)
     - 514 (3.5%)
     - +111 (+27.5%), share +0.7 pt
   * - dsp_cluster
     - leakage power (mW)
     - 0.277
     - 0.281
     - +0.004 (+1.3%)
   * - dsp_cluster
     - total power (mW)
     - 8.905
     - 9.887
     - +0.982 (+11.0%)
   * - dsp_cluster
     - macro power (mW)
     - 6.650
     - 7.337
     - +0.687 (+10.3%)
   * - dsp_cluster
     - workload energy (nJ)
     - 151.84
     - 165.27
     - +13.43 (+8.8%)
   * - dsp_cluster
     - workload time (ns)
     - 17051.37
     - 16716.37
     - -335.00 (-2.0%)
   * - dsp_cluster
     - IR drop (%)
     - 0.223
     - 0.245
     - +0.022 pt (+9.9%)
   * - dsp_cluster
     - placed cells
     - 14286
     - 14484
     - +198 (+1.4%)
   * - dsp_cluster
     - cell area (um2)
     - 2500.2
     - 2510.0
     - +9.8 (+0.4%)
   * - jinghu_dsp
     - verdict
     - PASS (jinghu_dsp-eco)
     - PASS (jinghu_dsp-1ghz)
     - same
   * - jinghu_dsp
     - period (ps)
     - 1111
     - 1000
     - -111 (-10.0%)
   * - jinghu_dsp
     - setup slack at SS (ps)
     - 156.9
     - 67.4
     - -89.5
   * - jinghu_dsp
     - hold slack at FF (ps)
     - 7.5
     - 13.7
     - +6.1
   * - jinghu_dsp
     - kit cells in the DEF
     - 34765
     - 34279
     - -486 (-1.4%)
   * - jinghu_dsp
     - RVT cells (share)
     - 31108 (89.5%)
     - 30969 (90.3%)
     - -139 (-0.4%), share +0.9 pt
   * - jinghu_dsp
     - LVT cells (share)
     - 2212 (6.4%)
     - 2183 (6.4%)
     - -29 (-1.3%), share +0.0 pt
   * - jinghu_dsp
     - SLVT cells (share)
     - 1445 (4.2%)
     - 1127 (3.3%)
     - -318 (-22.0%), share -0.9 pt
   * - jinghu_dsp
     - leakage power (mW)
     - 1.197
     - 1.192
     - -0.005 (-0.4%)
   * - jinghu_dsp
     - total power (mW)
     - 77.956
     - 86.309
     - +8.353 (+10.7%)
   * - jinghu_dsp
     - macro power (mW)
     - 69.529
     - 77.108
     - +7.579 (+10.9%)
   * - jinghu_dsp
     - workload energy (nJ)
     - 1533.10
     - 1606.76
     - +73.66 (+4.8%)
   * - jinghu_dsp
     - workload time (ns)
     - 19666.37
     - 18616.37
     - -1050.00 (-5.3%)
   * - jinghu_dsp
     - IR drop (%)
     - 1.511
     - 1.671
     - +0.161 pt (+10.6%)
   * - jinghu_dsp
     - placed cells
     - 34765
     - 34279
     - -486 (-1.4%)
   * - jinghu_dsp
     - cell area (um2)
     - 4793.1
     - 4705.2
     - -87.9 (-1.8%)

The figures are the sign-off reports'. The cells by flavour are counted in each level's final DEF, taps,
fillers, decaps and blocks aside, so the top's counts leave out the clusters that it places. Each DEF has the
sha256 of a DEF among its report's inputs (900 MHz: build/dsp_cluster/eco/6_final.def,
build/jinghu_dsp/eco/6_final.def; 1.0 GHz: build/1ghz/dsp_cluster/backend/6_final.def,
build/1ghz/jinghu_dsp/backend/6_final.def).

The grade spends 11% more power on the workload, most of it the macros' power, which scales with the
clock (3.34 and 8.89 mW per macro against 3 and 8), and the logic's switching at the faster clock; its
leakage is within 1.3% of the 900 MHz product's at each level, since its SLVT share is within a point of it
(more in the cluster, less at the top). The area, the outline and the cell count are the same to within 2%.
The grade does 4.0 GMAC/s against 3.6.

For chip integration
--------------------

* The grades are interchangeable in the row: the same outline, pins, pin order, corridor, straps and
  abstract. What differs is the period of ``clk``, the Liberty, SPEF, netlist, GDS and stand-alone SDCs of the
  set (``build/1ghz/handoff`` for the grade), the power, and the threshold mix (:doc:`integration`).
* Both grades' base layouts read ``ID`` 0x4A480001; the 900 MHz ECO'd layout reads 0x4A480002. ``ID`` does not
  tell the grades apart, since they are functionally identical.

Open
----

As listed in the README: ``bench_pause_stopped``, the sampled DRC windows, the estimates that rest on the
typical-only SRAM views, one surviving mutant at each level, the parts of a row that the abutment check does
not route, and the ECO stage's retry and stop paths that no run has met. For the grade: its SLVT share is the
repair's result rather than a budget the flow holds; the west tap's lead is a figure measured on one routed
tile; and its per-interface port slacks come from the project's own script with the flow's extraction.

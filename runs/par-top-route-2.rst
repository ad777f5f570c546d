par-top-route-2
===============

The parity derivative's tile on the placement of :doc:`par-top-route-1`, with a clock tree for the instruction
memory's gated clock (``flow/jinghu_dsp/par/cts.tcl``, commit 5356786), global route, detailed routing and the
finish stage, then flat timing with the cluster of par-cluster-route-1. Timing is the flow's, at SS for setup
and at SS and FF for hold. ``build/par/jinghu_dsp/backend`` holds this run, rebuilt at commit 90f3faf (a
comment only), which gave the same tree and routed DEFs; no GDS was written.

Tree
----

``flow/jinghu_dsp/par/cts.tcl`` (commit 5356786) is the row tile's tree script with the gate's output net
added to the builder's nets::

    west tap: 305 sinks west of 12.960 um
    instruction memory clock: _06354_, 3 pins
    balance: west column registers 345.3 ps, cluster registers 378.4 ps, lead 26 ps
    balance: top registers 370.6 ps, cluster registers 378.4 ps

The builder gave that net three buffers, 188 um of wire and at most 41.9 ps of slew at a pin. The tree
report's latest clock pin is the parity macro's, 493.8 ps at SS; by a reading at the time, outside the stage
reports, both macros are clocked at 425 to 494 ps, 77 ps after the top registers' mean, and the reads out of
them keep over 400 ps of setup slack. The tree stage's limit report holds one pin, the trunk's known one::

    clk_trunk3/A                           60.00   72.65  -12.65 (VIOLATED)

(68.7 ps at the row tile's tree stage, by the same reading); the route stage's and the final
limit reports are empty.

The route stage's own lines::

    global route: 0 edges over the adjusted capacity within the reserve, 0 beyond it
    global route: max slack of clk 50.71 ps
    global route: min slack of clk 20.03 ps

Its global route reads the tightest area at (136.8, 118.6) um, 121% of what detailed routing can fill, with
0.8% of the die above 100%; the row tile's route stage reads 122% at (136.8, 110.6) um, 0.5% of the die, in
its build folder. The routed tile's worst setup path at SS runs from ``u_shm.u_wi_agu.stride2[0]`` into
``u_shm.u_wi_agu.row_start[10]`` (+62.0 ps), the worst hold at FF from ``u_shm.u_central.address[97]`` into
``u_decompressor.op_q[250]`` (+17.2 ps). Pictures: ``runs/jinghu_dsp-par_route.png``,
``runs/jinghu_dsp-par_spares.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - par-top-route-1
   * - placement (ideal clocks)
     - +60.6
     - -5.1, total -185.4
     - the same placement
   * - tree
     - +50.5
     - +33.8 / +10.5
     - +144.0 / +10.6 at FF
   * - global route
     - +50.7
     - +48.3 / +20.0
     - stopped: one edge beyond the reserve
   * - routed, final extraction
     - +62.0
     - +47.6 / +17.2
     - not run
   * - flat timing, functional mode
     - +42.0
     - +27.7 / +9.5
     - not run

Detailed routing ended with 0 violations, 449,671 um of wire; the global route routed 34,088 nets.

Flat timing
-----------

``make VARIANT=par check-flat-timing`` on the final netlists and SPEFs of par-cluster-route-1 and run 2 passes
in both modes at both corners::

    setup worst slack 42.0 ps, total negative slack 0.0 ps
    hold worst slack 27.7 ps, total negative slack 0.0 ps
    insertion 366.5 ps at u_cluster1/alu0_q[0]$_DFF_P_/CLK
    skew 13.3 ps
    derated skew 66.4 ps, from the earliest early to the latest late arrival
    FLAT TIMING PASS: SS func

At FF the functional mode holds by +9.5 ps, insertion 249.6 ps, skew 18.3 ps, 50.1 ps with the derate; in
shift setup is +195.8 ps at SS and hold +9.5 ps at FF. The row product's derated spread was 90.7 ps
(signoff-4). The west column's registers are no longer the latest sinks; the latest is
``u_cluster1/alu0_q[0]`` at both corners.

Spares: 36 groups, 540 cells, 1.66% of the placed cells (``SPARES PASS``). The floorplan check passes at
65.44% of the core with channels of 10.296 um; the grid writes 26 VDD and 27 VSS M9 straps as supply pins.

Open and not checked
--------------------

* The tightest area, 121% at the instruction memory's west edge. East-west traffic crosses the memory's
  lower half: the fetch and hold registers and ``u_core_regs.imem_read_q`` are split across both sides, and 41
  of the 223 crossing nets are its read data going east (read at the time, not kept). Holding those units
  west would need a change of ``flow/jinghu_dsp/regions.tcl``, not tried.
* ``clk_trunk3/A`` over the slew limit at the tree stage (72.65 ps against 60 ps), as in the row tile.
* The macros' early clock arrival (425 ps), the 77 ps after the top registers' mean and the reads' setup slack
  were read at the time outside the stage reports.
* The pin check's log covers the placed DEF; 174 of 174 on the routed DEF was read at the time and is not in
  a kept log.
* No GDS of the tile was written, and the tile's sign-off was not run.

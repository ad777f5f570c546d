1ghz-signoff-1
==============

The working tree's sign-off of the 1.0 GHz grade's layouts: the cluster of :doc:`1ghz-cluster-route-1` (built at
commits 1f0c085 to d2fe7b2) and the top of 1ghz-top-route-2 (commit 4e37456, :doc:`1ghz-top-route-1`). It ran
``make GRADE=1ghz signoff-dsp_cluster SIGNOFF_ARGS=--record`` and then
``make GRADE=1ghz signoff-jinghu_dsp SIGNOFF_ARGS=--record``, with ``signoff/dsp_cluster-1ghz.toml`` and
``signoff/jinghu_dsp-1ghz.toml`` as they stand at commit 781af89 (last changed in 5beecad). The cluster's last
check ended after 656 s and the top's after 1,219 s. With ``SIGNOFF_ARGS=--record`` the runs wrote the grade's
rows of ``runs/signoff.csv`` (commit 781af89).

::

    SIGNOFF PASS dsp_cluster-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Neither report lists a check that was not run. ``frozen`` has nothing to judge: the grade has no ECO, and its
configurations freeze nothing. The kit has no antenna rules, no view is listed as rebuilt and no fault is
listed. The cluster holds no hardened block, so ``levels`` applies to the top alone, where it reads the
cluster's report as PASS. ``record`` writes the figures and compares none. ``lock`` passes at both levels:
0 of the 51 locked files are missing or changed.

The first try of the cluster's power
------------------------------------

A first sign-off of the grade's cluster, before commit 5beecad, failed its power check. The power figure comes
from the bench's workload run, and that run applied ``clk`` at 1.112 ns (the bench is given the design
description's ``period_ns`` of 1.111 ns), while the mode ``func`` signs the grade off at 1 ns. The power check
refuses a figure taken at a period other than the mode's. Commit 5beecad sets
``[power] workload = "test=workload +period_ns=1.0"`` in both grade configurations. That try's console and
report were not kept (the run recorded here wrote over its folder), so no line of it is quoted here, and this
record does not say how its other checks went. A run of ``power`` and ``ir`` alone on the
same cluster (``build/1ghz/try_power``, not a sign-off) then passed with 9.8865 mW, the figure that the whole
run gives below. Both power checks now read:

::

    PASS  total        9.887 mW on the run test=workload +period_ns=1.0, mode func, corner TT
    PASS  period/clk   the workload test=workload +period_ns=1.0 runs clk at 1 ns, and the mode func signs it off at 1 ns
    PASS  total        86.31 mW on the run test=workload +period_ns=1.0, mode func, corner TT

The bench's other runs still take the design description's period, as the bench's ``clock/clk`` item says at
both levels (``period_ns is 1.111; the runs applied 1.112 ns``): the twelve bench runs on the RTL and the
gate-level runs on both netlists are given ``+period_ns=1.111``. In the sign-off only the static timing and the
power workload work at the grade's 1 ns; the own checks' reset and latency simulations below run at 1 ns.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - ``dsp_cluster-1ghz``
     - ``jinghu_dsp-1ghz``
   * - design, structure
     - 14 of 14; 6 of 6
     - 14 of 14; 7 of 7 (2 listed latches)
   * - bench
     - 12 runs pass, as ``u_cluster0`` to ``u_cluster3`` of the top's bench
     - 12 runs pass; ``reg_clk`` at 5.0 ns
   * - coverage
     - lines 100% (306 of 306), branches 99.2% (125 of 126)
     - lines 99.5% (984 of 989), branches 98.9% (471 of 476)
   * - mutants
     - 29 of 30 caught, control 20 of 20
     - 29 of 30 caught, control 20 of 20
   * - gatesim
     - 12 tests on the synthesized and the final netlist, each from ``seed1``, ``seed2``, ``seed3`` and
       ``ones``
     - the same
   * - size
     - 12,059 cells (at most 36,000)
     - 19,919 cells (at most 51,000), the clusters' cells not counted
   * - equiv, rtl
     - 3,600 next states, 122 outputs and 86 macro inputs proved equal to the synthesized netlist and to the
       RTL
     - 5,109 next states, 67 outputs and 1,351 macro inputs, likewise
   * - crossings
     - 0 crossings, 0 unlisted
     - 92 crossings in 7 items (two resets, one synchronizer, two qualified buses), 0 unlisted
   * - placement, macros, grid
     - legal, every cell within 12.42 um of a tap (at most 30); 7 of 7; 7 of 7
     - legal, 12.42 um; 15 of 15 (both RAMs and the cluster's views); 7 of 7
   * - routing, parasitics
     - 0 of 14,907 signal nets open, 0 violations, 0 shorts, none above M6; every loaded net extracted
     - 0 of 34,909 open, 0 violations, 0 shorts, none above M7; every loaded net extracted
   * - electrical, corners
     - 13 of 13; 11 of 11
     - 13 of 13; 11 of 11
   * - slack
     - 36 of 36: setup +51.0 ps at SS, ``shm_q[19]`` to ``alu1_q[13]``; hold +6.7 ps at FF, ``op_in[79]`` to
       ``op_q[79]``
     - 42 of 42: setup +67.4 ps at SS, ``s_out_ready`` to ``u_stream_out.read_ptr_q[3]``; hold +13.6 ps at FF
       in ``shift``, ``scan_in[5]`` to ``u_decompressor.op_q[355]``
   * - clocks
     - port skew 6.5 ps (at most 50), slew 31.2 ps (at most 60)
     - port skew 16.7 ps at FF (at most 50), ``reg_clk`` 1.7 ps (at most 250), slew 34.8 ps
   * - sdc, constrained, exceptions
     - 20 of 20, ``clk`` at 1 ns against the design's target of 1.111 ns; 19 of 19; 2 exceptions, each with its
       reason
     - 21 of 21, ``reg_clk`` at 5 ns; 19 of 19; 18 exceptions, each with its reason, 384 endpoints excepted
   * - power, ir
     - 9.887 mW; static drop 0.245% on VDD (at most 1%)
     - 86.31 mW, each cluster counted with its own 9.887 mW; 1.671% on VSS (at most 2%)
   * - drc
     - 258 rules on 36 of the die's 70 windows, 0 violations
     - 258 rules on 116 of 580 windows, 0 violations
   * - lvs
     - 7 of 7, 345 ports labelled
     - 7 of 7, 174 ports labelled, the cluster traced to its pins
   * - goals
     - die 6,309.8 um2 (at most 6,400)
     - 4 MAC a cycle (at least 4), 3 cycles a sample (at most 3), die 55,434 um2 (at most 55,435)

The smallest margin of the top's slack check at SS is not a setup path but the cluster instances' minimum
period, 35.5 ps: the cluster's slow view carries 964.5 ps from its own worst path (+35.5 ps in the flow). The
top's worst setup path starts at an input port whose budget stays 500 ps while the period is 111 ps shorter.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (signoff-4)
     - 1.0 GHz (1ghz-signoff-1)
   * - ``clk`` period (ps)
     - 1111
     - 1000
   * - cluster setup at SS / hold at FF (ps)
     - 50.1 / 8.9
     - 51.0 / 6.7
   * - top setup at SS / hold at FF (ps)
     - 156.9 / 7.5
     - 67.4 / 13.6
   * - top clock latency, mean / skew / port skew (ps)
     - 346 / 29.1 / 11.2
     - 347 / 30.9 / 16.7
   * - flat setup at SS / hold at FF (ps)
     - 41.3 / 2.3
     - 35.5 / 5.8
   * - flat insertion / skew / derated spread at SS (ps)
     - 378.4 / 39.1 / 90.7
     - 373.2 / 35.9 / 88.1
   * - static drop, cluster / top
     - 0.22% / 1.51%
     - 0.245% / 1.67%
   * - power, cluster / top (mW)
     - 8.905 / 77.9555
     - 9.887 / 86.309

Power rose by 11.0% in the cluster and 10.7% in the top, close to the ratio of the clocks (1.111). The
cluster's own clock has a mean latency of 145.6 ps, skew 20.7 ps and port skew 6.5 ps (base-2 at 900 MHz:
153, 22.0 and 11.2). The flat figures are those of the own checks below.

Own checks
----------

``make GRADE=1ghz checks CHECK_STAGE=final FINAL_LAYOUT=backend``, run after the two sign-offs on the same
layouts:

::

    SCAN SHIFT PASS: 4 of 4 chains, 1004 edges at 10.0 ns
    RESET X PASS: 0 unknown control values over 227.5 ns
    VT SHARE PASS: SLVT at most 28% of cells, 2 of 2 files
    utilization 54.30% of a 5968.2 um2 core, die 69.552 x 90.720 um
    SCAN SHIFT PASS: 8 of 8 chains, 2684 edges at 10.0 ns
    RESET X PASS: 0 unknown control values over 538.5 ns
    VT SHARE PASS: SLVT at most 28% of cells, 2 of 2 files
    utilization 62.68% of a 54400.9 um2 core, die 288.360 x 192.240 um
    BANK LATENCY PASS: 0 failures
    FLAT TIMING PASS: SS func
    FLAT TIMING PASS: FF func

Every own check passed, and each bad case failed as expected: the broken scan netlist, the register without
reset, the netlist with 30% SLVT, the doubled and the halved cluster and the widened channel, the late port
registers, the late and the derated clock, and the mangled congestion entry.

.. list-table::
   :header-rows: 1

   * - check
     - 900 MHz (signoff-4)
     - 1.0 GHz
   * - scan shift
     - 4 and 8 chains
     - 4 and 8 chains, the same edges
   * - four-state reset, top
     - 585.5 ns
     - 538.5 ns at 1 ns (cluster 227.5 ns), RTL, synthesized and final netlists
   * - bank and link latency
     - 7 and 2 cycles
     - 7 cycles for all 32 pairs, 2 cycles on each link
   * - SLVT share, final cluster / top
     - 2.8% / 4.2%
     - 3.5% / 3.3% (514 of 14,484 and 1,127 of 34,279 cells)
   * - cluster utilization, final
     - 54.14%
     - 54.30% (window 53.5% to 54.5%)
   * - channels
     - 10.296 um
     - 10.296 um
   * - flat setup at SS / hold at FF (ps)
     - 41.3 / 2.3
     - 35.5 / 5.8

The worst flat setup path lies inside a cluster and the worst flat hold path runs from ``s_in_data[30]`` into
``u_stream_in.data_q[30]`` (:doc:`1ghz-top-route-1`). At FF the flat insertion is 248.2 ps, the skew 22.6 ps
and the derated spread 56.0 ps.

Spares and floorplan
--------------------

The spare and floorplan checks of each placed layout (``build/1ghz/<level>/layout/spares_check.log`` and
``floorplan_check.log``, on ``3_place.def``):

::

    utilization 52.00% of a 5968.2 um2 core, die 69.552 x 90.720 um
    scan flops: 3598, on chains: 3598
    floorplan check of dsp_cluster: pass
    utilization 62.26% of a 54400.9 um2 core, die 288.360 x 192.240 um
    channel between u_cluster1 and u_cluster0: 10.296 um
    scan flops: 5082, on chains: 5082
    corridor: 85 register pins, 0 nets in it
    floorplan check of jinghu_dsp: pass

Both spare checks end ``SPARES PASS``. The cluster has 15 groups with 225 spare cells, 1.71% of its cells, and
the top 36 groups with 540, 1.77% (within 1% to 2%), as many spare cells as the 900 MHz base (base-2). The
farthest register from a spare of its kind lies 23.3 um away in the cluster and 32.7 um in the top. The check
reports that distance and judges no limit on it.

Not checked
-----------

The runs were made in the working tree; no clean clone has built or signed off the grade. The bench's runs and
the gate-level runs applied ``clk`` at the 900 MHz product's period, not at the grade's 1 ns. The DRC deck ran
on a sample of windows (36 of 70 and 116 of 580), and 16,350 and 123,266 markers in rules that stock blocks
break too were not judged. The kit has no LVS deck: the GDS's metal was traced to the cells' pins and no device
was extracted. The top's sign-off times the clusters through their views, which the flat timing check covers.
Power and IR drop of the RAMs are estimates, and the activity leaves out glitches. One mutant survives at each
level (``rtl/cluster_mul.sv:21`` and ``rtl/reg_bridge.sv:89``), within the 85% that the limits ask.

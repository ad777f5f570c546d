col-cluster-route-1
===================

The column derivative's cluster (``dsp_cluster`` laid out again for the column tile, ``flow/dsp_cluster/col.tcl``)
from its synthesis to GDS, ``make VARIANT=col gds-dsp_cluster``, three times. The synthesis is the row
product's (the same RTL and constraints at 1,111 ps: 12,057 cells). Timing is the flow's, at SS for setup and at
SS and FF for hold; the sign-off of each layout is in :doc:`col-signoff-1`.

Outline
-------

53.568 x 118.800 um (6,363.9 um2, 36.1 um2 under the goal of 6,400 um2), derived from the routed content of the
row product's cluster at the floorplan check's 54%: 3,231 um2 of cells, taps, spares and macros in run base-2
need a core of 5,983 um2; the height is 55 x 2.16 um and the core 116.64 um tall, so the core is 51.30 um wide and
the die is rounded up on the 0.432 um track grid. Macros, hold room and pins are the row cluster's.

Runs
----

::

    run                    commit   change                               place   cts     global  final   hold FF
    col-cluster-route-1    123ac4e  first layout, spares 3 x 5           +52.4   +44.4   +46.5   +46.3   +7.2
    col-cluster-route-2    cee547e  spares 2 x 8                         +83.0   +43.2   +30.1   +35.1   +9.3
    col-cluster-route-3    c82000f  enable tree repaired with scan_en    +83.0   +43.2   +30.1   +34.9   +10.3
                                    free (repair_enable_tree)

Setup in ps at SS, hold at FF, worst of the clk path groups. Every run: detailed routing ended with 0
violations; global routing left one (run 1) or two (runs 2, 3) gcell edges over their adjusted capacity within
the reserve and none beyond it. The tightest placed area reads 104% of what detailed routing can fill over
0.1% of the die in run 1 and 109% over 1.7% in runs 2 and 3, where the spare groups stand in two columns in
the datapath.

* Run 1: the spare check failed: five of the fifteen groups (0, 3, 6, 9, 12) had 13 cells up to 0.72 um west
  of the spare area's edge at x = 16.0 um. A group is 6.8 um wide and ends at its grid point, so half a step
  across (6.1 um at three across) cannot hold it. Run 2 puts the groups two across and eight up (16 groups,
  1.83% of the placed cells).
* Run 2: the sign-off's electrical check failed on slew at SS in both modes: 37 pins over, worst
  ``u_hist_port.operand_q[12]/SE`` at 0.3392 ns against 0.32 ns. An inverter that repair had put into the scan
  enable's tree (``rebuffer103``, INVx2) drove 34 scan enables. The route stage repairs with ``scan_en`` held at
  0, so the timer gives that tree no slew. Run 3 sets ``repair_enable_tree`` for the column cluster, and the
  route stage runs repair_design with the enable free after hold repair: it found that one slew violation and
  added 2 buffers.

Run 3 is the derivative's cluster: sign-off PASS (col-signoff-3), utilization 53.78% of its core of
5,996.2 um2 (floorplan check, final layout; the window is 53.5% to 54.5%), 14,153 cells of which 2.8% SLVT,
setup +35.0 ps at SS from ``link_in[32]`` into ``link_q[26]``, hold +9.6 ps at FF from ``cfg_addr[5]`` into
``u_cfg.addr_q[5]``. Pictures: ``runs/dsp_cluster-col_place.png``, ``runs/dsp_cluster-col_route.png``,
``runs/dsp_cluster-col_spares.png``.

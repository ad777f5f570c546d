col-top-route-1
===============

The column derivative's tile (``flow/jinghu_dsp/col.tcl`` and ``flow/jinghu_dsp/col/``), 190.08 x 285.12 um,
from its synthesis against the derivative cluster's slow view to GDS, ``make VARIANT=col gds-jinghu_dsp``, four
times. Timing is the flow's, at SS for setup and at SS and FF for hold; the sign-offs are in
:doc:`col-signoff-1`.

Floorplan
---------

Clusters 2 x 2 around a vertical spine (west column 6.48 um, clusters at x = 6.48 and 136.296 um, rows at
y = 18.36 and 147.984 um, channel 10.824 um), two bank columns of four upright banks with a 10.85 um passage at
the channel's height, the instruction memory upright in the station column's north half, the input FIFO in the
north strip and the output FIFO in the south strip. Streams on M5 on the north and south edges at the same x;
clock and reset, register port and scan on M4 on the west edge. The first placement (run 1, commit 8a5ac63)
judged the floorplan: setup +54.4 ps at SS, the tightest area 104% of what detailed routing can fill over 0.0%
of the die, regions of 436 (west), 17,430 (spine), 639 (south) and 611 (north) cells, eight chains of 616 to
785 stages with the 167 flops of ``reg_clk`` in chain 3. Picture: ``runs/jinghu_dsp-col_place.png``.

Runs
----

::

    run               commit   cluster               place    cts     global  final   hold SS  hold FF
    col-top-route-1   8a5ac63  col-cluster-route-1   +54.4    +81.2   +68.7   +124.6  +50.3    +11.6
    col-top-route-2   cee547e  col-cluster-route-2   +155.6   +71.4   +87.1   +101.0  +52.6    +17.7
    col-top-route-3   (a)      col-cluster-route-3   stopped at the global route's judgement: setup -60.3 ps
    col-top-route-4   c82000f  col-cluster-route-3   +123.8   +47.4   +48.2   +50.2   +48.8    +14.8

(a) the working tree of c82000f with ``repair_enable_tree`` also set for the tile.

* Run 1 routed with 0 violations, and the sign-off failed lvs: 149 n-wells reached no tap, all at
  x = 82.188 um between y = 148 and 232 um. The hold strips in front of the west banks' pins
  (74.708 to 78.708 um) and of the instruction memory's pins (85.662 to 89.662 um) are partial blockages that
  the filler leaves empty, so the 6.9 um of row between them held wells that reached neither end cap, and
  tapcell's 25 um pattern put no tap into so short a piece. Run 2 adds a tap at the west end of every piece of
  row that has none (``flow/jinghu_dsp/col/taps.tcl``, 458 taps).
* Run 3 repaired the tile's enable tree as the cluster's run 3 does: repair_design with ``scan_en`` free
  rebuffered 301 nets, and the global route missed setup by 60.3 ps from
  ``u_shm.u_bank_stage.request[3]`` into ``u_bank7``. The route stage stopped before detailed routing, as it
  should, and the tile leaves that repair off (commit c82000f): its enable tree met the slew limits without it.
* Run 4 is the derivative's tile: 0 violations, no gcell edge over its adjusted capacity, the tree balanced the
  top's registers to 358.7 ps against the clusters' 362.5 ps in the tree stage's estimate. The worst setup path
  at SS runs from ``u_shm.u_central.bank_count[6]`` into ``u_shm.u_stall_ctrl.owed_q[3]``. Sign-off PASS
  (col-signoff-3). Pictures: ``runs/jinghu_dsp-col_route.png``, ``runs/jinghu_dsp-col_spares.png``.

The setup at the end fell from run to run (124.6, 101.0, 50.2 ps) while the tile's own floorplan stayed, as the
cluster's views changed under it; the sign-off reads run 4 at +76.3 ps.

Clock balance, estimate against the routed tile
-----------------------------------------------

The tree stage balances the top's registers, on their tap at the hub, to the clusters' registers by its own
estimate: 358.7 ps against 362.5 ps in run 4, the top 3.8 ps early. Flat timing of the routed run 4 at SS
(the flat timing check's session with each group's mean arrival printed, a copy of ``scripts/flat_timing.tcl``
run outside the repository):

::

    group        sinks   mean    min    max
    top           4919   324.0  316.9  336.0
    u_cluster0    3598   323.0  311.5  334.9
    u_cluster1    3598   325.6  314.1  337.6
    u_cluster2    3598   323.9  312.4  335.8
    u_cluster3    3598   321.8  310.3  333.7

    insertion 365.0 ps, skew 27.3 ps, 80.0 ps with the derate

The top's registers come 0.4 ps after the clusters' mean (323.6 ps). The estimate reads the top's tree 34.7 ps
and the clusters' 38.9 ps slower than the routed tile, so it misreads the difference between them by 4.2 ps.
The row tile's grade needed a measured lead of 26 ps for its west tap; the column tile has one tap for its
own registers and needs none.

Channel traffic
---------------

``scripts/channel_traffic.tcl`` on each run's global-route guides:

::

    run    channel  nets across  west mouth                 east mouth
    1      west     114          12 of 29, 41.4%            5 of 8, 62.5%  (the passage between the west banks)
    1      east      10           4 of 8, 50.0%             0 of 10, 0.0%
    2      west     114          12 of 29, 41.4%            4 of 8, 50.0%
    2      east      10           5 of 8, 62.5%             0 of 10, 0.0%
    4      west     114          12 of 28, 42.9%            4 of 8, 50.0%
    4      east      10           5 of 8, 62.5%             0 of 10, 0.0%

The sample streams no longer cross a channel: the input FIFO's output runs south from the north strip and the
output FIFO's input north from the south strip, both inside the spine. At the east mouth of the west channel, the
passage between the second and third west banks, the worst gcell edge uses half of its capacity.

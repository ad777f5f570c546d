top-route-1
===========

Clock tree and global route of ``jinghu_dsp`` with ``make route-jinghu_dsp`` on 6 threads, after the top
was synthesized and placed again on the views of the routed cluster (cluster-route-2). The netlist has
20,571 cells and 5,096 registers, and placement ends at 64% utilization. The run stopped at global route
on overflow, so the top has no detailed routes, GDS or sign-off yet.

Clock tree
----------

The trunk runs from the south-west corner pin up the west column to the channel, along the channel to the
spine centre, and then as an H-tree along the station column to one leaf buffer for each cluster clock
pin, all SLVT sixteen-drive buffers placed by the script. The top's own registers hang on a tap at the
centre, and the tree builder grows their tree from it. One delay buffer at the tap brought the top's
registers to the clusters' registers, whose clock is the cluster pin's plus the middle of the cluster
model's clock tree paths (about 137 ps at SS).

.. list-table:: At SS
   :header-rows: 1

   * - figure
     - tree stage (placement wires)
     - global route
   * - clock at the cluster pins, early edge (ps)
     - 246 to 264
     - 307 (first pin)
   * - mean clock arrival, top registers (ps)
     - 387.7, against 391.9 for the clusters' registers
     - not balanced again
   * - latest top register clock edge (ps)
     - 449
     - 521
   * - setup WNS of ``clk`` / ``reg_clk`` (ps)
     - 102.5 / 2,323.6
     - 42.5 / 2,320.9
   * - hold WNS of ``clk`` / ``reg_clk``, worst corner (ps)
     - 10.0 / 10.1
     - 10.1 / 7.7

On the global route the trunk reached the first cluster pin 307 ps after the corner pin, over the 300 ps
that the plan gives it. A second run (top-route-2) spaced the trunk's buffers about 60 um apart instead
of 30, which takes three buffers out of every path to a cluster pin:

.. list-table:: At SS, same placement
   :header-rows: 1

   * - figure
     - 30 um trunk
     - 60 um trunk
   * - cluster pins, early edge, tree stage / global route (ps)
     - 246 / 307
     - 215 / 296
   * - mean clock arrival of the top registers, tree stage (ps)
     - 387.7
     - 353.5
   * - setup WNS of ``clk`` at global route (ps)
     - 42.5
     - 110.9
   * - hold WNS of ``clk``, worst corner, at global route (ps)
     - 10.1
     - 9.7
   * - overflow (tracks)
     - 2,546
     - 2,403

With the model's late tree path (153 ps) the latest cluster register is about 450 ps from the corner pin,
under the 595 ps cap; the latest top register at global route is 507 ps. Skew across both levels is not
measured until the top is routed and timed flat.

Overflow
--------

In try 4, every overflowing gcell edge lay in the west channel, on the horizontal layers. With the 60 um
trunk (top-route-2), 1,366 of the 1,519 edges over are there and the rest mostly at the north edge of the
west column and the mouths of the spine.

.. list-table::
   :header-rows: 1

   * - try
     - placement
     - routing capacity
     - overflow (tracks)
   * - 1
     - first placement on the routed cluster's views
     - stock quarter, M5 to M7 at 10%
     - 168
   * - 2
     - the same
     - channels given full capacity by region
     - 7,392
   * - 3
     - the same
     - M2 to M4 at 15%, M5 to M7 at 5%
     - 332
   * - 4
     - placed again after the SRAM gates changed
     - stock quarter, M5 to M7 at 10%
     - 2,546 (M2 1,297, M4 1,087, M6 162)
   * - 5
     - as 4, with the channels' free sites taken by locked fillers
     - as 4
     - 152,932, the router stopped (GRT-0232)

The placement's own congestion check already reads 7,250 tracks over in that channel. The channel held 409
cells after placement, 608 after the tree stage and 1,352 after repair on the global route, nearly all
buffers, although the plan keeps both channels for wires. Many of these nets run between the top of the
west column and the spine: a net from a ``BUFx2`` at (31, 190) um to a ``BUFx16f`` at (127, 189) um
cannot cross the north-west cluster, where the top has only M7, so it goes down to the channel and back
up, about 190 um, and repair buffers it there. Only 129 nets join the west column to the spine and the
east strip.

Tries 2 and 5 made things worse and were taken back: the router's region adjustment cut the channels
instead of freeing them, and the fillers filled the whole die before those outside the channels were
removed.

Next
----

The fix belongs to the floorplan and placement: the west column's logic that talks to the spine should be
placed near the channel (or fenced there), and the channels kept free of cells in a way that the repairs
honour, such as rows cut at the channel with end caps at the new ends. A channel of 12 um, the limit,
adds about a sixth to its tracks.

The path from ``rst_n`` to ``s_out_valid`` misses its ``set_max_delay`` of 1111 ps by 157 ps on the
global route (by 100 ps at the tree stage): the input delay is counted from the mean clock arrival (434 ps
in an earlier trial tree) and the output keeps its 500 ps, which leaves under 200 ps to cross the die. That is a matter for the
constraints or the RTL.

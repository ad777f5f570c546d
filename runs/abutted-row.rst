abutted-row
===========

Release 1.0 signed off, but its tiles could not abut in a row: ``clk``, ``rst_n`` and the register port stood
on the west edge under the west neighbour's east strip, and the abstract blocked every layer. Its west channel
carried 447 nets, and the worst global-route edge at the channel's east mouth used its whole capacity after
the reserve, so two earlier tries at moving the clock pins (top-route-10) and at supply pins on the M9 straps
(top-route-12) tipped it. We laid the top out again from its data flow (*Top* in ``doc/floorplan.rst``) on the
frozen RTL and the unchanged cluster, and rebuilt the top from its floorplan with ``make gds-jinghu_dsp``. The
changed plan was reviewed first (rows Q1 to Q5 of ``doc/design_review.rst``).

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - top-floorplan-13a
     - west column 12.96 um, spine 122.04 um, east strip 15.12 um, ``u_imem`` in the station column,
       corridor blocked on M1 to M6, ``clk`` and ``rst_n`` on the south edge on M5
     - grid check failed (PSM-0069): the corridor's M1 blockage cut the rail of the row above it, and that
       row's end cap lost VSS
   * - top-place-13b
     - corridor blocked on M4 and M5 only
     - placement setup -15.2 ps on the register crossing (``u_reg_port.xfer_wdata_q[12]`` to
       ``u_reg_bridge.wdata_q[12]``, 1,096 ps against its 1,111 ps bound, over 200 um from the register pins
       to the spine), global route 3 tracks over on one M6 edge, against 2,690 at the 1.0 placement
   * - top-place-13
     - review findings in: south-edge pins on M3 (P9), ``u_imem`` 2.15 um east so that its lanes are equal
       (Q4), corridor blocked on M3 to M6 (Q3)
     - placement setup +67.7 ps, hold -8.1 ps before the tree, global route 8 tracks over, the fullest
       gcell 111% at the instruction memory's read data (126.5, 108.3)

The crossing's miss at placement moved with the placement, not with a change of its own: after the tree and
repair the register crossing had over 150 ps to spare in every later try.

Route
-----

.. list-table::
   :header-rows: 1

   * - try
     - change
     - global route after repair
     - flow timing after detailed route
     - flat timing at SS
   * - top-route-13
     - as top-place-13
     - no edge over the adjusted capacity (1.0: 8 within the reserve)
     - setup +117.1 ps at SS, hold +11.1 ps at FF, no router violation
     - insertion 438.1 ps, skew 56.3 ps, derated spread 118.4 ps
   * - top-route-14
     - the H-tree's nets kept from repair
     - no edge over the adjusted capacity
     - setup +116.9 ps at SS, hold +9.8 ps at FF, no router violation
     - insertion 366.9 ps, skew 23.0 ps, derated spread 77.2 ps

In top-route-13 repair on the global routes put a slew buffer (``load_slew20024``) into the north-west
branch of the H-tree alone, 13 um before the leaf buffer of ``u_cluster1``, and that cluster's clock pin was
32 ps later than the other three (233.6 against 201.4 ps early arrival at SS). Both skew readings rose, and the
derated spread passed the 100 ps target. The hand-placed buffers were already kept from repair, and now their
nets are too, and the four cluster pins are reached within 1.2 ps of each other.

The whole sign-off of top-route-13 passed every check of the layout (placement, grid, equivalence,
electrical, slack, routing, LVS, IR, DRC) and failed two: ``levels``, because this build's cluster GDS had been
written again after the cluster's own run, and ``record``, because wire length and power differ from the 1.0
record (the latter without the clusters' power, which ``levels`` brings in). Both pass in the release run.

Channel traffic
---------------

``scripts/channel_traffic.tcl`` on the routed databases, before and after:

.. list-table::
   :header-rows: 1

   * - channel and mouth
     - 1.0 (top-route-11, the layout of signoff-2)
     - 1.1 (top-route-14)
   * - west channel, nets crossing
     - 447
     - 146
   * - west channel, west mouth
     - 29 of 30, 96.7% at (38.76, 96.33)
     - 14 of 28, 50.0% at (12.54, 94.05)
   * - west channel, east mouth
     - 29 of 29, 100.0% at (103.74, 99.75)
     - 5 of 8, 62.5% at (86.64, 105.45), over the north-west bank where only M6 is free
   * - east channel, nets crossing
     - 70
     - 79
   * - east channel, west mouth
     - 4 of 8, 50.0%
     - 4 of 8, 50.0%
   * - east channel, east mouth
     - 9 of 29, 31.0%
     - 11 of 28, 39.3%

The figures for top-route-13 were the same as for top-route-14 to the net, since the two differ only in the
clock tree's branch nets.

Abstract and abutment
---------------------

``make check-abutment`` was written against the 1.0 hand-off set first, where it fails as it should: the
abstract's whole-layer obstructions on M4 and M5 reach into the corridor, and global routing overflows on all
85 register nets and on ``clk`` and ``rst_n`` of both tiles (GRT-0116). The tries on the 1.1 layout:

.. list-table::
   :header-rows: 1

   * - abstract
     - row route
     - bad case (``reg_addr[5]`` moved to y = 60 um)
   * - shapes grown by ten spacings
     - 4 violations on M3 at ``u_east/reg_addr[6]``: the grown shapes of the tile's M4 wires merged into one
       obstruction over the whole register pin band from x = 0, and the router reached the pin from M3
     - not run
   * - shapes grown by one spacing
     - no violation, hop timed
     - passed: the router reached the moved pin between the tile's wires in the west neighbour's east strip
   * - shapes grown by one spacing, then M1 to M7 closed over the outline but for the corridor on M3 to M6
     - no violation, hop timed
     - fails on ``east_reg_addr[5]`` alone, as expected

The last is the tile's abstract now (``flow/tile_views.tcl``). With it the row routes 123 nets with 1,699.6 um
of wire, and 34 stream nets join pin to pin at the seam. The stream hop has 400.9 ps of setup at SS
(``u_east/s_in_ready`` to ``u_west/s_out_ready``) and 76.3 ps of hold at FF (``s_out_data[9]``), on the views
of top-route-14 and again on those of the release (handoff-2).

During the check's development, a tile widened to a whole number of M5 pitches was needed before the router
reached the east tile's ``clk`` and ``rst_n`` on M5, which is why the south-edge pins are on M3 (P9).

Not run
-------

The DRC deck was not run on the row of two tiles; the router's own DRC check was. The row's power, its
west boundary (the first tile's register port) and the scan pins were not routed in the check.

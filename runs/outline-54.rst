outline-54
==========

The routed cluster of signoff-1 measured 51.3% utilization against the partition target of 54%, and the
locked limits now hold the cluster's die to at most 6,400 um2. We derived a narrower cluster from the routed
area (69.120 x 90.720 um, ``doc/floorplan.rst``) and rebuilt both levels on the frozen RTL with
``make gds-jinghu_dsp``, cluster first, each try from the stage that changed. This record covers the tries
up to the layouts that the sign-off then passed (signoff-2).

Cluster
-------

Every try ran the cluster from its floorplan to the global route after repair, where the route stage judges
overflow and slack before it starts the detailed route.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - placement WNS (ps)
     - fullest gcell at placement
     - global route after repair
     - result
   * - cluster-route-3
     - die 69.120 um wide, density 0.62
     - +62.2
     - 110%, at the operand muxes (46.7, 22.8)
     - 4 edges one track over, setup +32.7 ps
     - not routed
   * - cluster-route-4
     - routability-driven placement
     - +69.1
     - 105%
     - 1 edge one track over, setup +26.1 ps
     - not routed
   * - cluster-route-4, try b
     - density 0.55, placement alone
     - +59.4
     - 105%
     - not run
     - placement only, to compare with try 4
   * - cluster-route-4, try c
     - routability-driven, density 0.56
     - +61.7
     - 102%
     - 1 edge one track over at the first route, setup +33.3 ps; the stage then read that route's report
     - not routed
   * - cluster-route-5
     - density 0.58
     - +76.6
     - 103%
     - no overflow, setup +27.9 ps
     - routed clean; sign-off setup +20.4 ps
   * - cluster-route-6
     - SRAM views marked as macros in the flow
     - +76.6
     - 103%
     - 1 edge one track over, setup +33.9 ps
     - not routed
   * - cluster-route-7
     - density 0.55
     - +53.8
     - 101%
     - no overflow, setup +32.4 ps
     - routed clean, flow setup +48.3 ps (ALU loop)
   * - cluster-route-8
     - density 0.52
     - +24.8
     - 97%
     - no overflow, setup +34.2 ps
     - routed clean, flow setup +59.0 ps; sign-off PASS, setup +63.5 ps

The congestion of tries 3 and 4 sat over the ALU loops' 6:1 operand muxes (OA332 and OA222 cells fed by
rebuffered select lines across all 32 bits), which timing-driven placement packs tightly. Routability-driven
placement and a lower density spread them, and the fullest gcell fell from 110% to 97%.

Try 5 routed, but the sign-off read +20.4 ps of setup against +68.7 ps at signoff-1::

    Startpoint: shm_rd_valid (input port clocked by clk)
    Endpoint: shm_q[31]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                                            0.0204   slack (MET)

Every input port path into ``link_q`` and ``shm_q`` carried three hold buffers (about 110 ps at SS), while
its hold slack at FF was +28 ps, so two of them were not needed. Under the router the SDC's mean clock
arrival counted the SRAM clock pins among the tree's registers, because the kit's SRAM Liberty does not mark
the cell as a macro, and it took ``u_coef``'s clock pin as the reference of every port budget. That pin is
5 ps after the mean at SS and 13 ps before it at FF (87.4 against 100.6 ps), so the flow saw every input's
hold 13 ps tighter than the sign-off does and padded it. The flow now reads copies of the SRAM views marked
as macros (``flow/layout.mk``). In try 8 the worst port path, ``shm_rd_valid`` to ``shm_q[17]``, has two
two-drive hold buffers (53 ps at SS) in place of three (110 ps), and +63.5 ps of setup at sign-off. The loss against signoff-1 is 5.2 ps.

Top
---

.. list-table::
   :header-rows: 1

   * - try
     - change
     - global route after repair
     - result
   * - top-route-5
     - freed width to the west column (38.016 um) and the east strip (21.456 um)
     - 24 edges over, at both mouths of the west channel and beside the west bank column; setup +58.3 ps
     - not routed
   * - top-route-5, try b
     - as 5, the free window at the spine's mouth widened from 18 to 30 um
     - 3 edges over after repair, at both mouths of the west channel; setup +31.6 ps
     - not routed
   * - top-route-6
     - freed width to the spine (97.560 um)
     - no overflow after repair, setup +118.1 ps; the stage stopped on the first route's report
     - not routed (stale report)
   * - top-route-7
     - as 6, on cluster-route-8's views
     - 8 edges one or two tracks over at (119.7, 92 to 97), setup +89.3 ps
     - not routed
   * - top-route-8
     - rows cut through the passage between the west bank stacks
     - 328 edges over in the station column, setup -368.0 ps
     - dropped
   * - top-route-9
     - as 7, overflow judged against the layer reserve
     - 8 edges within the reserve, none beyond
     - routed with no router violation; flow setup +102.0 ps, hold +10.9 ps at FF; sign-off FAIL on one
       port without a buffer (``reg_rst_n``)
   * - top-route-10
     - as 9, ``clk`` and ``rst_n`` brought in from the south edge at the corner, input ports buffered again
       after repair
     - 18 edges within the reserve, 1 beyond it at the east mouth of the west channel (103.17, 90.63)
     - not routed; the pins stay on the west edge
   * - top-route-10, try b
     - as 10, with the gap between the clusters and the bank columns widened from 4 to 6 um
     - 7 edges within the reserve and 1 beyond it, setup +65.0 ps
     - not routed
   * - top-route-11
     - as 9, input ports buffered again after repair
     - 8 edges within the reserve, none beyond; ``reg_rst_n`` buffered again
     - routed with no router violation; the layout of signoff-2
   * - top-route-12
     - as 11, the M9 straps made supply pins, so that the tile's abstract shows them
     - placement unchanged; after repair 5 edges within the reserve and 1 beyond it, a partial gcell at the
       north-west corner of the channel's east mouth (103.17, 100.89) with 4 tracks and 5 wires
     - not routed; dropped after the release run, and the abstract keeps its supply pins at the strap ends

Every wire between the west column and the spine crosses the 10.3 um channel: 443 nets in top-route-7, the
sequencer's fetch word, the register bridge's buses both ways, and the read data of the decompressor, shared
memory and configuration router. Repair buffers these long nets where the channel ends, so 170 slew buffers
and 130 repair buffers stood in the passage between the west bank stacks, and the edges just past it
overflowed by one or two tracks, each with free tracks under the adjustment. With the passage closed to
cells (try 8), the logic that had stood there moved to the station column and the register read paths
missed by 368 ps, so that change was dropped.

The whole sign-off of top-route-9 passed every check but one: repair on the global routes had left
``reg_rst_n`` driving an AND gate beside its buffer, and the electrical check wants a buffer between every
switching port and its logic. The route stage now buffers again, after repair, every input port that drives
anything but buffers. The scan enable, held in every mode, is left out.

Two faults of the route stage were fixed on the way. The router keeps the first route's congestion report
when the incremental route after repair leaves no overflow (its warning GRT-1279 says so), and the stage had
judged that stale file. And the stage stopped on any edge over its adjusted capacity, although the router
reports such edges as having free tracks. An edge now stops the stage only when its demand exceeds the
capacity that the smallest layer adjustment holds back (10% at the top, 25% in the cluster), and the
detailed route must still end with no violation.

The east mouth of the west channel stays within one track of the reserve: each change that perturbed the
top's clock tree or repair (tries 10 and 12) put one edge there past it, while the placement itself was
unchanged. More room at the mouth would need a taller channel, which the bank stacks and the 1.5:1 outline with
its area goal do not leave.

Giving the freed width to the spine also moved the bank columns 3.456 um outward and shortened the tree: flat
timing reads 448.4 ps of insertion and 24.5 ps of skew at SS, against 501.0 and 46.1 ps at signoff-1.

Not run
-------

The tries were judged at global route and on the flow's own timing. Only cluster-route-5 and cluster-route-8
went through the sign-off before signoff-2. The DRC deck was not run on any try.

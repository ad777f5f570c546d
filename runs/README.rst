Runs
====

One row per run that reached a stage worth recording. Times are at the SS corner with 5% OCV and the mode's
uncertainty unless a row says otherwise. Each run that decided something has its own record in this folder.
The RTL was frozen at commit 6699c7e (:doc:`rtl-freeze`) and changed once since, for the reset and ``STATUS`` mends of release 1.7 (commits ef6827b and d2cd044). Commands are given as they were run: the make
variable that chose the speed grade, ``GRADE``, was renamed ``VARIANT`` in release 1.4, so a record's
``make GRADE=1ghz ...`` is ``make VARIANT=1ghz ...`` now.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - both
     - synthesis
     - +13.4 (cluster), +2.2 (top), no wires
     - 0
     - not timed
     - n/a
     - n/a
     - 2,707 (cluster cells), 19,800 (top)
     - :doc:`synth-1`
   * - cluster-place-1
     - ``dsp_cluster``
     - placement and global route
     - 69.6
     - 0
     - -8.8 (ideal clock, before hold repair)
     - 0
     - not routed
     - 3,068 (cells and macros)
     - :doc:`cluster-place-1`
   * - top-place-1
     - ``jinghu_dsp``
     - placement
     - -567.8
     - -567.8
     - not read
     - not run
     - not routed
     - 33,005 (with the clusters)
     - :doc:`top-place-1`
   * - top-place-2
     - ``jinghu_dsp``
     - placement and global route
     - -98.7
     - -98.7
     - not read
     - 0
     - not routed
     - 33,001
     - :doc:`top-place-1`
   * - top-place-3
     - ``jinghu_dsp``
     - placement and global route
     - 80.4
     - 0
     - not read
     - 0
     - not routed
     - 33,077
     - :doc:`top-place-1`
   * - top-place-4
     - ``jinghu_dsp``
     - placement and global route
     - 254.7
     - 0
     - -10.0 (ideal clock, before hold repair)
     - 0
     - not routed
     - 33,066
     - :doc:`top-place-1`
   * - cluster-place-2
     - ``dsp_cluster``
     - placement and global route
     - 87.6
     - 0
     - -9.0 (ideal clock, before hold repair)
     - 0
     - not routed
     - 3,074 (cells and macros)
     - :doc:`top-place-5`
   * - top-place-5
     - ``jinghu_dsp``
     - placement and global route
     - 239.1
     - 0
     - -4.7 (ideal clock, before hold repair)
     - 0
     - not routed
     - 33,084
     - :doc:`top-place-5`
   * - cluster-route-1
     - ``dsp_cluster``
     - GDS, whole sign-off
     - 26.8 (32.9 in sign-off)
     - 0
     - 7.1 FF (8.4 in sign-off)
     - 0
     - 0
     - 3,192 (cells and macros)
     - :doc:`cluster-route-1`
   * - cluster-route-2
     - ``dsp_cluster``
     - GDS, whole sign-off
     - 49.7 (68.7 in sign-off)
     - 0
     - 8.6 FF (7.9 in sign-off)
     - 0
     - 0
     - 3,200
     - :doc:`cluster-route-1`
   * - top-route-1
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 42.5 (``clk``, global route)
     - -156.8 (``rst_n`` bound)
     - 7.7 (``reg_clk``)
     - 2,546
     - not routed
     - 34,776
     - :doc:`top-route-1`
   * - top-route-2
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 110.9 (``clk``, global route)
     - -129.1 (``rst_n`` bound)
     - 7.1 (``reg_clk``)
     - 2,403
     - not routed
     - 35,317
     - :doc:`top-route-1`
   * - top-route-3, try 2
     - ``jinghu_dsp``
     - placement (regions by nearest registers)
     - -274.1 (``scan_in[0]``)
     - -1,408.3
     - -4.7 (ideal clock, before hold repair)
     - 19,794 (placement check)
     - not routed
     - 35,077
     - :doc:`top-route-3`
   * - top-route-3, try 3
     - ``jinghu_dsp``
     - placement (regions by fan-in and fan-out)
     - -285.6 (``scan_in[0]``)
     - -362.7
     - -5.4 (ideal clock, before hold repair)
     - 176 (placement check)
     - not routed
     - 35,164
     - :doc:`top-route-3`
   * - top-route-3, try 4
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 26.9 (``clk``, global route)
     - 0
     - 7.7
     - 14
     - not routed
     - 34,936
     - :doc:`top-route-3`
   * - top-route-3, try 6
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 43.7 (``clk``, global route)
     - 0
     - 12.6
     - 1
     - not routed
     - 34,829
     - :doc:`top-route-3`
   * - top-route-3
     - ``jinghu_dsp``
     - GDS with the cluster's GDS, whole sign-off
     - 61.1 (35.8 in sign-off)
     - 0
     - 12.0 FF (8.5 in sign-off)
     - 0
     - 0
     - 35,397
     - :doc:`top-route-3`
   * - top-route-4
     - ``jinghu_dsp``
     - GDS with the cluster's GDS, whole sign-off (OPEN on levels only)
     - 53.1 (63.1 in sign-off)
     - 0
     - 11.8 FF (8.1 in sign-off)
     - 0
     - 0
     - 35,566
     - :doc:`top-route-3`
   * - signoff-1
     - both
     - whole sign-off, PASS at both levels
     - 68.7 (cluster), 63.1 (top)
     - 0
     - 7.9 (cluster), 8.1 (top), at FF
     - 0
     - 0
     - 6,584 (cluster die), 55,434 (top die)
     - :doc:`signoff-1`
   * - cluster-route-3
     - ``dsp_cluster``
     - clock tree, global route (overflow)
     - 32.7 (global route)
     - 0
     - 9.6 (global route)
     - 4
     - not routed
     - 3,186 (after the tree)
     - :doc:`outline-54`
   * - cluster-route-4
     - ``dsp_cluster``
     - clock tree, global route (overflow)
     - 26.1 (global route)
     - 0
     - 9.3 (global route)
     - 1
     - not routed
     - 3,177 (after the tree)
     - :doc:`outline-54`
   * - cluster-route-4, try b
     - ``dsp_cluster``
     - placement
     - 59.4
     - 0
     - -8.4 (ideal clock, before hold repair)
     - not run
     - not routed
     - 3,081
     - :doc:`outline-54`
   * - cluster-route-4, try c
     - ``dsp_cluster``
     - clock tree, global route (stopped on the first route's report)
     - 33.3 (global route)
     - 0
     - 9.4 (global route)
     - 1 at the first route
     - not routed
     - 3,207
     - :doc:`outline-54`
   * - cluster-route-5
     - ``dsp_cluster``
     - GDS, whole sign-off (FAIL on record only)
     - 29.5 (20.4 in sign-off)
     - 0
     - 8.0 FF (9.8 in sign-off)
     - 0
     - 0
     - 3,215
     - :doc:`outline-54`
   * - cluster-route-6
     - ``dsp_cluster``
     - clock tree, global route (overflow)
     - 33.9 (global route)
     - 0
     - 9.6 (global route)
     - 1
     - not routed
     - 3,198
     - :doc:`outline-54`
   * - cluster-route-7
     - ``dsp_cluster``
     - routed
     - 48.3
     - 0
     - 10.3 FF
     - 0
     - 0
     - 3,197
     - :doc:`outline-54`
   * - cluster-route-8
     - ``dsp_cluster``
     - GDS, whole sign-off
     - 59.0 (63.5 in sign-off)
     - 0
     - 7.5 FF (4.9 in sign-off)
     - 0
     - 0
     - 3,221
     - :doc:`outline-54`
   * - top-route-5
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 58.3 (``clk``, global route)
     - 0
     - 11.4
     - 24
     - not routed
     - 33,968
     - :doc:`outline-54`
   * - top-route-5, try b
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 31.6 (``clk``, global route)
     - 0
     - 11.6
     - 3
     - not routed
     - 34,388
     - :doc:`outline-54`
   * - top-route-6
     - ``jinghu_dsp``
     - clock tree, global route (stopped on a stale report)
     - 118.1 (``clk``, global route)
     - 0
     - 9.8
     - 0
     - not routed
     - 34,223
     - :doc:`outline-54`
   * - top-route-7
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 89.3 (``clk``, global route)
     - 0
     - 11.9
     - 8
     - not routed
     - 33,692 (after the tree)
     - :doc:`outline-54`
   * - top-route-8
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - -368.0 (``clk``, global route)
     - not read
     - 7.7
     - 328
     - not routed
     - 33,899 (after the tree)
     - :doc:`outline-54`
   * - top-route-9
     - ``jinghu_dsp``
     - GDS, whole sign-off (FAIL on one port buffer)
     - 102.0 (109.0 in sign-off)
     - 0
     - 10.9 FF (9.0 in sign-off)
     - 8 within the reserve
     - 0
     - 34,195
     - :doc:`outline-54`
   * - top-route-10
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 71.7 (``clk``, global route)
     - 0
     - 11.6
     - 1 beyond the reserve
     - not routed
     - 33,857 (after the tree)
     - :doc:`outline-54`
   * - top-route-10, try b
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 65.0 (``clk``, global route)
     - 0
     - 11.5
     - 1 beyond the reserve
     - not routed
     - 34,279
     - :doc:`outline-54`
   * - top-route-11
     - ``jinghu_dsp``
     - GDS with the cluster's GDS, whole sign-off (FAIL on levels only, after the cluster's GDS was rewritten)
     - 102.0 (109.0 in sign-off)
     - 0
     - 10.9 FF (8.9 in sign-off)
     - 8 within the reserve
     - 0
     - 34,195
     - :doc:`outline-54`
   * - top-route-12
     - ``jinghu_dsp``
     - clock tree, global route (overflow)
     - 91.5 (``clk``, global route)
     - 0
     - 11.8
     - 1 beyond the reserve
     - not routed
     - 33,938 (placement)
     - :doc:`outline-54`
   * - signoff-2
     - both
     - release run from a clean clone, whole sign-off, PASS at both levels
     - 63.5 (cluster), 109.0 (top)
     - 0
     - 4.9 (cluster), 8.9 (top), at FF
     - 0
     - 0
     - 6,271 (cluster die), 55,434 (top die)
     - :doc:`signoff-2`
   * - handoff-1
     - both
     - hand-off set from signoff-2's layouts, read-back and SDC comparison pass
     - 61.2 (cluster), 101.9 (top), router's timer
     - 0
     - 5.8 (cluster), 8.8 (top), at FF
     - n/a
     - n/a
     - n/a
     - :doc:`handoff-1`
   * - top-floorplan-13a
     - ``jinghu_dsp``
     - power grid (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`abutted-row`
   * - top-place-13b
     - ``jinghu_dsp``
     - placement and global route
     - -15.2
     - -15.2
     - not read
     - 3 tracks
     - not routed
     - 34,000 (placement)
     - :doc:`abutted-row`
   * - top-place-13
     - ``jinghu_dsp``
     - placement and global route
     - 67.7
     - 0
     - -8.1 (ideal clock, before hold repair)
     - 8 tracks
     - not routed
     - 33,953 (placement)
     - :doc:`abutted-row`
   * - top-route-13
     - ``jinghu_dsp``
     - whole sign-off, FAIL on levels and record only
     - 117.1 (flow), 123.7 (sign-off)
     - 0
     - 11.1 (flow, FF), 4.4 (sign-off)
     - 0
     - 0
     - 34,222 (cells and macros)
     - :doc:`abutted-row`
   * - top-route-14
     - ``jinghu_dsp``
     - routed, flat timing and hand-off checks
     - 116.9 (flow)
     - 0
     - 9.8 (flow, FF)
     - 0
     - 0
     - 34,224
     - :doc:`abutted-row`
   * - signoff-3
     - both
     - release run of 1.1 from a clean clone, whole sign-off, PASS at both levels
     - 63.5 (cluster), 123.7 (top)
     - 0
     - 4.9 (cluster), 6.6 (top), at FF
     - 0
     - 0
     - 6,271 (cluster die), 55,434 (top die)
     - :doc:`signoff-3`
   * - handoff-2
     - both
     - hand-off set from signoff-3's layouts, read-back, SDC comparison and abutment pass
     - 61.2 (cluster), 116.9 (top), router's timer; hop between two tiles 400.9
     - 0
     - 5.8 (cluster), 5.8 (top), at FF; hop 76.3
     - 0 (row of two tiles)
     - 0 (router's check on the row)
     - n/a
     - :doc:`handoff-2`
   * - spare-trial-1
     - ``dsp_cluster``
     - one spare group in the routed 1.1 cluster, sign-off's logic, crossing and clock checks
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 15 cells added
     - :doc:`base-1`
   * - base-1
     - both
     - base of 1.2 with spare groups, whole sign-off PASS at both levels, cluster utilization 54.56% over
       the floorplan check's window
     - 67.1 (cluster), 88.8 (top)
     - 0
     - 6.9 (cluster), 8.4 (top), at FF
     - 0
     - 0
     - 6,271 (cluster die), 55,434 (top die)
     - :doc:`base-1`
   * - base-2
     - both
     - cluster at 69.552 um, sign-off PASS; top misses hold at FF on one scan input
     - 50.1 (cluster)
     - 0
     - 8.9 (cluster); -0.5 (top)
     - 0
     - 0
     - 6,310 (cluster die), 55,434 (top die)
     - :doc:`base-2`
   * - base-3
     - ``jinghu_dsp``
     - top's hold margin 12 ps at global route, sign-off stopped after the same miss
     - not read
     - not read
     - -0.8 at FF
     - 0
     - not run
     - 55,434 (top die)
     - :doc:`base-2`
   * - base-4
     - ``jinghu_dsp``
     - top's hold margin 20 ps, whole sign-off PASS; the base of the ECO
     - 156.9
     - 0
     - 7.5 at FF
     - 0
     - 0
     - 55,434 (top die)
     - :doc:`base-2`
   * - eco-1
     - ``jinghu_dsp``
     - metal-only ECO on base-4: six connections, 7 nets rerouted and one more by the router; sign-off's
       frozen, equiv and rtl pass
     - 4307.1 on the touched nets (``reg_clk``)
     - 0
     - 32.8 on the touched nets, at FF
     - 0
     - 0 (router)
     - 0 cells added
     - :doc:`eco-1`
   * - signoff-4
     - both
     - release run of 1.2 from a clean clone, the ECO'd levels, whole sign-off PASS with frozen
     - 50.1 (cluster), 156.9 (top)
     - 0
     - 8.9 (cluster), 7.5 (top), at FF
     - 0
     - 0
     - 6,310 (cluster die), 55,434 (top die)
     - :doc:`signoff-4`
   * - handoff-3
     - both
     - hand-off set of 1.2 from the ECO'd layouts (cluster of base-2, top of eco-1), read-back, SDC comparison,
       flat timing, abutment and seam pass
     - 41.3 (cluster), 136.8 (top), router's timer; hop between two tiles 308.1
     - 0
     - 9.8 (cluster), 9.1 (top), at FF; hop 86.6
     - 0 (row of two tiles)
     - 0 (router's check on the row)
     - n/a
     - :doc:`handoff-3`
   * - 1ghz-cluster-place-1
     - ``dsp_cluster``
     - placement and global route at 1000 ps, the ALU loop on SLVT before timing-driven placement
     - 60.2 (loop 82.8)
     - 0
     - -7.25 (ideal clock, before hold repair)
     - 0
     - not routed
     - 3,103 (cells and macros)
     - :doc:`1ghz-cluster-place-1`
   * - 1ghz-cluster-route-1
     - ``dsp_cluster``
     - GDS at 1000 ps, whole sign-off (1ghz-signoff-1)
     - 35.5 (51.0 in sign-off)
     - 0
     - 7.5 FF (6.7 in sign-off)
     - 1 within the reserve
     - 0
     - 3,241
     - :doc:`1ghz-cluster-route-1`
   * - 1ghz-top-route-1
     - ``jinghu_dsp``
     - GDS at 1000 ps, flat timing (west tap balanced to the centre tap's target, derated spread 94.1)
     - 87.1 (flow)
     - 0
     - 13.0 (flow, FF)
     - not read
     - 0
     - 34,309
     - :doc:`1ghz-top-route-1`
   * - 1ghz-top-route-2
     - ``jinghu_dsp``
     - GDS at 1000 ps, flat timing (west tap leads by 26 ps, derated spread 88.1), whole sign-off
       (1ghz-signoff-1)
     - 58.5 (flow), 67.4 (sign-off)
     - 0
     - 15.3 (flow, FF), 13.6 (sign-off)
     - 0
     - 0
     - 34,327
     - :doc:`1ghz-top-route-1`
   * - 1ghz-signoff-1
     - both
     - the 1.0 GHz grade in the working tree, whole sign-off PASS at both levels after a first cluster try
       failed power (bench at 1.112 ns)
     - 51.0 (cluster), 67.4 (top)
     - 0
     - 6.7 (cluster), 13.6 (top), at FF
     - 0
     - 0
     - 6,310 (cluster die), 55,434 (top die)
     - :doc:`1ghz-signoff-1`
   * - 1ghz-handoff-1
     - both
     - hand-off set of the 1.0 GHz grade (1ghz-cluster-route-1, 1ghz-top-route-2), read-back, SDC comparison,
       flat timing, abutment and seam pass
     - 35.5 (cluster), 61.8 (top), router's timer; hop between two tiles 291.2 at 1000 ps
     - 0
     - 6.8 (cluster), 14.3 (top), at FF; hop 78.5
     - 0 (row of two tiles)
     - 0 (router's check on the row)
     - n/a
     - :doc:`1ghz-handoff-1`
   * - signoff-5
     - both
     - release run of 1.3 from a clean clone: the 900 MHz product's ECO'd levels (byte for byte as in
       signoff-4) and the 1.0 GHz grade's levels, whole sign-off PASS at all four with lock; two clones before
       it stopped (781af89 by hand, 78b7c9a on the grade's power workload), both in its record
     - 50.1 (cluster), 156.9 (top) at 900 MHz; 51.0 (cluster), 67.4 (top) at 1.0 GHz
     - 0
     - 8.9 (cluster), 7.5 (top) at 900 MHz; 6.7 (cluster), 13.6 (top) at 1.0 GHz; at FF
     - 0
     - 0
     - 6,310 (cluster die), 55,434 (top die), both grades
     - :doc:`signoff-5`
   * - handoff-4
     - both
     - hand-off set of the 1.0 GHz grade in signoff-5's clone, the same bytes as 1ghz-handoff-1 but for its
       SDC comment line, log paths and manifests; every check passes
     - hop between two tiles 291.2 at 1000 ps
     - 0
     - hop 78.5 at FF
     - 0 (row of two tiles)
     - 0 (router's check on the row)
     - n/a
     - :doc:`handoff-4`
   * - col-cluster-route-1
     - ``dsp_cluster`` (column derivative)
     - GDS, three layouts: spares 3 x 5 (spare check failed), spares 2 x 8 (sign-off failed slew on the scan
       enable tree), enable tree repaired with the enable free
     - 46.3, 35.1, 34.9 (flow); 35.0 (sign-off of the third)
     - 0
     - 7.2, 9.3, 10.3 (flow, FF); 9.6 (sign-off)
     - 1, 2, 2 edges within the reserve, 0 beyond
     - 0
     - 6,364 (die), 53.78% of the core
     - :doc:`col-cluster-route-1`
   * - col-top-route-1
     - ``jinghu_dsp`` (column derivative)
     - GDS, four layouts: first (lvs: 149 wells without a tap), taps between the hold strips, enable tree
       repaired (stopped at global route, -60.3 ps), the final one
     - 124.6, 101.0, stopped, 50.2 (flow); 76.3 (sign-off of the fourth)
     - 0
     - 11.6, 17.7, -, 14.8 (flow, FF); 13.8 (sign-off)
     - 0
     - 0
     - 54,196 (die)
     - :doc:`col-top-route-1`
   * - col-signoff-1
     - both (column derivative)
     - three rounds of the working tree's sign-off; the third PASS at both levels with ``--record``
     - 35.0 (cluster), 76.3 (top)
     - 0
     - 9.6 (cluster), 13.8 (top), at FF
     - 0
     - 0
     - 6,364 (cluster die), 54,196 (top die)
     - :doc:`col-signoff-1`
   * - col-handoff-1
     - both (column derivative)
     - hand-off set of the column derivative, read-back, SDC comparison, flat timing, abutment of two tiles
       north to south and seam pass
     - hop between two stacked tiles 219.1 at 1111 ps
     - 0
     - hop 86.5 at FF
     - 0 (column of two tiles)
     - 0 (router's check on the column)
     - n/a
     - :doc:`col-handoff-1`
   * - signoff-6
     - both, three products
     - release run of 1.4 from a clean clone of efbbd50: the row product's ECO'd levels (byte for byte as in
       signoff-4), the 1.0 GHz grade's (as in signoff-5) and the column derivative's (as in col-signoff-3),
       whole sign-off PASS at all six with lock, 45 minutes
     - 50.1 (cluster), 156.9 (top) at 900 MHz; 51.0, 67.4 at 1.0 GHz; 35.0, 76.3 for the column
     - 0
     - 8.9, 7.5 at 900 MHz; 6.7, 13.6 at 1.0 GHz; 9.6, 13.8 for the column; at FF
     - 0
     - 0
     - 6,310 and 55,434 (row dies), 6,364 and 54,196 (column dies)
     - :doc:`signoff-6`
   * - signoff-7
     - both, three products
     - release run of 1.4 again from a clean clone of 764a5c5, after the tiles' floorplan, region and clock
       scripts were merged: all sixteen layouts and netlists as in signoff-6, whole sign-off PASS at all six
       with lock, 50 minutes
     - as signoff-6
     - 0
     - as signoff-6
     - 0
     - 0
     - as signoff-6
     - :doc:`signoff-7`
   * - signoff-8
     - both, four products
     - release run of 1.5 from a clean clone of 08155d7: revision 2, the grade and the column derivative byte for
       byte as in signoff-6, revision 3 as in rev3-signoff-1, whole sign-off PASS at all eight with lock,
       89 minutes
     - as signoff-6; 43.3 (cluster), 156.9 (top) for revision 3
     - 0
     - as signoff-6; 7.1, 7.5 for revision 3
     - 0
     - 0
     - as signoff-6
     - :doc:`signoff-8`
   * - abutment-2
     - top, revision 2
     - the abutment check with every pin that the SoC reaches routed (commit 99bec5c), on the hand-off set of
       handoff-3's layouts: 276 nets against 123
     - hop 308.1 at SS
     - 0
     - hop 86.6 at FF
     - 0 (row of two tiles)
     - 0 (router's check on the row)
     - n/a
     - :doc:`rev3-handoff-1`
   * - 1ghz-handoff-2
     - both, 1.0 GHz grade
     - hand-off set of the grade's released layouts with the present abutment check (``make VARIANT=1ghz
       handoff``)
     - hop 291.2 at SS
     - 0
     - hop 78.5 at FF
     - 0 (row of two tiles)
     - 0 (router's check on the row)
     - n/a
     - :doc:`rev3-handoff-1`
   * - rev3-eco-1
     - both, revision 3
     - the clip flag ECO on revision 2's routed databases (``make eco-rev3``): 55 changes in the cluster, 12 at
       the top, routed with no violation
     - 23.8 (cluster, flow), 142.4 (top, flow)
     - 0
     - 5.2 (cluster), 14.6 (top), at FF in the flow
     - 0
     - 0
     - 6,310 and 55,434
     - :doc:`rev3-eco-1`
   * - rev3-signoff-1
     - both, revision 3
     - ``make signoff-rev3`` in three rounds: the first without a record row, the second failed the own flat
       timing on the clock spread (clip registers on a clock-gate leaf), the third whole sign-off PASS at both
       levels and every own check passing
     - 43.3 (cluster), 156.9 (top)
     - 0
     - 7.1 (cluster), 7.5 (top), at FF
     - 0
     - 0
     - 6,310 and 55,434
     - :doc:`rev3-signoff-1`
   * - rev3-handoff-1
     - both, revision 3
     - ``make REVISION=3 handoff``: views, read-back, SDC comparison, flat timing, abutment and seam, manifests
     - hop 308.1 at SS
     - 0
     - hop 86.6 at FF
     - 0 (row of two tiles)
     - 0 (router's check on the row)
     - n/a
     - :doc:`rev3-handoff-1`
   * - par-timing-1
     - both, revision 3
     - setup slack at SS into every SRAM's data-side pins of revision 3's routed layouts (``make
       sram-slack-rev3``, commit 404e650), to place the parity derivative's generate trees
     - ``wd_in`` 194.2 (worst bank), 268.7 (worst cluster SRAM), 275.8 (``u_imem``)
     - n/a
     - not read
     - n/a
     - n/a
     - n/a
     - :doc:`par-timing-1`
   * - par-synth-1
     - both (parity derivative)
     - synthesis, ``make VARIANT=par synth`` at f70d220 on the patch of a0f8801
     - +13.7 (cluster, synthesis's estimate), -52.1 (top, ideal clocks before repair)
     - 0 (cluster), -7,100.6 (top)
     - not timed
     - n/a
     - n/a
     - 2,070.8 (cluster cells without macros, 12,422 cells); top 21,820 cells
     - :doc:`par-cluster-route-1` (outline)
   * - par-cluster-route-1
     - ``dsp_cluster`` (parity derivative)
     - GDS, settings of 4fd4ea8
     - 42.0 (flow)
     - 0
     - 9.5 (flow, FF)
     - 0
     - 0
     - 6,545 (die), 54.15% of the core
     - :doc:`par-cluster-route-1`
   * - par-top-route-1
     - ``jinghu_dsp`` (parity derivative)
     - stopped at the route stage's global route: the parity macro's clock slew 286.5 at SS (limit 60) and
       one edge beyond the reserve; tile settings of e52b3ae
     - 60.6 (placement), 144.0 (tree)
     - 0
     - 10.6 (tree, FF)
     - 1 edge beyond the reserve
     - not routed
     - 55,434 (die)
     - :doc:`par-top-route-1`
   * - par-top-route-2
     - ``jinghu_dsp`` (parity derivative)
     - routed and finished with a tree for the instruction memory's gated clock (commit 5356786), flat timing
       passes; no GDS
     - 62.0 (flow), 42.0 (flat timing)
     - 0
     - 17.2 (flow, FF), 9.5 (flat timing, FF)
     - 0
     - 0
     - 55,434 (die)
     - :doc:`par-top-route-2`
   * - par-mutants-1
     - both (parity derivative)
     - the sign-off's mutant check, default draw and seeds 1 to 5 at each level: 66 mutants in the parity logic,
       59 caught, 6 equivalent, 1 survivor, caught with the bench of 33b9872; both bars met but for seed 2 at
       each level (survivors outside the parity logic)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`par-mutants-1`
   * - par-signoff-1
     - both (parity derivative)
     - SIGNOFF PASS ``dsp_cluster-par`` (28 passed) and ``jinghu_dsp-par`` (30 passed), the top's pins, pin order
       and outline frozen against revision 3's; every own check and the spare checks pass
     - +49.4 (cluster), +69.6 (top)
     - 0
     - +8.7 (cluster), +16.4 (top)
     - 0
     - 0
     - 6,544.9 (cluster), 55,434 (tile)
     - :doc:`par-signoff-1`
   * - par-handoff-1
     - both (parity derivative)
     - hand-off set: read-back, 12 SDC comparisons, flat timing, abutment of two derivative tiles and of one east
       of revision 3 (276 nets each, 0 violations), seam, manifests
     - +42.0 (flat), hop +284.8 and +377.7
     - 0
     - +9.5 (flat, FF), hop +87.4 and +86.9
     - 0
     - 0
     - n/a
     - :doc:`par-handoff-1`
   * - signoff-9
     - both, five products
     - release run of 1.6 from a clean clone of 0814f1e: revision 2, the grade, the column derivative and
       revision 3 byte for byte as in signoff-8, the parity derivative as in par-signoff-1, whole sign-off PASS
       at all ten with lock, 78 minutes
     - as signoff-8; 49.4 (cluster), 69.6 (top) for the parity derivative
     - 0
     - as signoff-8; 8.7, 16.4 for the parity derivative
     - 0
     - 0
     - as signoff-8; 6,544.9 (cluster) for the parity derivative
     - :doc:`signoff-9`
   * - reset-status-bench-1
     - top (bench)
     - the bench's reset and ``STATUS`` tests on the RTL before and after the mends: fail on 34482b4 (``regs``,
       ``core_reset``, ``reg_reset``, ``conflicts``, ``streams``), pass on the mended RTL of every product
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`reset-status-bench-1`
   * - rtl-layout-1
     - both, four products
     - first layouts of the mended RTL: the cluster's scan enable over its slew limit (repaired with the enable
       free), the row top one global-route edge over the reserve (routability-driven placement)
     - +61.7 (row top, global route)
     - 0
     - n/a
     - 1, then 0
     - n/a
     - n/a
     - :doc:`rtl-layout-1`
   * - signoff-10
     - both, four products
     - release run of 1.7 from a clean clone of 69abd3c, continued after four fixes to 3c7b208: every product
       from its mended RTL, whole sign-off PASS at all eight levels with lock and ``--record``
     - +58.4 (cluster), +80.4 (top) for the row product
     - 0
     - +9.8, +12.7 for the row product
     - 0
     - 0
     - 6,309.8 (cluster), 55,434 (tile)
     - :doc:`signoff-10`
   * - handoff-5
     - both, four products
     - hand-off sets of the four products: read-back, 12 SDC comparisons each, flat timing, abutments, seams,
       manifests
     - hop +386.3 (row), +364.7 (grade), +428.5 (column), +376.0 (parity)
     - 0
     - hop +97.6, +80.3, +87.8, +80.3
     - 0
     - 0
     - n/a
     - :doc:`handoff-5`
   * - par-top-route-3
     - both, parity derivative
     - placement and route stages again after the enable-tree step's size table (00bd310), on the release run's
       build: routed databases byte for byte signoff-10's, so the finish stages did not run
     - as signoff-10
     - 0
     - as signoff-10
     - 0
     - n/a
     - n/a
     - :doc:`par-top-route-3`

Own checks
----------

The checks that the sign-off command does not make (``scripts/checks.mk``, ``make checks``) keep their records
here too.

.. list-table::
   :header-rows: 1

   * - record
     - check
     - result
   * - :doc:`scan-shift-1`
     - scan shift through every chain
     - cluster placed and final pass; top passes on a netlist written from its placed DEF
   * - :doc:`reset-x-1`
     - no unknown control output after reset
     - RTL and every netlist pass
   * - :doc:`bank-latency-1`
     - bank and link latency
     - 7 cycles for all 32 pairs, 2 cycles for every link hop
   * - :doc:`flat-timing-1`
     - flat timing of both levels
     - passes on top-route-4: setup 49.7 ps at SS, hold 8.2 ps at FF, insertion 501.0 ps, skew 46.1 ps
   * - :doc:`vt-share-1`
     - SLVT share, utilization, channels
     - SLVT at most 3.0%, cluster 49.3% placed and 51.4% final, channels 10.296 um
   * - :doc:`rtl-freeze`
     - every own check on the final layouts (``make checks CHECK_STAGE=final``)
     - all pass at the frozen RTL: scan shift 4 and 8 chains, reset, bank latency, SLVT 3.1% and 6.2%,
       cluster utilization 51.3%, channels 10.296 um, flat timing; each bad case fails as expected
   * - :doc:`signoff-2`
     - every own check on the release run's final layouts (``make signoff``)
     - all pass: scan shift 4 and 8 chains, reset, bank latency 7 cycles and link 2 cycles, SLVT 2.9% and
       7.6%, cluster utilization 54.32%, channels 10.296 um, flat timing (setup 64.1 ps at SS, hold 8.7 ps at
       FF, insertion 448.4 ps, skew 24.5 ps, 89.4 ps with the derate); each bad case fails as expected
   * - :doc:`signoff-4`
     - every own check on the ECO'd layouts of the release run (``make signoff``)
     - all pass: scan shift 4 and 8 chains, reset, bank latency 7 cycles and link 2 cycles, SLVT 2.8% and
       4.2%, cluster utilization 54.14%, channels 10.296 um, flat timing (setup 41.3 ps at SS, hold 2.3 ps at
       FF, insertion 378.4 ps, skew 39.1 ps, 90.7 ps with the derate); each bad case fails as expected
   * - :doc:`1ghz-signoff-1`
     - every own check on the 1.0 GHz grade's final layouts (``make GRADE=1ghz checks CHECK_STAGE=final
       FINAL_LAYOUT=backend``), and the spare and floorplan checks of its placed layouts
     - all pass: scan shift 4 and 8 chains, reset, bank latency 7 cycles and link 2 cycles, SLVT 3.5% and
       3.3%, cluster utilization 54.30%, channels 10.296 um, flat timing (setup 35.5 ps at SS, hold 5.8 ps at
       FF, insertion 373.2 ps, skew 35.9 ps, 88.1 ps with the derate), 225 and 540 spares; each bad case fails
       as expected
   * - :doc:`signoff-5`
     - every own check on both products' final layouts in the release run (``make signoff``)
     - all pass for the 900 MHz product's ECO'd layouts (as in signoff-4) and the 1.0 GHz grade's (as in
       1ghz-signoff-1, the same layouts), the grade's spare checks too; each bad case fails as expected
   * - :doc:`col-signoff-1`
     - every own check on the column derivative's final layouts (``make VARIANT=col checks CHECK_STAGE=final
       FINAL_LAYOUT=backend``), its spare checks and port slacks
     - all pass: scan shift 4 and 8 chains, reset, bank latency, SLVT 2.8% and 2.8%, cluster utilization
       53.78%, channels 10.824 um, flat timing (setup 48.1 ps at SS, hold 10.7 ps at FF, insertion 365.0 ps,
       skew 27.3 ps, 80.0 ps with the derate), 16 and 29 spare groups; the bad cases fail as expected but the
       flat timing one, whose expected findings were one layout's (commit 176475c)
   * - :doc:`signoff-6`
     - every own check on the three products' final layouts in the release run (``make signoff``)
     - all pass for the row product's ECO'd layouts (as in signoff-4), the 1.0 GHz grade's (as in signoff-5)
       and the column derivative's (as in col-signoff-1, the same layouts), the spare checks of the grade and
       the derivative too; all 23 bad cases fail as expected
   * - :doc:`signoff-7`
     - every own check on the three products' final layouts in the second release run (``make signoff``)
     - all pass, as in signoff-6 on the same layouts; all 23 bad cases fail as expected
   * - :doc:`rev3-signoff-1`
     - every own check on revision 3's final layouts (``make REVISION=3 checks CHECK_STAGE=final``), its spare
       checks, the used spare flops' fault listing, abutment and seam
     - all pass: scan shift 4 and 8 chains, reset with ``CLIP`` read as 0, bank latency 7 cycles and link 2
       cycles, SLVT 2.8% and 4.2%, cluster utilization 54.14%, flat timing (setup 23.8 ps at SS, hold 2.1 ps at
       FF, insertion 378.4 ps, skew 38.8 ps, 90.6 ps with the derate), 24 and 5 spares used, 112 unobserved
       faults a cluster; each bad case fails as expected (round 2 failed the flat timing's derated skew,
       120.8 ps)
   * - :doc:`signoff-8`
     - every own check on the four products' final layouts in the release run of 1.5 (``make signoff``)
     - all pass, as in signoff-6 for the released products and as in rev3-signoff-1 for revision 3; all 36 bad
       cases fail as expected
   * - :doc:`signoff-10`
     - every own check on the four products' final layouts in the release run of 1.7 (``make signoff``)
     - all pass: scan shift 4 and 8 chains, reset (``CLIP`` on the row product, ``PERR`` too on the parity
       derivative), bank latency, SLVT, utilization and channels, flat timing, spares; every bad case fails as
       expected, the four-state reset check's new one included

par-handoff-1
=============

The hand-off set of the parity derivative, ``make VARIANT=par handoff HANDOFF_RUN_dsp_cluster=par-cluster-route-1
HANDOFF_RUN_jinghu_dsp=par-top-route-2`` in the working tree, from the layouts of par-signoff-1 in
``build/par/<level>/backend``, into ``build/par/handoff``. The first call, at commit 65aa58f, ran every check
below; the second, at 9966089, after the cluster's constraint for ``perr`` had been written again (the layouts
came out byte for byte the same), wrote the stand-alone SDCs and manifests again, and found the abutment's
inputs unchanged.

::

    HANDOFF READ BACK PASS: dsp_cluster
    HANDOFF READ BACK PASS: jinghu_dsp
    HANDOFF SDC PASS: dsp_cluster func SS ... shift FF (6 of 6)
    HANDOFF SDC PASS: jinghu_dsp func SS ... shift FF (6 of 6)
    the read-back fails the broken views as expected
    the SDC comparison fails the SDC without clock uncertainty as expected
    the flat timing log check fails the changed and the missing sha256 as expected
    the abutment check fails a register pin behind the neighbour's strip as expected
    the abutment check fails pins moved off the row's edges as expected
    the abutment check fails an east tile with a register pin moved off its edge as expected
    the seam check fails the wire and the lone strap at the east edge as expected
    manifest of dsp_cluster: 17 files, run par-cluster-route-1, layout commit 996608933428, stamped files differing from it: 0
    manifest of jinghu_dsp: 21 files, run par-top-route-2, layout commit 996608933428, stamped files differing from it: 0

.. list-table::
   :header-rows: 1

   * - item
     - parity derivative
   * - the tile's abstract
     - every ``PIN`` block, signal and supply, byte for byte that of revision 3's set (rev3-handoff-1), and the
       same ``SIZE``; only the obstructions differ
   * - the cluster's worst slacks, source and written SDC, ``func``
     - setup +42.0 ps at SS, +136.7 ps at TT, +174.2 ps at FF; hold +27.7, +16.7, +9.5 ps
   * - the top's worst slacks, ``func``
     - setup +62.0 ps at SS, +244.3 ps at TT, +328.3 ps at FF; hold +47.6, +30.6, +17.2 ps
   * - flat timing of both levels, ``func``
     - setup +42.0 ps at SS, hold +27.7 ps at SS and +9.5 ps at FF; insertion 366.5 ps, spread 13.3 ps,
       derated spread 66.4 ps
   * - flat timing, ``shift``
     - setup +195.8 ps at SS, hold +9.5 ps at FF

Abutment
--------

Two derivative tiles side by side, and a derivative tile east of a revision 3 tile (``check-abutment-mixed``,
revision 3's set from ``build/handoff-rev3``), each tile timed with its own model:

::

    row: 580.752 x 196.272 um, west margin 4.032 um, south margin 4.032 um
    detailed route: 0 violations (build/par/checks/abutment/row/route_drc.rpt)
    DRC check: 0 violations (build/par/checks/abutment/row/check_drc.rpt)
    nets: 276, 2317.540 um of wire, 34 joined pin to pin at the seam
    worst setup slack at SS: 284.8 ps, u_east/s_in_ready -> u_west/s_out_ready, over 34 hop nets
    worst hold slack at FF: 87.4 ps, u_west/s_out_data[19] -> u_east/s_in_data[19], over 34 hop nets
    SEAM PASS

    (revision 3 west, derivative east)
    detailed route: 0 violations (build/par/checks/abutment/mixed/row/route_drc.rpt)
    nets: 276, 2317.540 um of wire, 34 joined pin to pin at the seam
    tile models at SS: u_west jinghu_dsp from build/handoff-rev3/jinghu_dsp/jinghu_dsp_SS.lib, u_east jinghu_dsp_east from build/par/handoff/jinghu_dsp/jinghu_dsp_SS.lib
    worst setup slack at SS: 377.7 ps, u_east/s_in_ready -> u_west/s_out_ready, over 34 hop nets
    worst hold slack at FF: 86.9 ps, u_east/s_in_ready -> u_west/s_out_ready, over 34 hop nets

Both rows route every pin that the SoC reaches with no violation. The seam check compares the derivative's
routed edges with a copy of itself. That call did not check the derivative's east edge against revision 3's
west edge, or the derivative west of a revision 3 tile. Both were checked afterwards (*Mixed rows, both
orders*).

Mixed rows, both orders
-----------------------

After the hand-off set was built, the seam between the derivative and revision 3's tile was checked in both
orders, and the derivative's tile west of revision 3's was routed and timed, with the scripts that commit b18e252
holds. These were separate make calls in the working tree, not the ``make VARIANT=par handoff`` call above. Each
was given ``make -o`` on the derivative's routed top, its cluster's abstract and the hand-off's abstract and
models, so that no layout stage or view was remade. ``make VARIANT=par handoff`` now also runs
``check-abutment-mixed-west``, ``check-seam-mixed`` and their bad cases (``check-abutment-mixed-west-bad``,
``check-seam-mixed-bad``).

* ``make VARIANT=par check-seam-mixed`` checks the routed tops as DEF, revision 3's
  ``build/jinghu_dsp/rev3/6_final.def`` with its cluster's abstract from ``build/handoff-rev3`` and the
  derivative's ``build/par/jinghu_dsp/backend/6_final.def``. It runs once with revision 3 west and the derivative
  east, then once with the derivative west and revision 3 east. Each run checks one seam, the west tile's east
  edge against the east tile's west edge. The east tile is measured in a session of its own, and the west
  tile's settings give the corridor.
* ``make VARIANT=par check-abutment-mixed-west`` puts the derivative's abstract west of revision 3's, with the
  derivative's corridor (10.8 x 17.28 um, from its settings). The clk period is 1111 ps. Each tile is timed with
  its own model.

::

    (seam: revision 3 west, derivative east; build/par/checks/abutment/mixed/seam_rev3_west.log)
    shapes measured in the west tile: 225 pin, 19050 strap, 108060 supply via, 0 special wire, 352481 wire, 703980 via, 510047 instance
    shapes measured in the east tile: 225 pin, 18334 strap, 102216 supply via, 0 special wire, 408808 wire, 814824 via, 437022 instance
    straps at the edges: 70
    pins at the edges: 153, 68 facing their complement, 85 facing the corridor
    corridor: no shape of the west tile on M4
    shapes that meet across the seam: 171
    SEAM PASS

    (seam: derivative west, revision 3 east; build/par/checks/abutment/mixed/seam_rev3_east.log)
    shapes measured in the west tile: 225 pin, 18334 strap, 102216 supply via, 0 special wire, 408808 wire, 814824 via, 437022 instance
    shapes measured in the east tile: 225 pin, 19050 strap, 108060 supply via, 0 special wire, 352481 wire, 703980 via, 510047 instance
    straps at the edges: 70
    pins at the edges: 153, 68 facing their complement, 85 facing the corridor
    corridor: no shape of the west tile on M4
    shapes that meet across the seam: 171
    SEAM PASS

    (abutment: derivative west, revision 3 east; build/par/checks/abutment/mixed_west/row)
    tiles: u_west jinghu_dsp 288.360 x 192.240 um from build/par/handoff/jinghu_dsp/jinghu_dsp.lef, u_east jinghu_dsp_east 288.360 x 192.240 um from build/handoff-rev3/jinghu_dsp/jinghu_dsp.lef (its block renamed in build/par/checks/abutment/mixed_west/row/east_tile.lef); the abstracts are different texts
    corridor: 85 ports of u_east from x 281.676 to 289.740 in u_west's corridor, 0 pins off the west edge within the corridor's height
    detailed route: 0 violations (build/par/checks/abutment/mixed_west/row/route_drc.rpt)
    DRC check: 0 violations (build/par/checks/abutment/mixed_west/row/check_drc.rpt)
    nets: 276, 2317.540 um of wire, 34 joined pin to pin at the seam
    worst setup slack at SS: 214.7 ps, u_east/s_in_ready -> u_west/s_out_ready, over 34 hop nets
    worst hold slack at FF: 76.3 ps, u_west/s_out_data[16] -> u_east/s_in_data[16], over 34 hop nets

    the abutment check fails a west tile with a register pin moved off its edge as expected
    the seam check fails two tiles that pass beside copies of themselves, in both orders, as expected

.. list-table:: The derivative beside revision 3's tile, hop at clk 1111 ps
   :header-rows: 1

   * - arrangement
     - route
     - hop setup at SS / hold at FF
     - seam
   * - revision 3 west, derivative east (``check-abutment-mixed``, above)
     - 276 nets, 0 violations
     - +377.7 / +86.9 ps
     - pass: 70 straps and 153 pins at the edges, 171 shapes meet across the seam
   * - derivative west, revision 3 east (``check-abutment-mixed-west``)
     - 276 nets, 0 violations
     - +214.7 / +76.3 ps
     - pass: 70 straps and 153 pins at the edges, 171 shapes meet across the seam

With the derivative west of revision 3's tile, the worst setup slack is the lowest of the four arrangements
checked: 214.7 ps, against 284.8 ps for two derivative tiles, 308.1 ps for two revision 3 tiles
(rev3-handoff-1) and 377.7 ps for the other order. It is on ``s_in_ready``, which runs from revision 3's tile
back to the derivative's ``s_out_ready``. The margin stays wide.

In each order, the figures on each edge are the same as that tile's own seam check. The derivative's west edge
(M2 68, M3 110 and M4 335 shapes within 0.1 um, 310 of them excepted) and east edge match par-handoff-1's own
seam log. Revision 3's edges match its own seam check.

The seam check's old calls were run at commit a8eae64 (``scripts/check_seam.tcl`` before the change) and again
with the changed script, each into a scratch folder given by ``ABUTMENT_OUT``:

* revision 3's seam (``make REVISION=3``, the seam part of ``check-abutment``);
* ``check-seam-bad`` for the row and for the column (``VARIANT=col``);
* the column's own seam and the derivative's own seam.

Their whole logs, and the make output, were the same before and after.

Not checked here:

* the seam's session relays a finding that the east tile's session makes on its own edge (``in the east
  tile: ...``), but no bad case has such a finding;
* no bad case has two tiles of different heights;
* the seam is judged from the routed DEFs, and the route from the abstracts; the SoC's GDS merge is not run.

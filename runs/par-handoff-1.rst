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
routed edges with a copy of itself; the derivative's east edge against revision 3's west edge, and the
derivative west of a revision 3 tile, were not checked.

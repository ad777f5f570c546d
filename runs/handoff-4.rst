handoff-4
=========

The hand-off set of the 1.0 GHz grade of release 1.3, built with
``make GRADE=1ghz handoff HANDOFF_RUN_dsp_cluster=signoff-5 HANDOFF_RUN_jinghu_dsp=signoff-5`` in the clean
clone of the release run :doc:`signoff-5` (commit 1402167), right after that run, from the grade's layouts in
``build/1ghz/<level>/backend`` and the flat timing logs that signoff-5's own checks wrote. It took 111 s and
ended with exit 0.

::

    HANDOFF READ BACK PASS: dsp_cluster
    HANDOFF READ BACK PASS: jinghu_dsp
    HANDOFF SDC PASS: dsp_cluster func SS   (and TT, FF, and shift at SS, TT, FF; the same for jinghu_dsp)
    the read-back fails the broken views as expected
    the SDC comparison fails the SDC without clock uncertainty as expected
    the flat timing log check fails the changed and the missing sha256 as expected
    detailed route: 0 violations (build/1ghz/checks/abutment/row/route_drc.rpt)
    DRC check: 0 violations (build/1ghz/checks/abutment/row/check_drc.rpt)
    ABUTMENT ROUTE PASS
    clk period 1000 ps
    worst setup slack at SS: 291.2 ps, u_east/s_in_ready -> u_west/s_out_ready, over 34 hop nets
    worst hold slack at FF: 78.5 ps, u_west/s_out_data[0] -> u_east/s_in_data[0], over 34 hop nets
    SEAM PASS
    the abutment check fails the register pin behind the neighbour's strip as expected
    the seam check fails the wire and the lone strap at the east edge as expected
    manifest of dsp_cluster: 17 files, run signoff-5, layout commit 1402167dabc7, stamped files differing from it: 0
    manifest of jinghu_dsp: 21 files, run signoff-5, layout commit 1402167dabc7, stamped files differing from it: 0

Against the working tree's set :doc:`1ghz-handoff-1`, every GDS, abstract, Liberty, netlist and SPEF of both
levels, and both levels' read-back and SDC comparison records, are the same bytes. The stand-alone SDCs differ
by the line that commit aad578a adds above the written period, the flat timing logs by the paths of the files
they read (with the same sha256), and the manifests by their run and commit. The figures of
:doc:`1ghz-handoff-1` therefore hold for this set: the stream hop between two grade tiles has 291.2 ps of setup
at SS and 78.5 ps of hold at FF at 1000 ps (900 MHz, handoff-3: 308.1 and 86.6 ps at 1111 ps).

Not run here: the DRC deck on a merged row, and the routes of the first tile's west pins, the scan pins and
the row's power, as in every abutment check so far. The 900 MHz product's set is that of handoff-3, whose
layouts signoff-5 built again byte for byte; it was not built again in this clone.

rev3-handoff-1
==============

The hand-off set of revision 3, ``make REVISION=3 handoff HANDOFF_RUN_dsp_cluster=rev3-eco-1
HANDOFF_RUN_jinghu_dsp=rev3-eco-1`` in the working tree at commit 08155d7, from the layouts of rev3-eco-1 in
``build/<level>/rev3``, into ``build/handoff-rev3``. The same record holds two runs of the present abutment check
on the released layouts of revision 2 (abutment-2) and of the 1.0 GHz grade (1ghz-handoff-2).

Revision 3
----------

::

    HANDOFF READ BACK PASS: dsp_cluster
    HANDOFF READ BACK PASS: jinghu_dsp
    HANDOFF SDC PASS: dsp_cluster func SS ... shift FF (6 of 6)
    HANDOFF SDC PASS: jinghu_dsp func SS ... shift FF (6 of 6)
    the read-back fails the broken views as expected
    the SDC comparison fails the SDC without clock uncertainty as expected
    the flat timing log check fails the changed and the missing sha256 as expected
    the abutment check fails a register pin behind the neighbour's strip as expected
    the seam check fails the wire and the lone strap at the east edge as expected
    manifest of dsp_cluster: 17 files, run rev3-eco-1, layout commit 08155d78b864, stamped files differing from it: 0
    manifest of jinghu_dsp: 21 files, run rev3-eco-1, layout commit 08155d78b864, stamped files differing from it: 0

An earlier call at commit abbe9d5, before the change lists were committed, wrote the same files with one stamped
file differing from the commit in each manifest, and was replaced by this one.

.. list-table::
   :header-rows: 1

   * - item
     - revision 3
   * - abstracts
     - ``dsp_cluster.lef`` and ``jinghu_dsp.lef`` byte for byte those of revision 2's set (handoff-3)
   * - the cluster's Liberty at SS, TT and FF
     - written again from the ECO'd cluster, one session a corner
   * - the cluster's worst slacks, source and written SDC, ``func``
     - setup +23.8 ps at SS, +123.2 ps at TT, +162.1 ps at FF; hold +31.2, +15.6, +7.4 ps
   * - the top's worst slacks, ``func``
     - setup +136.3 ps at SS, hold +9.2 ps at FF
   * - flat timing of both levels, ``func``
     - setup +23.8 ps at SS, hold +2.1 ps at FF; insertion 378.4 ps at SS, spread 38.8 ps, 90.6 ps derated
   * - abutment of two tiles in a row (``make REVISION=3 check-abutment`` in rev3-signoff-1)
     - 580.752 x 196.272 um; 276 nets, 2,317.5 um of wire, 34 joined at the seam; 0 violations after detailed
       route and in its DRC check; hop +308.1 ps setup at SS, +86.6 ps hold at FF
   * - seam
     - passes, and its bad case fails as expected

The flow's slacks of the written SDCs are those of the flow's extraction, not the sign-off's.

Abutment check on the released layouts
--------------------------------------

The abutment check of commit 99bec5c routes every pin that the SoC reaches on both tiles of a row: the west
tile's 119 west pins (register port and ``s_in``) from the row's west boundary, the 19 south pins of each tile
(``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``) and the east tile's 85 register pins through the
corridor, beside the 34 stream nets joined at the seam.

.. list-table::
   :header-rows: 1

   * - run
     - layouts
     - nets, wire
     - violations
     - hop setup at SS / hold at FF
   * - abutment-2
     - revision 2, the hand-off set of handoff-3's layouts
     - 276, 2,317.5 um (123 and 1,699.6 um before)
     - 0 / 0
     - +308.1 / +86.6 ps, as before
   * - 1ghz-handoff-2
     - the 1.0 GHz grade, ``make VARIANT=1ghz handoff`` at 1000 ps
     - 276, 2,317.5 um
     - 0 / 0
     - +291.2 / +78.5 ps, as in 1ghz-handoff-1
   * - (column)
     - the column derivative's set of col-handoff-1
     - 242, 838.7 um, as before
     - 0 / 0
     - +219.1 / +86.5 ps, as before

A bad case added after this run, ``make check-abutment-edges-bad``, moves ``s_in_data[3]`` and ``scan_in[3]``
20 um into the row tile's abstract, and the check fails on ``west_s_in_data[3]``, ``hop_data[3]`` and both
tiles' ``scan_in[3]`` (with the neighbours that the blocked detour crowds) on revision 3's and the grade's
tiles; ``make signoff-rev3`` and a row product's ``make handoff`` run it. The other bad cases are unchanged.
The row's supply and the east tile's ``s_out`` are not routed.

signoff-9
=========

The release run of 1.6. A clean clone of commit 0814f1e, with the locked files beside it, ran
``make signoff SIGNOFF_ARGS=--record`` on 15 cores in 4,655 s (78 minutes) and ended with exit 0. It signs off
the four released products as they were released, revision 2 of the row product, the 1.0 GHz grade, the
column derivative and revision 3, and then the parity derivative:

::

    SIGNOFF PASS dsp_cluster-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-col: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-col: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-rev3: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-par: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-par: 30 passed; not applicable: antenna, rebuilt, faults, record

The released products, byte for byte
------------------------------------

The make files changed in this release (patched sources for a list of patches, a variant with its own sources,
SRAMs and constraints, the netlist reader shared by three checks, the abutment check of two different tiles),
and the own checks gained the derivative's parts. Built again from the RTL after those changes, the twenty
layouts and netlists that ``runs/signoff-8.rst`` lists came out with its sums: revision 2's, the grade's, the
column derivative's and revision 3's, and the row product's base layouts. Their verdicts and figures are those
of signoff-4, signoff-5, signoff-6 and rev3-signoff-1.

The parity derivative
---------------------

Its layouts and netlists are byte for byte those of the working tree's par-signoff-1 (round 3) and of the set
handed off in par-handoff-1:

::

    606e5738ac04df699bcdbe1fdf67e672fea45e575ac06f1946906409b1ea504b  build/par/dsp_cluster/backend/6_final.def
    e43a9310205bbf36477a458a122cd5ca7bfb47928fe2967a62e08f2871b3f1b6  build/par/jinghu_dsp/backend/6_final.def
    6eb35cd8b28bc452f2acbc566cd9da2dc460dade66e8837ecb50334f35f67628  build/par/dsp_cluster/backend/6_final.v
    6bffa84d7a710db585d9f75e7be5ddcdc0b45c78400c3279e65b85d8b4c94ccc  build/par/jinghu_dsp/backend/6_final.v
    663fc2555c701a641ec00c9b7389b9456d24e86937a27e81e37d84ceaea818bb  build/par/dsp_cluster/backend/6_final.gds
    75541558fb07bbb5b5f4afbaccf38f3b2b619e1d2949f5cbf660f1b6ab55f166  build/par/jinghu_dsp/backend/6_final.gds

``runs/signoff.csv`` came out as committed (the clone's working tree was clean after the run), so the figures
of both reports equal par-signoff-1's: cluster setup +49.4 ps at SS and hold +8.7 ps at FF, top +69.6 ps and
+16.4 ps, drop 0.219% and 1.562%, power 8.646 and 80.24 mW on the workload with checking on. This run's bench
is the patch's of 0814f1e, which includes the test of 33b9872 that round 3 of par-signoff-1 had not read: all
twelve runs pass at both levels, and the mutant draws give 29 of 30 and 20 of 20 at each level with the
survivors of the row product.

Own checks
----------

Every own check passes on the five products' final layouts: scan shift through all 4 and 8 chains, the
four-state reset check (revision 3 reading ``CLIP`` and the parity derivative ``CLIP``, ``PERR``,
``PERR_CTRL`` and ``STATUS`` of every level), bank latency, SLVT share, utilization and channels, flat timing
in both modes at SS and FF, and the spare checks; for revision 3 also the used spare flops' fault listing and
the abutment and seam of two tiles in a row. Every bad case fails as expected, the derivative's reset case on
``PERR`` sticky bits without reset and the netlist reader's case among them.

Beside it
---------

A CI rehearsal in a fresh clone of bbb6648 with an empty environment and home ran ``.ci/run`` alone: 42 passed,
0 failed, 545 s. A second, in a fresh clone of a8eae64 beside this run at a lower priority: 42 passed, 0 failed,
773 s. A third, alone in a fresh clone of 311c90c after every commit below but one correction of the bad cases'
list: 43 passed (the seam's mixed bad case added), 0 failed, 520 s. Commits after 0814f1e add records and documents, the lane usage script of the derivative's first
placement (``scripts/lane_usage.tcl``, ``make lane-usage``), and the derivative's abutment west of a revision 3
tile and seam against revision 3's tile in both orders (``check-abutment-mixed-west``, ``check-seam-mixed``,
``scripts/check_seam.tcl``, ``scripts/abutment.mk``, the derivative's hand-off and CI), which the working tree
ran with the existing seam calls' logs unchanged; none changes a layout. A review of the change then folded the
derivative's copies of the row product's floorplan, power grid and clock tree scripts (``flow/<level>/par/``)
into those scripts, with two settings for what the row product lacks (``east_last_pins``, ``station_macros``,
commit a71f7eb). The working tree built every product again from its floorplan to GDS, ECOs included, and all
twenty-six layouts and netlists listed here and in signoff-8 came out with the same sums; the floorplan and
spare checks pass on all of them. The sign-off was not run again on that commit. A CI rehearsal in a fresh clone
of a71f7eb with an empty environment: 43 passed, 0 failed, 550 s.

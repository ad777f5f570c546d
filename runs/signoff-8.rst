signoff-8
=========

The release run of 1.5. A clean clone of commit 08155d7, with the locked files beside it, ran
``make signoff SIGNOFF_ARGS=--record`` on 15 cores in 5,322 s (89 minutes) and ended with exit 0. It signs off
the three released products as they were released and then revision 3 of the row product:

::

    SIGNOFF PASS dsp_cluster-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-col: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-col: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-rev3: 30 passed; not applicable: antenna, rebuilt, faults, record

The released products, byte for byte
------------------------------------

The make files changed in this release (each ECO with its own folder, base, design descriptions and synthesis,
a revision's checks and hand-off), and the own checks gained revision 3's parts. Built again from the RTL after
those changes, revision 2's, the grade's and the column derivative's layouts and netlists have the sums of
signoff-6 (``runs/signoff-6.rst``), so their verdicts and figures are those of signoff-4, signoff-5 and
signoff-6:

::

    cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55  build/dsp_cluster/backend/6_final.def
    cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55  build/dsp_cluster/eco/6_final.def
    d67db4b96e093765eb761f553dbe4b6850d4b75b3272eda9653fa26b5d3a7523  build/jinghu_dsp/backend/6_final.def
    05c8c037563aced10111fa75cb13e5890558d09b84702a39ddf42823085e7423  build/jinghu_dsp/eco/6_final.def
    4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c  build/dsp_cluster/backend/6_final.v
    4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c  build/dsp_cluster/eco/6_final.v
    e2dbbd663c747d3c229d188871526938f2568df4e858fd1d912e75148b54fe1b  build/jinghu_dsp/backend/6_final.v
    3801a54cf8484e234dd77d460ca47b865c11c3c47234ec21dbba3d3c27678b9b  build/jinghu_dsp/eco/6_final.v
    986f900fccce8d4aa0ff0b9b096a9e4806b03625457a8081de552d4d52969dde  build/1ghz/dsp_cluster/backend/6_final.def
    cf94da40b3fec7b9c61fad5384b8c41db68fdd9eb8f6f9ed01b821dc8d649b5c  build/1ghz/jinghu_dsp/backend/6_final.def
    d9a81585e27bd0c9d945fe226cd0d55077b697720d62405c7d4baaf8d2f9177e  build/1ghz/dsp_cluster/backend/6_final.v
    ebe04a0e30f635af66bb42115da34487285afc963710520376e63ffc693def13  build/1ghz/jinghu_dsp/backend/6_final.v
    c14d8fb5eaf388a7c82fc13417c2176b261fb1c282e74688ad12a38d85039d85  build/col/dsp_cluster/backend/6_final.def
    66c72ee0f78fb4968e90c6d8aeb2d2b0d7b9e7057b08e294cdf61789dbd0d875  build/col/jinghu_dsp/backend/6_final.def
    be783dc83425bedd5edba5afab654b141dd7a691622a710592b7e65f497e7075  build/col/dsp_cluster/backend/6_final.v
    ffeb51886bfef14a6d4b5f281c0adb2df17f430a002a0f3a626a588a511985ba  build/col/jinghu_dsp/backend/6_final.v

Revision 3
----------

Its layouts and netlists are byte for byte those of the working tree's rev3-eco-1, signed off in round 3 of
rev3-signoff-1:

::

    6302f5e54ce59784989bf19d4f1a799cd55d3bcf43710fe7719644a066e565c4  build/dsp_cluster/rev3/6_final.def
    eabfbe4d56d864e8fa1489d407f0749e17409dd58f6ecf98a3562fdfb403b7e5  build/jinghu_dsp/rev3/6_final.def
    deec01e336a096021b8208ef4324632a3fd8076104e47249fb6e1cc4ad11554a  build/dsp_cluster/rev3/6_final.v
    c1fae319a4f098c52df37007190e8bb337d4067a33c1544c180ca9312e9c00b7  build/jinghu_dsp/rev3/6_final.v

``runs/signoff.csv`` came out as committed (the clone's working tree was clean after the run), so every figure
of the two reports equals rev3-signoff-1's: cluster setup +43.3 ps at SS and hold +7.1 ps at FF, top +156.9 ps
and +7.5 ps, drop 0.22% and 1.51%, power 8.916 and 78.00 mW on the workload.

Own checks
----------

Every own check passes on the four products' final layouts: scan shift through all 4 and 8 chains, the
four-state reset check (revision 3 reading ``CLIP`` of every cluster), bank latency, SLVT share, utilization
and channels, flat timing in both modes at SS and FF, and the spare checks; for revision 3 also the used spare
flops' fault listing, the abutment of two tiles in a row (276 nets, 0 violations, hop +308.1 ps setup at SS and
+86.6 ps hold at FF) and the seam. All 36 bad cases fail as expected, among them revision 3's: the spare check on
spares that do not match a change list, the fault listing on lists that miss its flops, the reset check on a
``CLIP`` register without reset, the abstract check on a moved pin, and the abutment and seam cases on
revision 3's tiles.

Beside it
---------

A CI rehearsal in a fresh clone of dc66d60 with an empty environment and home ran ``.ci/run`` beside this run,
at a lower priority: 35 passed, 0 failed, 1,204 s. A second, alone, in a fresh clone of 738bc5d after the
commits below: 35 passed, 0 failed, 572 s. A third, alone in a fresh clone of cd20e81 after the make-file
mends: 35 passed, 0 failed, 688 s. Commits after 08155d7 add records, documents, a rule that
pictures revision 3's spares (``scripts/spare_image.tcl``, ``flow/eco.mk``), the scripts that found the ECO's
nets, and a bad case of the row's abutment check (``check-abutment-edges-bad``, ``scripts/abutment.mk``, in
``make signoff-rev3`` and the row product's hand-off), which the working tree ran on revision 3's and the
grade's tiles, and two make-file mends that run the abutment check's bad cases and the spare pictures through
one recipe each (the bad cases failing with their lists unchanged, the pictures byte for byte as committed);
none changes a layout.

signoff-7
=========

The release run of 1.4 again, after commits 60659a8, f7a6c11 and 764a5c5, which follow signoff-6 and change
files that layouts and checks read: the row tile and the column tile are laid out by one floorplan, unit-region
and clock-tree script, with the parts that differ as settings and each tile's pin plan as a script of its own;
the abutment check defines its pitch procedures once; the floorplan check derives the column tile's targets
from the row tile's. A clean clone of commit 764a5c5, with the locked files beside it, ran
``make signoff SIGNOFF_ARGS=--record`` on 15 cores in 2,986 s (50 minutes) and ended with exit 0:

::

    SIGNOFF PASS dsp_cluster-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-col: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-col: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

All sixteen layouts and netlists listed in ``runs/signoff-6.rst`` (the row product's eight, the grade's four and
the column derivative's four) came out with the same sha256 as there, so the row product's are still those of
signoff-4 and the grade's those of signoff-5. ``runs/signoff.csv`` came out as committed (the clone's working
tree was clean after the run). Every own check passes on the three products' final layouts and all 23 bad cases
fail as expected.

Before the commits, the working tree rebuilt the row product's base and ECO'd top, the grade's top and the
column derivative's top from the floorplan on with the merged scripts, each byte for byte as in signoff-6, and
ran ``make checks`` and ``make handoff`` of the row product (``FINAL_LAYOUT=eco``) and of the column derivative,
with the same results as before: the row's abutment hop +308.1 ps setup at SS and +86.6 ps hold at FF, the
column's +219.1 ps and +86.5 ps, every bad case failing as expected.

signoff-6
=========

The release run of 1.4. A clean clone of commit efbbd50, with the locked files beside it, ran
``make signoff SIGNOFF_ARGS=--record`` on 15 cores: ``make signoff-900mhz`` (the row product's levels from RTL to
GDS, the ECO ``eco/layout_revision`` applied to each routed base, the whole sign-off of the ECO'd cluster and then
of the ECO'd top, and ``make checks CHECK_STAGE=final FINAL_LAYOUT=eco``), ``make signoff-1ghz`` (the 1.0 GHz
grade's levels in ``build/1ghz``, their sign-off with ``signoff/<level>-1ghz.toml``, the own checks and the spare
checks) and ``make signoff-col`` (the column derivative's levels in ``build/col``, their sign-off with
``signoff/<level>-col.toml``, the own checks with the column's bad cases, and the spare checks). It took 2,695 s
(45 minutes) and ended with exit 0. With ``SIGNOFF_ARGS=--record`` the run wrote all six configurations' rows of
``runs/signoff.csv``, which came out as committed (the clone's working tree was clean after the run).

::

    SIGNOFF PASS dsp_cluster-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-col: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-col: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passes in all six (53 locked files). Neither the grade nor the derivative has an ECO, so their
``frozen`` has nothing to judge; ``record`` writes the figures and compares none.

The row product and its grade, byte for byte
--------------------------------------------

The shared flow scripts and make files changed in this release (the variant's own scripts, the taps hook, the
scan bands' axis, the enable tree's repair, the tile views without a corridor). Built again from the RTL after
the last of those changes, the row product's layouts and netlists are byte for byte those of signoff-4 and
signoff-5:

::

    cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55  build/dsp_cluster/backend/6_final.def
    cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55  build/dsp_cluster/eco/6_final.def
    d67db4b96e093765eb761f553dbe4b6850d4b75b3272eda9653fa26b5d3a7523  build/jinghu_dsp/backend/6_final.def
    05c8c037563aced10111fa75cb13e5890558d09b84702a39ddf42823085e7423  build/jinghu_dsp/eco/6_final.def
    4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c  build/dsp_cluster/backend/6_final.v
    4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c  build/dsp_cluster/eco/6_final.v
    e2dbbd663c747d3c229d188871526938f2568df4e858fd1d912e75148b54fe1b  build/jinghu_dsp/backend/6_final.v
    3801a54cf8484e234dd77d460ca47b865c11c3c47234ec21dbba3d3c27678b9b  build/jinghu_dsp/eco/6_final.v

and the 1.0 GHz grade's those of signoff-5:

::

    986f900fccce8d4aa0ff0b9b096a9e4806b03625457a8081de552d4d52969dde  build/1ghz/dsp_cluster/backend/6_final.def
    cf94da40b3fec7b9c61fad5384b8c41db68fdd9eb8f6f9ed01b821dc8d649b5c  build/1ghz/jinghu_dsp/backend/6_final.def
    d9a81585e27bd0c9d945fe226cd0d55077b697720d62405c7d4baaf8d2f9177e  build/1ghz/dsp_cluster/backend/6_final.v
    ebe04a0e30f635af66bb42115da34487285afc963710520376e63ffc693def13  build/1ghz/jinghu_dsp/backend/6_final.v

The four verdicts and every figure of these configurations are therefore those of signoff-4 and signoff-5
(``runs/signoff-4.rst``, ``runs/signoff-5.rst``).

The column derivative
---------------------

Its layouts and netlists are byte for byte those of the working tree's col-cluster-route-3 and col-top-route-4,
signed off in col-signoff-3 (``runs/col-signoff-1.rst``):

::

    c14d8fb5eaf388a7c82fc13417c2176b261fb1c282e74688ad12a38d85039d85 build/col/dsp_cluster/backend/6_final.def
    66c72ee0f78fb4968e90c6d8aeb2d2b0d7b9e7057b08e294cdf61789dbd0d875 build/col/jinghu_dsp/backend/6_final.def
    be783dc83425bedd5edba5afab654b141dd7a691622a710592b7e65f497e7075 build/col/dsp_cluster/backend/6_final.v
    ffeb51886bfef14a6d4b5f281c0adb2df17f430a002a0f3a626a588a511985ba build/col/jinghu_dsp/backend/6_final.v

and every figure of its two reports equals col-signoff-3's but the RTL simulation's run time: cluster setup +35.0 ps at SS and hold +9.6 ps at FF, tile +76.3 ps
and +13.8 ps, drop 0.223% and 1.397%, power 8.945 and 77.92 mW on the workload.

Own checks
----------

Every own check passes on the three products' final layouts: scan shift through all 4 and 8 chains, the
four-state reset check, bank latency, SLVT share, utilization and channels, flat timing in both modes at SS and
FF, and the spare checks. Flat timing at SS in func:

::

    product           setup    hold at FF   insertion   skew    with the derate
    900 MHz (ECO'd)   +41.3    +2.3         378.4       39.1    90.7
    1.0 GHz           +35.5    +5.8         373.2       35.9    88.1
    column            +48.1    +10.7        365.0       27.3    80.0

All 23 bad cases of the three products' checks fail as expected, the column's floorplan case (a tile off the M4
pitch and an ``s_out`` pin off its ``s_in``) and spare case (a spare outside the column cluster's areas and a
share over 2%) among them.

CI rehearsal
------------

A fresh clone of commit da98f12 (the tree of the release run with its first records) ran ``.ci/run`` alone on the
machine, with an empty environment (``env -i``, ``HOME`` an empty folder, ``PATH`` the system's): 30 steps
passed and none failed in 459 s, the package install included (the system Python refuses pip, so ``.ci/run``
took pytest from the distribution). The longest steps were the top's bench (135 s) and the cluster's (81 s),
the early sign-offs (32 to 39 s each) and the top's synthesis, which routes the cluster (35 s). The column
derivative's cluster floorplan check before placement took 7 s with its synthesis, floorplan and grid. Beside
the release runs of 1.3 CI had taken 23 to 27 minutes; alone, on this machine, it takes under 8.

signoff-5
=========

The release run of 1.3. A clean clone of commit 1402167, with the locked files beside it, ran
``make signoff SIGNOFF_ARGS=--record`` on 15 cores: ``make signoff-900mhz`` (the 900 MHz product's levels from
RTL to GDS, the ECO ``eco/layout_revision`` applied to each routed base, the whole sign-off of the ECO'd cluster
and then of the ECO'd top, and ``make checks CHECK_STAGE=final FINAL_LAYOUT=eco``), then ``make signoff-1ghz``
(the 1.0 GHz grade's levels from RTL to GDS in ``build/1ghz``, the whole sign-off of each with
``signoff/<level>-1ghz.toml``, ``make checks CHECK_STAGE=final FINAL_LAYOUT=backend`` and the spare checks). It
took 4,730 s (79 minutes) and ended with exit 0. With ``SIGNOFF_ARGS=--record`` the run wrote all four
configurations' rows of ``runs/signoff.csv``.

::

    SIGNOFF PASS dsp_cluster-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passes in all four (the clone has the locked files beside it, unlike signoff-4's). ``record``
writes and compares nothing with ``--record``; the grade has no ECO, so its ``frozen`` has nothing to judge.

Two clones before this one
--------------------------

* A clone of commit 781af89 built the 900 MHz product and signed off both ECO'd levels (PASS, 29 and 30), and
  its layouts and netlists had the sums below. It was stopped in the product's own checks, before the grade,
  to take commit e7b16a2: the grade's sign-off then still gave the bench's twelve runs and the gate-level runs
  the design description's 1.111 ns, where only the power workload ran at 1 ns.
* A clone of commit 78b7c9a passed the 900 MHz product again, with the same sums, and the grade's cluster then
  failed ``power`` and ``ir`` with an error: with ``+period_ns=1.0`` on every bench run, the workload that the
  grade's configuration named in ``[power]`` (``test=workload +period_ns=1.0``) no longer matched a run::

      ERROR power        0 of 1 items passed, 92 s
              error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=1.0, ...

  Commit 1402167 takes the workload from the design description instead, whose workload run carries the
  period; a power and drop run of the working tree's grade cluster then passed with 9.887 mW, and this clone
  was started afresh from that commit.

The 900 MHz product, byte for byte
----------------------------------

The shared constraints and flow scripts changed in this release. Built again from its RTL after the last of
those changes, the 900 MHz product's layouts and netlists are byte for byte those of signoff-4 (the sums of
signoff-4's layouts begin with the same 16 digits):

::

    cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55  build/dsp_cluster/backend/6_final.def
    cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55  build/dsp_cluster/eco/6_final.def
    d67db4b96e093765eb761f553dbe4b6850d4b75b3272eda9653fa26b5d3a7523  build/jinghu_dsp/backend/6_final.def
    05c8c037563aced10111fa75cb13e5890558d09b84702a39ddf42823085e7423  build/jinghu_dsp/eco/6_final.def
    4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c  build/dsp_cluster/backend/6_final.v
    4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c  build/dsp_cluster/eco/6_final.v
    e2dbbd663c747d3c229d188871526938f2568df4e858fd1d912e75148b54fe1b  build/jinghu_dsp/backend/6_final.v
    3801a54cf8484e234dd77d460ca47b865c11c3c47234ec21dbba3d3c27678b9b  build/jinghu_dsp/eco/6_final.v

Its sign-off figures are therefore signoff-4's (``runs/signoff-4.rst``), and its rows of ``runs/signoff.csv``
came out unchanged.

The 1.0 GHz grade
-----------------

The grade's final DEFs, netlists and GDS are byte for byte those of the working tree's runs
1ghz-cluster-route-1 and 1ghz-top-route-2:

::

    986f900fccce8d4aa0ff0b9b096a9e4806b03625457a8081de552d4d52969dde  build/1ghz/dsp_cluster/backend/6_final.def
    cf94da40b3fec7b9c61fad5384b8c41db68fdd9eb8f6f9ed01b821dc8d649b5c  build/1ghz/jinghu_dsp/backend/6_final.def
    d9a81585e27bd0c9d945fe226cd0d55077b697720d62405c7d4baaf8d2f9177e  build/1ghz/dsp_cluster/backend/6_final.v
    ebe04a0e30f635af66bb42115da34487285afc963710520376e63ffc693def13  build/1ghz/jinghu_dsp/backend/6_final.v

So its layout figures are those of :doc:`1ghz-signoff-1`, the working tree's sign-off of the same layouts:
setup +51.0 ps and +67.4 ps at SS, hold +6.7 ps and +13.6 ps at FF, 9.887 mW and 86.31 mW, drop 0.245% and
1.671%. What changed is the bench: its twelve runs and the gate-level runs now apply ``clk`` at 1.000 ns
(``clk period 1.000 ns`` in each run's log), where 1ghz-signoff-1 ran them at 1.112 ns. The workload's figures
of throughput are the same, 4.0 multiply-accumulates per cycle and 3.0 cycles per sample, and its cycle count
is one less, 2,485 against 2,486: the register port's 5 ns clock meets the faster core clock at other edges,
so the program starts a core cycle sooner. The stalled figures move in the third decimal (4.417 cycles per
sample and 2.717 multiply-accumulates per cycle, against 4.414 and 2.719).

Own checks
----------

Every own check passes on both products' final layouts, and every bad case fails as expected:

::

    900 MHz (ECO'd)    SCAN SHIFT PASS: 4 of 4 chains / 8 of 8 chains, RESET X PASS, VT SHARE PASS,
                       BANK LATENCY PASS, FLAT TIMING PASS: SS func, SS shift, FF func, FF shift
    1.0 GHz            SCAN SHIFT PASS: 4 of 4 chains, 1004 edges / 8 of 8 chains, 2684 edges at 10.0 ns
                       RESET X PASS: 0 unknown control values over 227.5 ns (cluster), 538.5 ns (top)
                       VT SHARE PASS (3.5% and 3.3% SLVT)
                       utilization 54.30% of a 5968.2 um2 core, die 69.552 x 90.720 um
                       BANK LATENCY PASS: 0 failures
                       FLAT TIMING PASS at SS and FF in both modes: setup +35.5 ps at SS, hold +5.8 ps at FF,
                       insertion 373.2 ps, derated skew 88.1 ps
                       SPARES PASS (both levels)

The grade's hand-off set was built in this clone afterwards (:doc:`handoff-4`).

The two grades side by side
---------------------------

``doc/release-1.3.rst`` has the table that ``scripts/grade_figures.py`` makes from this run's reports and
final DEFs: ``build/signoff_{dsp_cluster,jinghu_dsp}-eco/report.json`` with ``build/{dsp_cluster,jinghu_dsp}/
eco/6_final.def`` for 900 MHz, and ``build/1ghz/signoff_{dsp_cluster,jinghu_dsp}/report.json`` with
``build/1ghz/{dsp_cluster,jinghu_dsp}/backend/6_final.def`` for the grade.

CI
--

``.ci/run`` (``make ci``) passed in fresh clones with an empty environment and home folder, each beside a
release clone at low priority: at commit 78b7c9a, 25 steps, 0 failed, in 1,391 s, and at commit 178a9c1 (the
grade's configurations as in this run), 25 steps, 0 failed, in 1,592 s.

base-2 to base-4
================

The base of release 1.2 after the cluster grew to 69.552 um (commit c254f3f), built and signed off in the
working tree. The cluster passed in base-2 and was not changed after it. The top missed hold by under a ps on
one scan input twice (base-2, base-3) and passed in base-4, after its hold margin at global route grew.

Cluster (base-2)
----------------

::

    SIGNOFF PASS dsp_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    utilization 54.14% of a 5968.2 um2 core, die 69.552 x 90.720 um

The cluster's routed database came out byte for byte the same when its route stage ran again for the top's
change of settings in base-3, so its final layout, views and sign-off are those of base-2.

Top hold on one scan input (base-2, base-3)
-------------------------------------------

With the cluster at its new width the top was synthesized again against the new views and laid out. The
sign-off failed hold at FF on one path, in both modes:

::

    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.000524 ns (at least 0), scan_in[2] to u_reg_bridge.rdata_q[6]$_DFFE_PP_/SI

The port's budget counts from the mean clock arrival (215.6 ps at FF here), and the chain's first flop is
clocked 31 ps after it. The flow read the same path at +6.5 ps: its capture clock arrives 5 ps earlier and its
reference 1.4 ps later than the sign-off's extraction gives. The route stage repairs hold at global route
with a 5 ps margin, and detailed routing took another 6 ps off this path.

* base-3 raised the top's margin to 12 ps (``flow/jinghu_dsp/route.tcl``). The flow's final hold at FF was
  then 6.5 ps, and the sign-off still read -0.8 ps on the same path: at global route the path had more than
  12 ps, and lost it in detailed routing.
* base-4 takes 20 ps, which covers both losses with about 7 ps to spare. The flow's final hold at FF is
  14.6 ps and its setup at SS 142.9 ps.

Base sign-off (base-2 cluster, base-4 top)
------------------------------------------

``make signoff-jinghu_dsp SIGNOFF_ARGS=--record`` and then ``make checks CHECK_STAGE=final FINAL_LAYOUT=backend``
at commit d431ffc, with the cluster's run of base-2 (commit c254f3f, the same cluster layout):

::

    SIGNOFF PASS dsp_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SCAN SHIFT PASS: 4 of 4 chains, 1004 edges at 10.0 ns
    SCAN SHIFT PASS: 8 of 8 chains, 2684 edges at 10.0 ns
    utilization 54.14% of a 5968.2 um2 core, die 69.552 x 90.720 um
    BANK LATENCY PASS: 0 failures
    FLAT TIMING PASS: SS func

Every own check and every bad case passed (``build/checks``). This is the base that the ECO starts from: its
layouts are ``build/<level>/backend``, and its pictures ``runs/<level>_place.png``, ``runs/<level>_route.png``
and ``runs/<level>_spares.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsp_cluster`` 1.1 (signoff-3)
     - ``dsp_cluster`` base-2
     - ``jinghu_dsp`` 1.1 (signoff-3)
     - ``jinghu_dsp`` base-4
   * - setup slack, SS ``func`` (ps)
     - 63.5
     - 50.1
     - 123.7
     - 156.9
   * - hold slack, FF (ps)
     - 4.9
     - 8.9
     - 6.6
     - 7.5
   * - clock latency, mean (ps) / skew (ps) / port skew (ps)
     - 152 / 21.7 / 9.8
     - 153 / 22.0 / 11.2
     - 330 / 15.5 / 4.6
     - 346 / 29.1 / 11.2
   * - power (mW) / static drop
     - 8.92 / 0.22%
     - 8.90 / 0.22%
     - 78.0 / 1.50%
     - 78.0 / 1.51%
   * - placed cells (spares among them)
     - 14,298
     - 14,286 (225)
     - 34,867
     - 34,765 (540)
   * - SLVT share, final layout
     - 2.9%
     - 2.8%
     - 3.9%
     - 4.2%

Flat timing across both levels (``scripts/flat_timing.tcl``): setup +41.3 ps at SS, hold +2.3 ps at FF,
insertion 378.4 ps, skew 39.1 ps, and 90.7 ps from the earliest early to the latest late arrival with the 5%
derate (limits 595 and 100 ps). In 1.1 these were +64.1, +5.8, 366.9, 23.0 and 77.2. The wider clusters moved
their clock pins 0.432 um towards the spine, and the top's tree was built again around them.

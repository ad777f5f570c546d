par-signoff-1
=============

Sign-off of the parity derivative in the working tree, ``make signoff-par`` on the layouts of
par-cluster-route-1 and par-top-route-2 with ``signoff/dsp_cluster-par.toml`` and
``signoff/jinghu_dsp-par.toml``, then the project's own checks and the spare checks with ``VARIANT=par``. Three
rounds, from commit 65aa58f to bbb6648.

.. list-table::
   :header-rows: 1

   * - round
     - inputs
     - result
   * - 1
     - the layouts as routed; the top's ``[frozen]`` against revision 3's final DEF, with ``fakeram7_256x32``
       named as a macro of the configuration
     - ``dsp_cluster-par`` 28 passed, failed ``record`` only (no row yet). ``jinghu_dsp-par`` 29 passed, failed
       ``levels`` (the cluster's report says FAIL, for its record) and ``record``; ``frozen`` passed: 0 changes
       of pins, pin order and outline
   * - 2
     - the cluster's own constraint for ``perr`` written so that the port slack check reads it as a group
       (commit cad67c1); both levels synthesized and laid out again
     - the cluster's netlist and GDS byte for byte those of round 1 (sha256 6eb35cd8... and 663fc255...);
       ``dsp_cluster-par`` 28 passed, failed ``record`` only, and make stopped there
   * - 3
     - the same, ``SIGNOFF_ARGS=--record``
     - SIGNOFF PASS at both levels; every own check passes and every bad case fails as expected; the spare
       checks pass

Without the macro entry, the frozen check of the top stopped before comparing anything, because it reads its
start DEF with the configuration's macros and revision 3's tile instantiates ``fakeram7_256x32``, which the
derivative does not use. Naming that macro lets the command read the start, so the command itself holds the
derivative's pins, pin order and outline to revision 3's tile, and the own comparison that first stood in for
it was dropped (commit 024e26b).

Sign-off, round 3
-----------------

::

    SIGNOFF PASS dsp_cluster-par: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-par: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3 (rev3-signoff-1)
     - parity derivative
   * - cluster setup at SS / hold at FF
     - +43.3 / +7.1 ps
     - +49.4 / +8.7 ps
   * - top setup at SS / hold at FF
     - +156.9 / +7.5 ps
     - +69.6 / +16.4 ps
   * - ``equiv`` and ``rtl``, cluster
     - 3,604 next states
     - 3,665 of 3,665 next states, 3,663 of 3,663 clocks and resets, 123 of 123 outputs, 90 of 90 macro inputs
   * - ``equiv`` and ``rtl``, top
     - 5,109 next states
     - 5,438 of 5,438 next states, 5,429 of 5,429 clocks and resets, 67 of 67 outputs, 1,387 of 1,387 macro
       inputs
   * - ``frozen``, top, against revision 3's final DEF
     - (against its base)
     - 0 changes of pins, pin order and outline
   * - coverage, lines / branches
     - cluster 100% / 99.2%, top 99.5% / 98.9%
     - cluster 100% / 99.4%, top 99.6% / 99.1%
   * - mutants, all / control
     - 29 of 30 / 20 of 20 at each level
     - 29 of 30 / 20 of 20 at each level; the survivors are those of the row product, a lost reset of
       ``u_mul.sum_valid_q`` in the cluster and the register bridge's address capture at the top
   * - static drop, cluster / top
     - 0.22% / 1.51%
     - 0.219% / 1.562% (VSS, at ``u_bank0``), with 3.2, 8.0 and 2.0 mW per macro
   * - power on the workload at TT, cluster / tile
     - 8.916 / 78.00 mW
     - 8.646 / 80.24 mW
   * - cells after synthesis, cluster / top
     - 12,149 / 19,876
     - 12,420 / 21,806 (as the sign-off counts them)

The cluster's one uncovered branch is the ``else`` of the clip registers' advance term in ``dsp_cluster.sv``,
which revision 3's patch wrote.

Own checks
----------

``make VARIANT=par checks CHECK_STAGE=final FINAL_LAYOUT=backend``: scan shift through 4 of 4 chains in the
cluster and 8 of 8 at the top; the four-state reset check with no unknown control value, ``PERR``,
``PERR_CTRL``, ``CLIP`` and ``STATUS`` read as known after reset at both levels; SLVT share within 28%; the
cluster at 54.15% of a 6,197.8 um2 core and both channels 10.296 um; bank latency with no failure; flat
timing in both modes at SS and FF. Every bad case fails as expected, the derivative's own
(``check-reset-x-perr-bad``, a copy of the RTL whose ``PERR`` sticky bits have no reset) among them. The spare
checks give 1.65% of the cluster's cells and 1.66% of the top's.

Port slacks of the cluster against the 778 ps budget (``make VARIANT=par port-slacks``) are in
*Parity derivative* of ``doc/integration.rst``; the new ``perr`` output has +143.3 ps of setup at SS and +38.6 ps of hold at FF.

Not run here
------------

The bench patch changed after the sources of round 3 were taken (commit 33b9872, a test that answers a mutant
survivor in the parity logic); the release run signs off with it.

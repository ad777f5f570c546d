rev3-signoff-1
==============

Sign-off of revision 3 of the row product in the working tree: ``make signoff-rev3`` on the layouts of
rev3-eco-1, with ``signoff/dsp_cluster-rev3.toml`` and ``signoff/jinghu_dsp-rev3.toml``, then the project's own
checks with ``REVISION=3``. Three rounds.

.. list-table::
   :header-rows: 1

   * - round
     - layouts
     - result
   * - 1
     - the lists as first written, clip registers of ALU 0 and 1 on a clock-gate leaf
     - ``dsp_cluster-rev3`` 29 passed, failed ``record`` only (no row in ``runs/signoff.csv`` yet); stopped there
   * - 2
     - the same, ``SIGNOFF_ARGS=--record``
     - SIGNOFF PASS at both levels; own flat timing failed at SS: derated clock spread 120.8 ps over 100 ps
       (``runs/rev3-eco-1.rst``, *The first build*)
   * - 3
     - both flops on register leaves, ``--record``
     - SIGNOFF PASS at both levels, every own check passes, every bad case fails as expected, 19 minutes

The rows of round 3 are in ``runs/signoff.csv``.

Sign-off, round 3
-----------------

::

    SIGNOFF PASS dsp_cluster-rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-rev3: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2 (signoff-4)
     - revision 3
   * - cluster setup at SS / hold at FF
     - +50.1 / +8.9 ps
     - +43.3 / +7.1 ps
   * - top setup at SS / hold at FF
     - +156.9 / +7.5 ps
     - +156.9 / +7.5 ps
   * - ``equiv`` and ``rtl``, cluster
     - 3,602 registers
     - 3,604 of 3,604 next states, 3,602 of 3,602 clocks and resets, 122 of 122 outputs
   * - ``equiv`` and ``rtl``, top
     - 5,109 registers
     - 5,109 of 5,109 next states, 67 of 67 outputs
   * - ``frozen`` (base layers, pins, pin order, outline against the base layout)
     - 0 changes
     - 0 changes at both levels; 60 nets rerouted in the cluster, 18 at the top
   * - mutants, all / control
     - 29 of 30 / 20 of 20 at each level
     - 29 of 30 / 20 of 20 at each level, the same survivors
   * - clock slew at TT, worst
     - not in the record of signoff-4
     - cluster 40.9 ps at ``spare_01_dffasrhqn_2/CLK``, top 33.3 ps (at most 60)
   * - power on the workload at TT
     - cluster 8.905 mW, tile 77.96 mW
     - cluster 8.916 mW, tile 78.00 mW
   * - static drop
     - cluster 0.22%, top 1.51%
     - cluster 0.22%, top 1.51%

Own checks, round 3
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 4 of 4 chains in the cluster, 8 of 8 at the top
   * - four-state reset
     - 0 unknown control values at both levels; ``CLIP`` of every cluster read as 0 after reset
   * - bank and link latency
     - 0 failures (7 cycles for every bank, 2 for the link)
   * - flat timing of both levels, ``func``
     - setup +23.8 ps at SS, hold +2.1 ps at FF; insertion 378.4 ps, spread 38.8 ps, 90.6 ps derated
   * - flat timing, ``shift``
     - setup +235.8 ps at SS, hold +2.1 ps at FF
   * - SLVT share
     - cluster 2.8%, top 4.2% (final layouts)
   * - utilization and channels
     - cluster 54.14% of 5,968.2 um2, top 62.84%
   * - spares
     - cluster 24 of 195 spare gates and flops used, 171 left; top 5 of 468, 463 left
   * - used spare flops outside the chains
     - 4 in each cluster, 112 stuck-at faults on 56 pins of 16 cells that no chain observes
       (``build/checks-rev3/spare_faults_dsp_cluster.txt``); none at the top
   * - abutment of two tiles in a row
     - 276 nets, 0 violations, hop +308.1 ps setup at SS, +86.6 ps hold at FF
   * - port slacks against the 778 ps budget (``make REVISION=3 port-slacks``)
     - cluster inputs +47.3 ps at the worst (shared memory), configuration outputs +118.0 ps; hold +7.4 ps
       (configuration inputs)

The flat setup of +23.8 ps is the operand select into ``alu0_q[31]`` through the adder bits that the clip
register of ALU 0 taps (+41.3 ps for revision 2 in signoff-4). The flat hold is the same path as in revision 2,
inside ``u_cluster1``.

Not run
-------

The hand-off of revision 3 ran after this, as rev3-handoff-1. The DRC deck reads sampled windows as before.

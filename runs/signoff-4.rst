signoff-4
=========

The release run of 1.2. A clean clone of commit 952656f ran ``make signoff SIGNOFF_ARGS=--record`` on 15
cores: both levels from RTL to GDS, the ECO ``eco/layout_revision`` applied to each routed base, the whole
sign-off of the ECO'd cluster and then of the ECO'd top, and ``make checks CHECK_STAGE=final FINAL_LAYOUT=eco``.
It took 37 minutes. Its final DEFs, the bases' and the ECO'd ones, are byte for byte those of the working
tree's runs base-2, base-4 and eco-1. With ``SIGNOFF_ARGS=--record`` the run wrote the ECO rows of
``runs/signoff.csv``.

::

    SIGNOFF PASS dsp_cluster-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SCAN SHIFT PASS: 4 of 4 chains, 1004 edges at 10.0 ns
    SCAN SHIFT PASS: 8 of 8 chains, 2684 edges at 10.0 ns
    RESET X PASS: 0 unknown control values over 585.5 ns
    BANK LATENCY PASS: 0 failures
    utilization 54.14% of a 5968.2 um2 core, die 69.552 x 90.720 um
    FLAT TIMING PASS: SS func
    FLAT TIMING PASS: FF func

The lock check has nothing to judge in a clone that has no lock folder beside it. In the working tree the
same locked files pass (``make signoff-base`` of base-4).

A first clone, of commit d431ffc, stopped the top's ``frozen`` check: ``make signoff`` had built only the
base's routed database, which the ECO reads, and not the base's final DEF that ``frozen`` starts from
(``frozen.start: there is no file build/jinghu_dsp/backend/6_final.def``). Commit 952656f makes the top's ECO
sign-off wait for that layout, and this clone was started afresh from it.

Frozen
------

.. list-table::
   :header-rows: 1

   * - level
     - start
     - kept
     - cells added / removed / resized / moved
     - nets rerouted
   * - ``dsp_cluster``
     - routed base before fill (``backend/5_route.def``), fill cells excepted
     - ports, netlist, clock tree, logic, placement, base layers, pins, pin order, outline
     - 0 / 0 / 0 / 0
     - 0
   * - ``jinghu_dsp``
     - base's final layout (``backend/6_final.def``)
     - base layers (fill included), pins, pin order, outline
     - 0 / 0 / 0 / 0
     - 8

The top's eight nets are the seven that the change list touched and one that the router moved beside them.
``equiv`` proves the ECO'd top equal, register by register (5,109 next states), to the synthesis of the
patched RTL, and ``rtl`` to the patched RTL itself.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (signoff-3)
     - base (base-2, base-4)
     - ECO'd (signoff-4)
   * - cluster setup at SS / hold at FF (ps)
     - 63.5 / 4.9
     - 50.1 / 8.9
     - 50.1 / 8.9
   * - top setup at SS / hold at FF (ps)
     - 123.7 / 6.6
     - 156.9 / 7.5
     - 156.9 / 7.5
   * - top clock latency, mean / skew / port skew (ps)
     - 330 / 15.5 / 4.6
     - 346 / 29.1 / 11.2
     - 346 / 29.1 / 11.2
   * - flat setup at SS / hold at FF (ps)
     - 64.1 / 5.8
     - 41.3 / 2.3
     - 41.3 / 2.3
   * - flat insertion / skew / derated spread at SS (ps)
     - 366.9 / 23.0 / 77.2
     - 378.4 / 39.1 / 90.7
     - 378.4 / 39.1 / 90.7
   * - static drop, cluster / top
     - 0.22% / 1.50%
     - 0.22% / 1.51%
     - 0.22% / 1.51%
   * - power, cluster / top (mW)
     - 8.92 / 78.0
     - 8.905 / 77.9555
     - 8.905 / 77.9555

The ECO changes none of these beyond the last digit of the top's power (77.95551 to 77.95553 mW). Its touched
nets lie in the register port, in the ``reg_clk`` domain, whose paths are far from the worst of either clock.
The worst paths through them, from the ECO stage's timing on its own extraction, are the synchronized port
reset into ``rdata_q[1]`` with 4,307.1 ps of setup slack at SS, and the scan shift from ``addr_q[0]`` into
``rdata_q[3]`` with 32.8 ps of hold at FF (``runs/eco-1.rst``).

Against 1.1, the base's top has 33 ps more setup slack and the same hold, and the flat timing has 23 ps less
setup, 3.5 ps less hold and 13.5 ps more derated spread, still inside the 100 ps target. The clusters' clock
pins moved 0.432 um towards the spine with the wider cluster, and the top's tree was built again around them.

col-signoff-1
=============

The working tree's sign-offs of the column derivative, each ``make VARIANT=col signoff-dsp_cluster`` and then
``make VARIANT=col signoff-jinghu_dsp``, with ``signoff/dsp_cluster-col.toml`` and ``signoff/jinghu_dsp-col.toml``
(the derivative's locked limits, the 900 MHz modes and cluster port budget, the level's common file, and for the
tile its own supply points). Three rounds, on the layouts of :doc:`col-cluster-route-1` and
:doc:`col-top-route-1`.

::

    round           layouts                                     result
    col-signoff-1   col-cluster-route-1, col-top-route-1        cluster: record only (no rows yet), then PASS with
                                                                --record; tile: FAIL lvs (wells)
    col-signoff-2   col-cluster-route-2                          cluster: FAIL electrical (slew on the scan enable
                                                                tree); the tile's was stopped
    col-signoff-3   col-cluster-route-3, col-top-route-4        PASS at both levels, with --record

The first run of the cluster failed only ``record``, since ``runs/signoff.csv`` had no row for
``dsp_cluster-col`` yet; the same layout then passed with ``SIGNOFF_ARGS=--record``. The tile's lvs found 149
n-wells that reached no tap (``fail wells``, at x = 82.188 um, see :doc:`col-top-route-1`). The cluster's second
layout failed ``electrical``: ``slew/func/SS`` and ``slew/shift/SS``, 37 pins over, worst
``u_hist_port.operand_q[12]/SE`` at 0.3392 ns against 0.32 ns (:doc:`col-cluster-route-1`).

col-signoff-3
-------------

``make VARIANT=col signoff-dsp_cluster SIGNOFF_ARGS=--record`` then ``make VARIANT=col signoff-jinghu_dsp
SIGNOFF_ARGS=--record`` at commit c82000f, which wrote the derivative's rows of ``runs/signoff.csv``:

::

    SIGNOFF PASS dsp_cluster-col: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-col: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``frozen`` has nothing to judge (the derivative has no ECO), the kit has no antenna rules, no view is listed as
rebuilt and no fault is listed; the cluster holds no hardened block, so ``levels`` applies to the tile, where
it reads the cluster's report as PASS. ``lock`` passes at both levels (53 locked files). The surviving mutants
are the row product's: ``rtl/cluster_mul.sv:21`` in the cluster and ``rtl/reg_bridge.sv:89`` in the tile.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster
     - tile
   * - setup, func, SS
     - +35.0 ps, ``link_in[32]`` to ``link_q[26]``
     - +76.3 ps, ``u_shm.u_central.bank_count[6]`` to ``u_shm.u_stall_ctrl.owed_q[2]``
   * - hold, FF (func and shift)
     - +9.6 ps, ``cfg_addr[5]`` to ``u_cfg.addr_q[5]``
     - +13.8 ps, ``reg_wdata[19]`` to ``u_reg_port.wdata_q[19]`` (``reg_clk``)
   * - hold, SS
     - +31.6 ps
     - +47.7 ps
   * - die area
     - 6,363.9 um2 (goal at most 6,400)
     - 54,195.6 um2 (goal at most 55,435)
   * - power on the workload, TT
     - 8.945 mW (macros 6.651, leakage 0.276)
     - 77.92 mW (macros 69.69, leakage 1.188)
   * - static drop
     - 0.223% (1.56 mV, limit 1.0%)
     - 1.397% (9.78 mV, limit 2.0%), from the 48 bump points of ``[power]``
   * - cells after synthesis
     - 12,057
     - 20,520
   * - bench
     - 4 MAC/cycle, 3 cycles/sample, 2,486 cycles of the workload
     - the same

Own checks on these layouts
---------------------------

``make VARIANT=col checks CHECK_STAGE=final FINAL_LAYOUT=backend``, the spare checks, ``make VARIANT=col
port-slacks port-slacks-tile FINAL_LAYOUT=backend`` and the hand-off (:doc:`col-handoff-1`), at commit c82000f:

* Scan shift through all 4 cluster chains (1,004 edges) and all 8 tile chains (2,684 edges) on the final
  netlists; four-state reset: 0 unknown control values at both levels.
* SLVT share: cluster 2.8% of 14,153 cells, tile 2.8% of 34,426 cells (cap 28%).
* Utilization 53.78% of the cluster's core; channels 10.824 um (at most 12).
* Bank latency: 0 failures (7 cycles for every bank, 2 cycles a link hop).
* Flat timing of the tile with the cluster in its four places: at SS in func, setup +48.1 ps, hold +32.2 ps,
  insertion 365.0 ps (at most 595), skew 27.3 ps, 80.0 ps from the earliest early to the latest late arrival
  with the derate (at most 100); at FF in func, hold +10.7 ps from
  ``u_cluster1/g_rf[1].u_regfile.g_entry[25].word_q[21]`` into ``g_entry[27].word_q[20]``, insertion 247.5 ps,
  derated spread 53.5 ps; shift mode at SS setup +195.4 ps and at FF hold +10.7 ps. All four sessions pass.
* Spares: cluster 16 groups, tile 29 groups, 1.83% and 1.38% of the placed cells; both pass.
* Port slacks per interface (SS setup, FF hold): every group passes at both levels (*Port slacks per
  interface* below, and the partition budget table in ``doc/integration.rst``).
* The bad cases of these checks fail as expected, but the flat timing check's: its derated clock, which had met
  setup by 5.3 ps on the first column layout, missed it on this one, and the bad case asked for the finding
  list of one layout. Commit 176475c holds each bad input to the findings it is made for; the run of
  ``make checks`` stopped there and did not reach the congestion reading's bad case and the column's own bad
  cases, which the release run makes.

Port slacks per interface
-------------------------

``make VARIANT=col port-slacks port-slacks-tile FINAL_LAYOUT=backend`` on the layouts of col-signoff-3 (each level
timed alone with its own SPEF, one session a level and corner, ``scripts/port_slacks.tcl``): the worst setup
slack at SS and hold slack at FF of each interface group. All groups pass.

::

    where                group              setup SS   hold FF    ports
    cluster pins (top)   operation_inputs     +418.6     +72.7    396 pins of 4 clusters
    cluster pins (top)   link_inputs          +510.0     +72.6    132 pins of 4 clusters
    cluster pins (top)   shared_inputs        +610.2     +72.0    132 pins of 4 clusters
    cluster pins (top)   config_inputs        +184.8     +77.5    184 pins of 4 clusters
    cluster pins (top)   scan_inputs          +447.4     +76.3    16 pins of 4 clusters
    tile ports           sample_in_inputs     +360.6     +25.1    33 ports on the north edge
    tile ports           sample_out_outputs   +154.0     +43.5    33 ports on the south edge
    tile ports           scan_inputs          +302.4     +15.9    8 ports on the west edge
    tile ports           scan_outputs         +107.3     +74.4    8 ports on the west edge
    tile ports           register_inputs     +2605.8     +13.9    50 ports on the west edge
    tile ports           register_outputs    +2393.7     +54.7    33 ports on the west edge
    cluster ports        operation_inputs     +124.7      +9.6    99 ports
    cluster ports        link_inputs           +33.9     +13.4    33 ports
    cluster ports        link_outputs         +140.4     +34.6    33 ports
    cluster ports        shared_inputs         +51.9     +13.5    33 ports
    cluster ports        shared_outputs        +97.8     +31.7    56 ports
    cluster ports        config_inputs        +124.4      +9.5    46 ports
    cluster ports        config_outputs       +103.2     +39.2    33 ports
    cluster ports        scan_inputs          +126.5     +11.3    4 ports
    cluster ports        scan_outputs         +120.8     +46.1    4 ports
    tile ports           sample_in_outputs    +146.1     +73.2    1 port on the north edge
    tile ports           sample_out_inputs    +172.9     +22.4    1 port on the south edge

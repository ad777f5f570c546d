1ghz-handoff-1
==============

The hand-off set of the 1.0 GHz grade, built in the working tree at commit 8c7bfb4 with this command:

``make GRADE=1ghz handoff HANDOFF_RUN_dsp_cluster=1ghz-cluster-route-1 HANDOFF_RUN_jinghu_dsp=1ghz-top-route-2``

A grade has no ECO, so the set takes the base layouts in ``build/1ghz/<level>/backend`` (commit 0573c2a): the
cluster of :doc:`1ghz-cluster-route-1` and the tile of 1ghz-top-route-2 (:doc:`1ghz-top-route-1`), the layouts
that :doc:`1ghz-signoff-1` signed off. No ``HANDOFF_COMMIT_<level>`` was given, so each manifest names the
hand-off commit as the layout commit too. The files that the layouts' stage stamps name, 14 for the cluster and
13 for the tile, are all as in that commit, although the layouts were built at commits up to 4e37456. The flat
timing logs that the set takes are those of ``build/1ghz/checks/flat_timing``, from
``make GRADE=1ghz check-flat-timing FINAL_LAYOUT=backend`` on the same layouts.

The twelve stand-alone SDCs, the tile's three models, the checks and the manifests were written, 17 files for
the cluster and 21 for the tile::

    manifest of dsp_cluster: 17 files, run 1ghz-cluster-route-1, layout commit 8c7bfb469451, stamped files differing from it: 0
    manifest of jinghu_dsp: 21 files, run 1ghz-top-route-2, layout commit 8c7bfb469451, stamped files differing from it: 0

Each manifest also says that the hand-off scripts are those of commit 8c7bfb4 without local changes. The
cluster's GDS, netlist and SPEF come from ``build/1ghz/dsp_cluster/backend``, and its abstract and models from
``build/1ghz/dsp_cluster/views``. The tile's GDS, netlist and SPEF come from ``build/1ghz/jinghu_dsp/backend``,
and its abstract and models were written from that layout. The three SPEF files of each level are the same file.
The GDS of both levels and the cluster's abstract and three models have the sha256 that the top's sign-off
report lists among its inputs. The tile's final DEF, which the seam check read, is the one that the sign-off
read.

Read-back
---------

::

    lef dsp_cluster.lef: 69.552 x 90.720 um, 343 signal pins, 2 supply pins, 12 obstructions on 12 layers
    path SS: link_in[0] to u_view/link_in[0], setup 27.6 ps against clk
    path SS: clk to link_out[0], 249.8 ps
    path FF: clk to link_out[0], 148.3 ps
    HANDOFF READ BACK PASS: dsp_cluster
    lef jinghu_dsp.lef: 288.360 x 192.240 um, 172 signal pins, 2 supply pins, 16424 obstructions on 15 layers
    path SS: s_in_data[0] to u_view/s_in_data[0], setup -163.8 ps against clk
    path SS: clk to s_out_data[0], 478.9 ps
    path FF: clk to s_out_data[0], 292.3 ps
    HANDOFF READ BACK PASS: jinghu_dsp

The cluster's abstract is byte for byte that of handoff-3, since the grade keeps the 900 MHz outline and pins.
The tile's abstract keeps its outline, its pins and the same 99 metal rectangles on M1 to M9 as handoff-3.
Its implant layers, which follow the cells of the layout, hold 768 fewer rectangles.

Stand-alone SDCs
----------------

All 72 comparisons of the source and the written SDC agree to 0.001 ps (``sdc_comparison.txt``). Each written
SDC sets ``clk_period`` to 1000. The worst slacks of ``func`` at SS and FF, on the router's own timer:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``dsp_cluster``
     - 35.499
     - 30.661
     - 173.851
     - 6.750
   * - ``jinghu_dsp``
     - 61.787
     - 48.981
     - 257.007
     - 14.320

Flat timing
-----------

The set carries the four flat timing logs of both final netlists with their SPEF, byte for byte those of
``build/1ghz/checks/flat_timing``. The own checks run after the sign-off (:doc:`1ghz-signoff-1`) wrote the same
four logs again, byte for byte. Each log names the sha256 of the netlists and SPEF it read, and they are those
of the files in the set::

    setup worst slack 35.5 ps, total negative slack 0.0 ps
    insertion 373.2 ps at u_shm.u_bank_stage.deferral_data[98]$_DFF_P_/CLK
    skew 35.9 ps
    derated skew 88.1 ps, from the earliest early to the latest late arrival
    FLAT TIMING PASS: SS func
    hold worst slack 5.8 ps, total negative slack 0.0 ps
    insertion 248.2 ps at u_shm.u_bank_stage.deferral_data[98]$_DFF_P_/CLK
    skew 22.6 ps
    derated skew 56.0 ps, from the earliest early to the latest late arrival
    FLAT TIMING PASS: FF func

Abutment
--------

``make check-abutment`` on this set's abstract and models, with ``clk`` at 1000 ps::

    row: 576.720 x 196.272 um, south margin 4.032 um
    corridor: 0 obstructions of the abstract on M4 reach into it
    corridor: 0 obstructions of the abstract on M5 reach into it
    register port: 85 ports from x 277.644 to 285.708 in the west tile's corridor, 0 pins off the west edge within the corridor's height
    detailed route: 0 violations
    DRC check: 0 violations
    nets: 123, 1699.616 um of wire, 34 joined pin to pin at the seam
    ABUTMENT ROUTE PASS
    worst setup slack at SS: 291.2 ps, u_east/s_in_ready -> u_west/s_out_ready, over 34 hop nets
    worst hold slack at FF: 78.5 ps, u_west/s_out_data[0] -> u_east/s_in_data[0], over 34 hop nets
    the abutment check fails the register pin behind the neighbour's strip as expected

The row's route is that of handoff-3 to the um (M3 112, M4 568, M5 997, M6 4, M7 15), since pins, corridor and
abstract metal did not change. The router again warned that the two abstracts meet at the seam.

The hop's setup at SS fell from 308.1 ps at 1111 ps (handoff-3) to 291.2 ps at 1000 ps. Its required time
came 96.1 ps earlier, and ``s_in_ready`` now reaches the seam 628.6 ps after the row clock, 79.2 ps earlier than
the 707.8 ps of handoff-3. The hold of the hop at FF fell from 86.6 to 78.5 ps. Its worst path is now
``s_out_data[0]``, which arrives 268.1 ps after the row clock against 189.7 ps required.

Seam
----

``scripts/check_seam.tcl`` on the tile's final DEF (``build/1ghz/jinghu_dsp/backend/6_final.def``)::

    M2  half spacing 0.009 um, west 48 within 0.1 um of which 0 excepted, closest other 0.031 um (via of reg_clk)
    M3  half spacing 0.009 um, west 86 within 0.1 um of which 0 excepted, closest other 0.036 um (wire of reg_addr[10])
    M4  half spacing 0.012 um, west 325 within 0.1 um of which 296 excepted, closest other 0.025 um (via of reg_addr[10])
    M8  half spacing 0.020 um, west 35 within 0.1 um of which 35 excepted, closest other 2.819 um (supply via of VSS)
    straps at the edges: 70
    pins at the edges: 153, 68 facing their complement, 85 facing the corridor
    corridor: no shape of the tile on M4
    shapes that meet across the seam: 171
    SEAM PASS

The closest shape on the west edge that is no excepted pin, strap or joining wire lies 0.025 um away on M4 (a
via of ``reg_addr[10]``), as close as in handoff-3, against half a spacing of 0.012 um. On M5 and M6 the closest
are 0.048 and 0.037 um. On the east edge the closest is 0.049 um, on M2 (a via of ``s_out_data[13]``), against
0.037 um in handoff-3.

Bad cases
---------

Each failed as expected, with exactly its findings.

* The read-back fails the broken views: the cluster's SS model cut short cannot be read, a pin taken out of
  its abstract differs from its TT and FF models, and the tile's FF model in place of TT is no faster.
* The SDC comparison fails a cluster SDC without clock uncertainty on all six figures of ``func`` at SS.
* The flat timing logs are refused with a changed sha256 (of the cluster's netlist) and with a missing one (of
  the tile's SS SPEF).
* The abutment check fails ``reg_addr[5]`` moved behind the neighbour's strip, where global routing overflows
  75 edges on that net alone.
* The seam check fails a hand-made layout with a wire and a lone strap at the east edge (``SEAM FAIL 2
  findings``).

Beside 1.2
----------

.. list-table::
   :header-rows: 1

   * - figure
     - handoff-3 (1.2, 900 MHz)
     - 1ghz-handoff-1 (1.0 GHz)
   * - cluster abstract
     - 69.552 x 90.720 um
     - the same file
   * - tile abstract, obstructions
     - 17,192
     - 16,424
   * - cluster model, setup into ``link_in[0]`` at SS, TT, FF (ps)
     - 34.5, 5.3, -5.4
     - 27.6, 0.6, -10.0
   * - cluster model, clock to ``link_out[0]`` at SS, TT, FF (ps)
     - 252.3, 186.3, 150.3
     - 249.8, 183.9, 148.3
   * - tile model, setup into ``s_in_data[0]`` at SS, TT, FF (ps)
     - -106.9, -113.3, -113.1
     - -163.8, -144.8, -130.6
   * - tile model, clock to ``s_out_data[0]`` at SS, TT, FF (ps)
     - 525.1, 390.1, 317.3
     - 478.9, 357.8, 292.3
   * - worst ``func`` setup at SS / hold at FF, cluster (ps)
     - 41.337 / 9.760
     - 35.499 / 6.750
   * - worst ``func`` setup at SS / hold at FF, tile (ps)
     - 136.788 / 9.065
     - 61.787 / 14.320
   * - flat setup at SS / hold at FF (ps)
     - 41.3 / 2.3
     - 35.5 / 5.8
   * - flat insertion at SS / FF (ps)
     - 378.4 / 252.2
     - 373.2 / 248.2
   * - flat skew at SS / FF (ps)
     - 39.1 / 25.4
     - 35.9 / 22.6
   * - derated spread at SS / FF (ps)
     - 90.7 / 57.4
     - 88.1 / 56.0
   * - row, nets and wire
     - 123, 1,699.6 um
     - 123, 1,699.6 um
   * - hop setup at SS / hold at FF (ps)
     - 308.1 / 86.6 at 1111 ps
     - 291.2 / 78.5 at 1000 ps
   * - seam, shapes that meet across it
     - 171
     - 171

Not checked
-----------

The set was built in the working tree; no clean clone has built the grade or its set. The DRC deck was not run
on a merged row of two tiles, and the seam check judges the plain spacing of each layer only. The row's route
leaves out its supply, the first tile's register port from the west and the scan pins, as in handoff-2 and
handoff-3. The set was written before commit aad578a, so its SDCs lack the line that says the period is written
as a number for the set: above ``set clk_period 1000`` stands only the comment copied from the source, which
says that make sets ``CLK_PERIOD_PS``. The figure itself is the grade's.

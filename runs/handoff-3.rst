handoff-3
=========

The hand-off set of release 1.2, built with ``make handoff`` in the working tree at commit 952656f from the
ECO'd layouts in ``build/<level>/eco``. The cluster's layout is that of run base-2 (commit c254f3f), whose
empty change list leaves it as it was, and the tile's is the ECO'd top of run eco-1 (commit d431ffc). The runs
and layout commits were given to make as ``HANDOFF_RUN_<level>`` and ``HANDOFF_COMMIT_<level>``. The flat
timing logs that the set takes come from ``make checks CHECK_STAGE=final FINAL_LAYOUT=eco``, run just before on
the same layouts. Every own check passed there, and each bad case failed as expected.

The cluster's ECO stage ran first and copied the routed base (``rerouted: none, the base is copied``). Then the
twelve stand-alone SDCs, the tile's three models, the checks and the manifests were written, 17 files for the
cluster and 21 for the tile::

    manifest of dsp_cluster: 17 files, run base-2, layout commit c254f3f0010e, stamped files differing from it: 0
    manifest of jinghu_dsp: 21 files, run eco-1, layout commit d431ffc2111c, stamped files differing from it: 0

Each manifest also says that the hand-off scripts are those of commit 952656f without local changes. The
cluster's GDS, netlist and SPEF come from ``build/dsp_cluster/eco`` and its abstract and models from
``build/dsp_cluster/views``. The tile's GDS, netlist and SPEF come from ``build/jinghu_dsp/eco``, and its
abstract and models were written from that layout. The three SPEF files of each level are the same file.

The release run signoff-4 built the same layouts in its clean clone of commit 952656f. Its ECO'd final DEF,
netlist, GDS and SPEF of both levels, and the cluster's abstract and models, are the same bytes as the files
of this set, so the set stands for the layouts that signoff-4 signed off. Its flat timing logs match those
of the set line for line but for the paths of the files they read, with the same sha256.

Read-back
---------

::

    lef dsp_cluster.lef: 69.552 x 90.720 um, 343 signal pins, 2 supply pins, 12 obstructions on 12 layers
    path SS: link_in[0] to u_view/link_in[0], setup 34.5 ps against clk
    path SS: clk to link_out[0], 252.3 ps
    path FF: clk to link_out[0], 150.3 ps
    HANDOFF READ BACK PASS: dsp_cluster
    lef jinghu_dsp.lef: 288.360 x 192.240 um, 172 signal pins, 2 supply pins, 17192 obstructions on 15 layers
    path SS: s_in_data[0] to u_view/s_in_data[0], setup -106.9 ps against clk
    path SS: clk to s_out_data[0], 525.1 ps
    path FF: clk to s_out_data[0], 317.3 ps
    HANDOFF READ BACK PASS: jinghu_dsp

The cluster's abstract is 0.432 um wider and keeps its 343 signal pins and 12 obstructions. The tile's
abstract keeps its outline, its pins and its metal obstructions, the same 99 rectangles on M1 to M9 as in
handoff-2. The 209 more rectangles are on the implant layers, which follow the cells of the new layout.

The tile's clock to output rose from 466.3 to 525.1 ps at SS. The registers that drive the stream outputs
are clocked later in this layout. The release run's sign-off of these layouts (signoff-4) puts the clock of
``u_stream_out.data_q[0]`` at 356.1 ps at SS, against 326.4 ps in signoff-3.

Stand-alone SDCs
----------------

All 72 comparisons of the source and the written SDC agree to 0.001 ps (``sdc_comparison.txt``). The worst
slacks of ``func`` at SS and FF, on the router's own timer:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``dsp_cluster``
     - 41.337
     - 31.305
     - 162.681
     - 9.760
   * - ``jinghu_dsp``
     - 136.788
     - 50.142
     - 352.799
     - 9.065

Flat timing
-----------

The set carries the four flat timing logs of both final netlists with their SPEF, byte for byte those of
``build/checks/flat_timing``. Each log names the sha256 of the netlists and SPEF it read, and they are those
of the files in the set::

    setup worst slack 41.3 ps, total negative slack 0.0 ps
    insertion 378.4 ps at u_stream_in.entry_q[4][22]$_DFFE_PP_/CLK
    earliest mean arrival 313.4 ps at u_cluster3/u_agu_shm_wr.inner_q[8]$_SDFFE_PP0P_/CLK
    latest mean arrival 352.4 ps at u_stream_in.entry_q[4][22]$_DFFE_PP_/CLK
    skew 39.1 ps
    derated skew 90.7 ps, from the earliest early to the latest late arrival
    FLAT TIMING PASS: SS func
    hold worst slack 2.3 ps, total negative slack 0.0 ps
    insertion 252.2 ps at u_stream_in.entry_q[4][22]$_DFFE_PP_/CLK
    skew 25.4 ps
    derated skew 57.4 ps, from the earliest early to the latest late arrival
    FLAT TIMING PASS: FF func

The worst setup path at SS lies inside each cluster, from ``u_hist_port.operand_q[16]`` to ``alu2_q[10]``.
The worst hold path at FF runs from ``scan_in[6]`` to ``u_decompressor.op_q[339]``. The latest clock now
reaches the input FIFO in the west column, not a cluster register, and it sets both the insertion and the
top of the skew. The derated spread of 90.7 ps is 9.3 ps under the 100 ps limit. The figures that
``runs/base-2.rst`` gives for the base layouts are the same.

Abutment
--------

``make check-abutment`` on this set's abstract and models::

    row: 576.720 x 196.272 um, south margin 4.032 um
    corridor: 0 obstructions of the abstract on M4 reach into it
    corridor: 0 obstructions of the abstract on M5 reach into it
    register port: 85 ports from x 277.644 to 285.708 in the west tile's corridor, 0 pins off the west edge within the corridor's height
    detailed route: 0 violations
    DRC check: 0 violations
    nets: 123, 1699.616 um of wire, 34 joined pin to pin at the seam
    ABUTMENT ROUTE PASS
    worst setup slack at SS: 308.1 ps, u_east/s_in_ready -> u_west/s_out_ready, over 34 hop nets
    worst hold slack at FF: 86.6 ps, u_west/s_out_data[16] -> u_east/s_in_data[16], over 34 hop nets
    the abutment check fails the register pin behind the neighbour's strip as expected

The row's route is that of handoff-2 to the um (M3 112, M4 568, M5 997, M6 4, M7 15), since pins, corridor
and abstract metal did not change. The router again warned (DRT-9957) that the two abstracts meet at the seam.

The hop's setup fell by 92.8 ps. ``s_in_ready`` now reaches the seam 707.8 ps after the row clock at SS,
against 600.7 ps in handoff-2. Its slowest path in the sign-off (signoff-4) now starts at the core reset's
synchronizer, with 266.4 ps of output setup, where in signoff-3 it was ``u_stream_in.ready_q`` with 356.2 ps.
The hold of the hop rose by 10.3 ps.

Seam
----

``scripts/check_seam.tcl`` on the ECO'd tile's final DEF (``build/jinghu_dsp/eco/6_final.def``)::

    M2  half spacing 0.009 um, west 50 within 0.1 um of which 0 excepted, closest other 0.031 um (via of reg_clk)
    M3  half spacing 0.009 um, west 89 within 0.1 um of which 0 excepted, closest other 0.036 um (wire of reg_clk)
    M4  half spacing 0.012 um, west 330 within 0.1 um of which 305 excepted, closest other 0.025 um (via of reg_wdata[14])
    M8  half spacing 0.020 um, west 35 within 0.1 um of which 35 excepted, closest other 2.819 um (supply via of VSS)
    straps at the edges: 70
    pins at the edges: 153, 68 facing their complement, 85 facing the corridor
    corridor: no shape of the tile on M4
    shapes that meet across the seam: 171
    SEAM PASS

The closest shape that is no excepted pin, strap or joining wire lies 0.025 um from the west edge on M4 (a via
of ``reg_wdata[14]``), as close as in handoff-2, against half a spacing of 0.012 um. On the east edge the
closest is 0.037 um, also on M4 (a via of ``s_out_data[22]``).

Bad cases
---------

Each failed as expected, with exactly its findings.

* The read-back fails the broken views, with the cluster's SS model cut short, a pin taken out of its
  abstract and the tile's FF model in place of TT.
* The SDC comparison fails a cluster SDC without clock uncertainty on all six figures of ``func`` at SS.
* The flat timing logs are refused with a changed sha256 (of the cluster's netlist) and with a missing one (of
  the tile's SS SPEF).
* The abutment check fails ``reg_addr[5]`` moved behind the neighbour's strip, where global routing overflows
  on that net alone.
* The seam check fails a hand-made layout with a wire and a lone strap at the east edge (``SEAM FAIL 2
  findings``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - handoff-2 (1.1)
     - handoff-3 (1.2)
   * - cluster abstract
     - 69.120 x 90.720 um
     - 69.552 x 90.720 um
   * - tile abstract, obstructions
     - 16,983
     - 17,192
   * - cluster model, setup into ``link_in[0]`` at SS, TT, FF (ps)
     - 17.2, -7.4, -15.6
     - 34.5, 5.3, -5.4
   * - cluster model, clock to ``link_out[0]`` at SS, TT, FF (ps)
     - 256.5, 189.9, 153.5
     - 252.3, 186.3, 150.3
   * - tile model, setup into ``s_in_data[0]`` at SS, TT, FF (ps)
     - -119.3, -115.3, -112.8
     - -106.9, -113.3, -113.1
   * - tile model, clock to ``s_out_data[0]`` at SS, TT, FF (ps)
     - 466.3, 348.3, 285.3
     - 525.1, 390.1, 317.3
   * - worst ``func`` setup at SS / hold at FF, cluster (ps)
     - 61.187 / 5.758
     - 41.337 / 9.760
   * - worst ``func`` setup at SS / hold at FF, tile (ps)
     - 116.894 / 5.831
     - 136.788 / 9.065
   * - flat setup at SS / hold at FF (ps)
     - 64.1 / 5.8
     - 41.3 / 2.3
   * - flat insertion at SS / FF (ps)
     - 366.9 / 248.6
     - 378.4 / 252.2
   * - flat skew at SS / FF (ps)
     - 23.0 / 17.3
     - 39.1 / 25.4
   * - derated spread at SS / FF (ps)
     - 77.2 / 51.4
     - 90.7 / 57.4
   * - row, nets and wire
     - 123, 1,699.6 um
     - 123, 1,699.6 um
   * - hop setup at SS / hold at FF (ps)
     - 400.9 / 76.3
     - 308.1 / 86.6
   * - seam, shapes that meet across it
     - 171
     - 171

Not checked
-----------

The set was built in the working tree. The release run's clone built no hand-off set, so the tile's abstract
and models were written here only. The DRC deck was not run on a merged row of two tiles, and the
seam check judges the plain spacing of each layer only. The row's route leaves out its supply, the first
tile's register port from the west and the scan pins, as in handoff-2.

handoff-2
=========

``make handoff HANDOFF_RUN_dsp_cluster=signoff-3 HANDOFF_RUN_jinghu_dsp=signoff-3`` in the clone of the
release run signoff-3, after it took commits eb24547 and 447b783 and ran ``make checks CHECK_STAGE=final``
again. It took 2.3 minutes and wrote 17 files for the cluster and 21 for the tile into ``build/handoff``, each
folder with its manifest. The clone then took the commits up to 5ff893f, which add the seam check to the
abutment check, and ran ``make handoff`` once more (1.6 minutes), which rebuilt no layout or view::

    manifest of dsp_cluster: 17 files, run signoff-3, layout commit 5ff893feb779, stamped files differing from it: 0
    manifest of jinghu_dsp: 21 files, run signoff-3, layout commit 5ff893feb779, stamped files differing from it: 0

Read-back
---------

::

    lef dsp_cluster.lef: 69.120 x 90.720 um, 343 signal pins, 2 supply pins, 12 obstructions on 12 layers
    path SS: link_in[0] to u_view/link_in[0], setup 17.2 ps against clk
    path SS: clk to link_out[0], 256.5 ps
    path FF: clk to link_out[0], 153.5 ps
    HANDOFF READ BACK PASS: dsp_cluster
    lef jinghu_dsp.lef: 288.360 x 192.240 um, 172 signal pins, 2 supply pins, 16983 obstructions on 15 layers
    path SS: s_in_data[0] to u_view/s_in_data[0], setup -119.3 ps against clk
    path SS: clk to s_out_data[0], 466.3 ps
    path FF: clk to s_out_data[0], 285.3 ps
    HANDOFF READ BACK PASS: jinghu_dsp

The cluster's views are those of handoff-1. The tile's abstract now has its obstructions by layer: M1 to M7
closed over the outline but for the corridor on M3 to M6, M8 on its straps, and the implant layers from the
cells' shapes, 16,983 rectangles in all (743 kB). Its two supply pins are the M9 straps over their whole
length. The tile's clock to output fell from 557.4 to 466.3 ps at SS with the shorter clock tree.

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
     - 61.187
     - 31.450
     - 176.042
     - 5.758
   * - ``jinghu_dsp``
     - 116.894
     - 28.934
     - 347.675
     - 5.831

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
    worst setup slack at SS: 400.9 ps, u_east/s_in_ready -> u_west/s_out_ready, over 34 hop nets
    worst hold slack at FF: 76.3 ps, u_west/s_out_data[9] -> u_east/s_in_data[9], over 34 hop nets
    the abutment check fails the register pin behind the neighbour's strip as expected

The router warned (DRT-9957) that the two abstracts' pins or obstructions meet at the seam and that its check
does not mark all of that, since the abstract closes M1 to M7 up to the edge. The seam check
(``scripts/check_seam.tcl``) therefore reads the routed tile's own shapes and holds every one, on M1 to M9, at
least half the layer's spacing from the west and east edges, but for the edge pins and the wires that join
them, which meet the neighbour's pin of the same net or the SoC's wire in the corridor, and the supply straps,
each of which meets a strap of the same net at the same height::

    M2  half spacing 0.009 um, west 54 within 0.1 um of which 0 excepted, closest other 0.031 um (via of reg_clk)
    M3  half spacing 0.009 um, west 92 within 0.1 um of which 0 excepted, closest other 0.036 um (wire of reg_addr[5])
    M4  half spacing 0.012 um, west 324 within 0.1 um of which 297 excepted, closest other 0.025 um (via of reg_addr[5])
    M8  half spacing 0.020 um, west 35 within 0.1 um of which 35 excepted, closest other 2.819 um (supply via of VSS)
    straps at the edges: 70
    pins at the edges: 153, 68 facing their complement, 85 facing the corridor
    shapes that meet across the seam: 171
    SEAM PASS

It judges the plain spacing of each layer only, not its end-of-line or width-dependent rules.

The bad cases fail as expected: the read-back of broken views, the comparison of an SDC without clock
uncertainty, the flat timing logs with a changed and a missing sha256, and the abutment check with a
register pin moved behind the neighbour's strip, and the seam check with a wire and a lone strap at the east
edge of a hand-made layout.

Not checked
-----------

The DRC deck was not run on a merged row of two tiles. The three SPEF files of each level are the same file,
since one set of extraction rules serves every corner, as in handoff-1.

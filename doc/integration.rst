Chip integration
================

``jinghu_dsp`` is a hard macro of 288.36 x 192.24 um. The SoC places the tiles in a row, all in R0, abutted at
zero gap. Samples pass from tile to tile on the stream ports of the west and east edges, which meet pin for
pin at the seam. Every tile takes its own core clock and reset at its south-west corner, its register port low
on the west edge through a corridor that its west neighbour keeps free, and its scan on the south edge.

Every product is laid out from its RTL. The row product's RTL is the frozen RTL with the clip flag's patch, so
it reads ``ID`` 0x4A480003 and has ``CLIP`` (*Row product*). Release 1.1 changed the top's layout, pins and
abstract only, and kept the RTL and the cluster of release 1.0. Release 1.2 added spare cells to both levels
(:doc:`eco`) and widened the cluster to 69.552 um within the same tile outline. The tile's pins, corridor and
supply pins are those of 1.1. Release 1.3 added a 1.0 GHz speed grade beside the 900 MHz product (*Speed
grades*), release 1.4 a column derivative for tiles stacked north to south (*Column derivative*), and release
1.6 the parity derivative, which stands in the row tile's slots with parity in every SRAM and an error log at
each level (*Parity derivative*). The figures of this document are the 900 MHz row product's where they do not
name the grade or a derivative. The row product's sign-off figures come from run signoff-4, which signed off
the ECO'd layouts of release 1.2 in a clean clone of commit 952656f (``runs/signoff-4.rst``), and its hand-off
and flat timing figures (*Neighbouring tiles*, *Clock* and *Views*) from run handoff-3, the hand-off set of the
same layouts, which also ran the abutment and seam checks (``runs/handoff-3.rst``). Figures that 1.2 did not
change keep the run that gave them. Each figure names its run, and the earlier runs are listed in
``runs/README.rst``.

Release 1.7 laid out every product again from its mended RTL (release run signoff-10, hand-off sets
handoff-5). Its figures, the sign-off slacks, flat timing, clock, port slacks, drop, power and abutment of
every product, are in the README's targets and in :doc:`release-1.7`. A figure in this document that names a
run before signoff-10 is that run's, on layouts that the 1.7 layouts replace, and was not measured again: the
outlines, pins, corridor, straps and cycle counts stand, and the slacks, powers, cell counts and wire lengths
differ by what the new layouts give. Ports, registers and protocols are in :doc:`interface` and :doc:`spec`, and the budgets
are derived in :doc:`constraints`.

Speed grades
------------

The 900 MHz product (``clk`` at 1111 ps) and the 1.0 GHz grade (``clk`` at 1000 ps) are built from the same
constraint files and flow, the grade from the frozen RTL without the clip flag. ``VARIANT`` (named ``GRADE``
before release 1.4) picks one for a make call: ``make VARIANT=1ghz ...`` builds the grade into ``build/1ghz``
and signs it off with ``signoff/<level>-1ghz.toml``, and the period comes from the grade's locked limits
(*Speed grades and the clk period* in :doc:`constraints`). The grade's hand-off takes its routed layouts in
``build/1ghz/<level>/backend``. Both levels passed their whole sign-off at the grade in run 1ghz-signoff-1
(SIGNOFF PASS ``dsp_cluster-1ghz`` and ``jinghu_dsp-1ghz``), and ``make VARIANT=1ghz handoff`` builds the
grade's set, which run 1ghz-handoff-1 built.

.. list-table:: What differs between the grades
   :header-rows: 1

   * - figure
     - 900 MHz product
     - 1.0 GHz grade
   * - ``clk`` period in ``func``
     - 1111 ps
     - 1000 ps
   * - partition budget, outside every cluster port but ``clk`` and ``scan_en`` (period - 33 - 300)
     - 778 ps
     - 667 ps
   * - ``rst_n`` bound and the bounds of the crossings between ``clk`` and ``reg_clk``, one ``clk`` period
     - 1111 ps
     - 1000 ps
   * - inside the tile after 33 ps of uncertainty, sample input / sample output (the port budgets are the
       same)
     - 628 / 578 ps
     - 517 / 467 ps
   * - RTL
     - the frozen RTL with the clip flag, ``ID`` 0x4A480003, ``CLIP`` at cluster address 0x270
     - the frozen RTL, ``ID`` 0x4A480001, 0x270 unmapped
   * - layouts handed off
     - ``build/<level>/backend``
     - ``build/1ghz/<level>/backend``
   * - hand-off set: Liberty models, SPEF, stand-alone SDCs, netlists, GDS and abstracts
     - ``build/handoff``, SDCs with ``clk_period`` 1111
     - ``build/1ghz/handoff``, SDCs with ``clk_period`` 1000
   * - sign-off, setup at SS / hold at FF, cluster and top
     - +50.1 / +8.9 ps, +156.9 / +7.5 ps (signoff-4)
     - +51.0 / +6.7 ps, +67.4 / +13.6 ps (1ghz-signoff-1)
   * - flat timing of both levels, setup at SS / hold at FF
     - +41.3 / +2.3 ps (signoff-4)
     - +35.5 / +5.8 ps (1ghz-top-route-2)
   * - flat timing at SS, insertion / skew / derated spread
     - 378.4 / 39.1 / 90.7 ps (handoff-3)
     - 373.2 / 35.9 / 88.1 ps (1ghz-top-route-2)
   * - mean clock arrival of the top's registers at SS, TT, FF
     - 346.3, 271.3, 231.5 ps (signoff-4)
     - 346.7, 271.7, 232.0 ps (1ghz-signoff-1)
   * - workload power at TT, cluster / top, SRAMs and clusters included
     - 8.905 / 77.956 mW (signoff-4)
     - 9.887 / 86.309 mW (1ghz-signoff-1)
   * - of which macros, cluster / top
     - 6.650 / 69.529 mW (signoff-4)
     - 7.337 / 77.108 mW (1ghz-signoff-1)
   * - leakage, cluster / top
     - 0.277 / 1.197 mW (signoff-4)
     - 0.281 / 1.192 mW (1ghz-signoff-1)
   * - static drop, cluster / top
     - 0.223% / 1.511% (signoff-4)
     - 0.245% / 1.671% (1ghz-signoff-1)
   * - cells RVT / LVT / SLVT, cluster
     - 12,721 / 1,162 / 403, 2.8% SLVT (base-2)
     - 12,865 / 1,105 / 514, 3.5% SLVT (1ghz-signoff-1)
   * - cells RVT / LVT / SLVT, top without the clusters
     - 31,108 / 2,212 / 1,445, 4.2% SLVT (base-4)
     - 30,969 / 2,183 / 1,127, 3.3% SLVT (1ghz-signoff-1)
   * - stream hop between two abutted tiles, setup at SS / hold at FF
     - +308.1 / +86.6 ps (handoff-3)
     - +291.2 / +78.5 ps (1ghz-handoff-1)

The cells by flavour are counted in the final DEFs by ``scripts/grade_figures.py``, as the SLVT share check
counts them, against the sign-off reports that signed those DEFs off. The 900 MHz counts are those of the
routed bases of release 1.2, which the ECO of signoff-4 left unchanged (it added, removed and resized no cell).
Most of the grade's extra power is the SRAMs', whose power the grade's locked limits scale with the clock (3.34
and 8.89 mW for each macro against 3.0 and 8.0 mW). Leakage changes by 1.3% or less: the grade's cluster has
111 more SLVT cells and its top 318 fewer. The grade's ALU loop closes by threshold voltage and sizing
(``flow/vt_policy.tcl``): its cells go to SLVT before timing-driven placement and repair gives back what the
slack allows (``runs/1ghz-cluster-place-1.rst``).

The grades share everything else that integration sees:

* the tile's outline of 288.36 x 192.24 um, the cluster's outline of 69.552 x 90.720 um with its clock pin,
  and the columns, spine, channel and east strip (*Outline and neighbours*);
* every pin of both levels, with its layer, shape, position and order. The pins of the two sets' abstracts,
  the supply pins included, are the same shapes in the LEFs of handoff-3 and 1ghz-handoff-1. The
  obstructions follow each tile's own wires (17,192 and 16,424 shapes on the same 15 layers at the top), and
  both abstracts are closed in the same way (*Views*);
* the corridor for the east neighbour's register port, the M8 and M9 straps and the M9 supply pins, and the
  bump pattern of the drop analysis;
* the row: tiles in R0 at zero gap. The abutment check of two grade tiles in 1ghz-handoff-1 routed with 0
  violations and the seam check passed;
* the clock's entry, hand-placed trunk and H-tree (*Clock*), the port budgets of the tile, the clock
  uncertainty and the derates;
* the register map but for ``ID`` and ``CLIP`` (:doc:`interface`).

A tile of the grade needs ``clk`` at 1000 ps, and its views are only those of ``build/1ghz/handoff``: the
Liberty models, SPEF, stand-alone SDCs, netlists and GDS of the 900 MHz set describe other layouts. On the set
of 1ghz-handoff-1 both read-backs passed, the comparison of source and written SDC passed at all six modes and
corners of each level with its 36 figures a level within 0.001 ps, the bad cases of the hand-off checks
failed as expected, and the manifests list 17 and 21 files. The grade's top hangs the west column's core
registers on a clock tap of their own off the trunk (*Clock* in :doc:`floorplan`), which the SoC does not see
at the ``clk`` pin.

Column derivative
-----------------

Release 1.4 added a column derivative beside the row product and its grade: the frozen RTL without the clip
flag at 900 MHz, laid out for tiles stacked north to south (*Column derivative* in :doc:`floorplan`).
``VARIANT=col`` picks it for a make call: ``make VARIANT=col ...`` builds it into ``build/col`` and signs it
off with ``signoff/dsp_cluster-col.toml`` and ``signoff/jinghu_dsp-col.toml``, which include its locked limits,
and ``make VARIANT=col handoff`` builds its hand-off set in ``build/col/handoff`` from its routed layouts in
``build/col/<level>/backend``. Both levels passed their whole sign-off in run col-signoff-3 (SIGNOFF PASS
``dsp_cluster-col``, 28 checks passed, and ``jinghu_dsp-col``, 29 passed), and run col-handoff-1 built the set
and ran its checks, the abutment and seam checks of two tiles stacked north to south included. The records are
``runs/col-cluster-route-1.rst``, ``runs/col-top-route-1.rst``, ``runs/col-signoff-1.rst`` and
``runs/col-handoff-1.rst``, and every figure of this section names its run.

.. list-table:: What differs between the row product and the column derivative
   :header-rows: 1

   * - figure
     - row product, 900 MHz
     - column derivative
   * - tile outline
     - 288.36 x 192.24 um (55,434.3 um2), 1.5:1
     - 190.08 x 285.12 um (54,195.6 um2, col-signoff-3), 1:1.5, 5,940 M4 pitches tall
   * - cluster outline
     - 69.552 x 90.720 um (6,309.8 um2)
     - 53.568 x 118.800 um (6,363.9 um2, col-signoff-3)
   * - how the tiles meet
     - in a row, west to east, all in R0 at zero gap
     - in a column, north to south, all in R0 at zero gap
   * - sample input and output
     - west and east edges, on M4, each ``s_out`` pin at the y of its ``s_in`` pin
     - north and south edges, on M5, each ``s_out`` pin at the x of its ``s_in`` pin
   * - ``clk`` and ``rst_n``
     - south edge at the south-west corner, on M3
     - west edge at the south-west corner, on M4
   * - register port
     - west edge, low, reached through the west neighbour's corridor
     - west edge at the channel's west mouth, reached from beside the column
   * - scan
     - south edge, on M3
     - west edge, on M4, where the chains begin and end
   * - corridor
     - in the east strip, for the east neighbour's register port
     - none; the abstract is closed on M1 to M7 over the whole outline
   * - supply pins
     - every M9 strap over its whole height, 26 VDD and 27 VSS
     - every M9 strap over the whole height from edge to edge, 17 VDD and 18 VSS
   * - bump points of the drop analysis
     - 6 x 4 sites of 50 um centred on the die (``signoff/jinghu_dsp.row.toml``)
     - 4 x 6 sites of 50 um centred on the die (``signoff/jinghu_dsp-col.toml``)
   * - RTL
     - the frozen RTL with the clip flag, ``ID`` 0x4A480003, ``CLIP`` at cluster address 0x270
     - the frozen RTL, ``ID`` 0x4A480001, 0x270 unmapped
   * - layouts handed off
     - ``build/<level>/backend``
     - ``build/col/<level>/backend``
   * - hand-off set
     - ``build/handoff``
     - ``build/col/handoff``
   * - sign-off, setup at SS / hold at FF, cluster and top
     - +50.1 / +8.9 ps, +156.9 / +7.5 ps (signoff-4)
     - +35.0 / +9.6 ps, +76.3 / +13.8 ps (col-signoff-3)
   * - flat timing of both levels, setup at SS / hold at FF, ``func``
     - +41.3 / +2.3 ps (signoff-4)
     - +48.1 / +10.7 ps (col-signoff-3)
   * - flat timing at SS, insertion / skew / derated spread
     - 378.4 / 39.1 / 90.7 ps (handoff-3)
     - 365.0 / 27.3 / 80.0 ps (col-signoff-3)
   * - workload power at TT, cluster / top, SRAMs and clusters included
     - 8.905 / 77.956 mW (signoff-4)
     - 8.945 / 77.92 mW (col-signoff-3)
   * - of which macros, cluster / top
     - 6.650 / 69.529 mW (signoff-4)
     - 6.651 / 69.69 mW (col-signoff-3)
   * - leakage, cluster / top
     - 0.277 / 1.197 mW (signoff-4)
     - 0.276 / 1.188 mW (col-signoff-3)
   * - static drop, cluster / top
     - 0.223% / 1.511% (signoff-4)
     - 0.223% / 1.397% (col-signoff-3)
   * - SLVT share of the cells, cluster / top
     - 2.8% / 4.2% (base-2, base-4)
     - 2.8% of 14,153 / 2.8% of 34,426 (col-signoff-3)
   * - stream hop between two abutted tiles, setup at SS / hold at FF
     - +308.1 / +86.6 ps (handoff-3)
     - +219.1 / +86.5 ps (col-handoff-1)

The derivative shares with the row product everything else that integration sees:

* the register map but for ``ID`` and ``CLIP`` (:doc:`interface`);
* the clocks and modes: ``clk`` at 1111 ps in ``func``, ``reg_clk`` at 5 ns, both at 10 ns in ``shift``;
* the constraint files, the clock uncertainty and the derates, and the port budgets of the tile (*Port
  budgets*);
* the cluster's partition budget, 778 ps outside every cluster port but ``clk`` and ``scan_en``
  (*Partition budgets*), and the cluster's ports and their order on its spine edge;
* the 2 x 2 clusters around a vertical spine and a horizontal channel, the two bank columns facing the
  station column, the hand-placed trunk and H-tree from the corner pin to the hub at the spine centre, and the
  top's tap at the hub balanced to the clusters' registers (*Clock* in :doc:`floorplan`).

A tile of the derivative is taken with the views of ``build/col/handoff`` only: the row product's abstracts,
models, SPEF, netlists and GDS describe other layouts.

Pins of the column tile
~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin is a fixed shape against its edge, 0.084 x 0.024 um on M4 at the west edge and
0.024 x 0.084 um on M5 at the north and south edges. The positions are the pin centres in the routed tile's DEF
of col-top-route-4.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from the south or the west
     - centres (um)
     - pitch (um)
     - layer
   * - west, at the south-west corner
     - ``clk``, ``rst_n``
     - y 1.980, 2.316
     - 0.336
     - M4
   * - west, at the south strip's west end
     - ``scan_in[0]``, ``scan_in[1]``
     - y 8.028, 8.268
     - 0.240
     - M4
   * - west, at the channel's west mouth
     - ``scan_en``, ``scan_in[2]`` to ``[5]``, ``scan_out[0]`` to ``[7]``
     - y 132.012 to 134.892
     - 0.240
     - M4
   * - west, at the channel's west mouth
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to
       ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - y 136.044 to 148.140
     - 0.144
     - M4
   * - west, at the north strip's west end
     - ``scan_in[6]``, ``scan_in[7]``
     - y 276.012, 276.252
     - 0.240
     - M4
   * - north
     - ``s_in_valid``, ``s_in_ready``, ``s_in_data[0]`` to ``[31]``
     - x 95.724 to 100.476
     - 0.144
     - M5
   * - south
     - ``s_out_valid``, ``s_out_ready``, ``s_out_data[0]`` to ``[31]``
     - x 95.724 to 100.476
     - 0.144
     - M5
   * - over the whole die
     - ``VDD``, ``VSS``, every M9 strap over its whole height (17 VDD, 18 VSS)
     - see *Supply of the column tile*
     - 10.8 for each net
     - M9

The M4 pins sit on the M4 tracks, y = 0.012 + 0.048\ *k* um, and the M5 pins on the M5 tracks,
x = 0.012 + 0.048\ *k* um. The clock pin is the first pin from the south on the west edge, at
(0.042, 1.980 um), and its only load is the first trunk buffer, a ``BUFx16f_ASAP7_75t_SL`` at (1.998, 2.160 um).
``reg_clk`` enters at (0.042, 136.044 um). The tile has no pin on its east edge.

The tile is 5,940 M4 pitches tall (design review C1), so the M4 grid runs on unbroken down a column and every
tile's west pins stand on the SoC's M4 tracks. The tiles of a column share their x, so the stream pins on M5 of
two neighbours stand on the same tracks. The row tile turned upright would have been 6,007.5 M4 pitches tall,
and every second tile's west pins would have stood half a pitch off the SoC's tracks, as row P9 of
:doc:`design_review` found for M5 across a row.

Tiles in a column
~~~~~~~~~~~~~~~~~

Each of the 34 ``s_out`` pins on the south edge stands at the same x, on the same layer and with the same shape
as the ``s_in`` pin of the same name on the north edge: ``s_out_valid`` and ``s_in_valid`` at 95.724 um,
``s_out_ready`` and ``s_in_ready`` at 95.868 um, and ``s_out_data[k]`` and ``s_in_data[k]`` at
96.012 + 0.144\ *k* um. An output always faces an input, so two tiles stacked at zero gap join their stream at
the seam, pin on pin, with no wire. Nothing else of the tile's wiring reaches the north or south edge but the
stream pins and the supply straps, and each strap that reaches one edge meets a strap of the same net at the
same x on the other.

The tile has no corridor. The SoC reaches every tile's register port, clock, reset and scan from beside the
column, on the west side, where its clock spine runs. ``make VARIANT=col check-abutment`` stacks two tiles from
the hand-off's abstract north to south at zero gap, with a west margin of 4.032 um (whole pitches of M3, M5
and M7) for the SoC's wires, and routes every west pin of both tiles from a port on the column's west
boundary on the pin's M4 track, 104 a tile. The stream joins at the seam. The hop from the north tile's
``s_out`` to the south tile's ``s_in`` is then timed on the column's extracted wires with each tile's model,
setup at SS and hold at FF, with both ``clk`` pins driven from one clock. The check fails on any violation of
the detailed route or its DRC check and on any net without a wire, and ``make VARIANT=col check-abutment-bad``
moves ``reg_addr[5]`` onto the south edge and passes only if the router fails on that pin's nets of the two
tiles alone. The seam check
(``scripts/check_seam.tcl``) reads the routed tile's own shapes at the north and south edges.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - nets routed
     - 242: the 104 west pins of each tile (register port, ``clk``, ``rst_n``, scan) and 34 stream nets
     - col-handoff-1
   * - wire
     - 838.656 um
     - col-handoff-1
   * - stream nets joined pin to pin at the seam
     - 34 of 34
     - col-handoff-1
   * - violations after detailed route, and in its DRC check
     - 0 and 0
     - col-handoff-1
   * - M9 straps across the seam
     - 17 VDD and 18 VSS
     - col-handoff-1
   * - worst setup of the stream hop at SS
     - +219.1 ps, ``u_south/s_in_ready`` to ``u_north/s_out_ready``
     - col-handoff-1
   * - worst hold of the stream hop at FF
     - +86.5 ps, ``u_north/s_out_data[21]`` to ``u_south/s_in_data[21]``
     - col-handoff-1
   * - seam check of the routed tile
     - pass: 210 straps at the edges, 346 shapes that meet across the seam
     - col-handoff-1

As in the row, the port budgets alone do not close the hop (*Neighbouring tiles*), and the check shows that
the routed tiles' own margins cover the 128 ps by which the budgets overlap. The bad cases of the read-back,
the SDC comparison, the flat timing logs, the abutment check and the seam check failed as expected on the set
of col-handoff-1.

What the SoC must route to a column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No routing gap is needed between the tiles of a column. The SoC routes the following.

* ``clk`` and ``rst_n`` of every tile, from beside the column to their M4 pins at the south-west corner of the
  west edge. The ``clk`` edge must reach every tile's pin at the same time (*Clock*).
* The register port of every tile, on M4 at each pin's y from the west.
* The scan pins of every tile, on M4 at each pin's y from the west.
* ``s_in`` of the northmost tile and ``s_out`` of the southmost, on M5 at each pin's x.
* The supply, with its bumps on the M9 straps (*Supply of the column tile*).

Over the tile the SoC may route only between the straps on M8 and M9. The abstract closes M1 to M7 over the
whole outline, since the tile keeps no corridor. On M8 it keeps the straps' own shapes, and on M9 it has the
straps as supply pins.

Port slacks of the column tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the row product's port budgets (*Port budgets*). The slack that the tile leaves within each
budget, worst over the ports of each group in the ``func`` mode, is that of ``make VARIANT=col port-slacks-tile
FINAL_LAYOUT=backend`` on the routed tile of col-top-route-4 (own checks of col-signoff-3), which times the
tile's own ports by the interface groups of the constraints and names the edge that each group stands on. An
output's figure in brackets counts the budget from the reference register's late arrival for setup and its
early arrival for hold, as the sign-off counts it.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input setup, SS (ps)
     - output setup, SS (ps)
     - input hold, FF (ps)
     - output hold, FF (ps)
   * - sample input
     - north
     - 360.6
     - 146.1 (161.8)
     - 25.1
     - 73.2 (80.7)
   * - sample output
     - south
     - 172.9
     - 154.0 (169.7)
     - 22.4
     - 43.5 (56.5)
   * - register port
     - west
     - 2,605.8
     - 2,393.7 (2,400.2)
     - 13.9
     - 54.7 (58.9)
   * - scan, ``func``
     - west
     - 302.4
     - 107.3 (135.0)
     - 15.9
     - 74.4 (92.3)

Every group passes at SS and FF on the layouts released in 1.6, which were built before the reset
synchronizers changed. The figures are those of col-top-route-4 and col-signoff-3 on those layouts and were not
measured on the 1.7 layouts. In those layouts the output setup of the
sample input and of the sample output was set by a path from the core reset's synchronizer (``u_rst_sync``) to
``s_in_ready`` and ``s_out_valid``, and that of the register port by a path from its own reset synchronizer to
``reg_ack``. The current RTL has neither path. The least input hold is +13.9 ps, from ``reg_wdata[19]`` into
``u_reg_port.wdata_q[19]``, the path of the tile's worst hold at FF in the sign-off, which reads it at +13.8 ps
(col-signoff-3).

Supply of the column tile
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's grid ends in M8 and M9 straps of 1.6 um every 10.8 um for each net, as in the row tile, and every M9
strap is a supply pin over its whole length. The positions are those of the routed tile's DEF of
col-top-route-4.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - VSS centres
     - VDD centres
     - straps
     - extent
   * - M8
     - horizontal
     - y = 5.08 + 10.8\ *k* um, up to 275.08 um
     - y = 8.28 + 10.8\ *k* um, up to 278.28 um
     - 26 VSS, 26 VDD
     - the whole width, west edge to east edge
   * - M9
     - vertical
     - x = 5.08 + 10.8\ *k* um, up to 188.68 um
     - x = 8.28 + 10.8\ *k* um, up to 181.08 um
     - 18 VSS, 17 VDD, all supply pins
     - the whole height, south edge to north edge

The M9 straps of two tiles of a column meet at the same x across the seam (col-handoff-1), so a column's M9
supply pins run on unbroken from tile to tile. The M8 straps run east to west and do not cross the north and south
seams. Their pattern does not repeat from tile to tile, since 285.12 um is not a multiple of 10.8 um: across a
seam the step from the south tile's last VDD strap (y = 278.28 um) to the north tile's first (8.28 um above the
seam) is 15.12 um instead of 10.8 um, and likewise for VSS (275.08 um to 5.08 um above). The SoC feeds each tile through its M9 straps,
which line up from tile to tile.

The drop analysis of the sign-off (col-signoff-3) reads the tile with the supply points of ``[power]`` in
``signoff/jinghu_dsp-col.toml``: 16 um bumps every 50 um on M9, on a grid of 4 x 6 sites centred on the die at
x = 20.04 + 50\ *i* and y = 17.56 + 50\ *j* um, each feeding one point on the nearest M9 strap of each net under
it (VDD at x = 19.08, 73.08, 116.28 and 170.28 um, VSS at x = 15.88, 69.88, 123.88 and 167.08 um), 24 points
for each net. With them the top's static drop is 1.397% (9.78 mV, share 2.0%) with 77.92 mW, and the cluster's
0.223% (1.56 mV, share 1.0%) with 8.945 mW (col-signoff-3).

These figures rest on that pattern relative to the tile's own origin (design review C5). The tiles of a column
share their x, so one bump grid over a column has the same offset across every tile. Up the column it does not:
285.12 um is not a multiple of 50 um, so from one tile to the next the grid moves by 35.12 um against the tile,
and each tile of a column sees its bumps at its own offset. The drop has to be read again for the offsets that
the SoC uses, with the supply points of ``[power]`` set to the bumps over each tile.

Row product
-----------

The 900 MHz row product reads ``ID`` 0x4A480003. Its RTL is the frozen RTL with the clip flag's patch
(``eco/clip_flag/design.patch``), which gives every cluster the flag ``CLIP`` at configuration address 0x270, so
that firmware can see whether a filter's gains saturate (*Clip flag* in :doc:`spec`). make applies the patch
to a copy of the sources in ``build/src`` (``flow/variant.mk``), and both levels are synthesized from that copy
and laid out to GDS in ``build/<level>/backend``. They sign off with ``signoff/dsp_cluster.toml`` and
``signoff/jinghu_dsp.toml``, and ``make handoff`` builds their set in ``build/handoff``. Software tells the row
product by ``ID`` and must not expect ``CLIP`` on the 1.0 GHz grade or the column derivative. A register-port
reset that cuts a read of ``CLIP`` in flight loses that one report (:doc:`interface`).

Release 1.5 built the flag as revision 3, a metal-only ECO of revision 2's routed layouts (:doc:`eco`). On
those layouts it changed the following.

.. list-table:: Revision 3 against revision 2, release 1.5
   :header-rows: 1

   * - figure
     - revision 2
     - revision 3
   * - ``ID``
     - 0x4A480002
     - 0x4A480003
   * - cluster configuration address 0x270
     - unmapped, reads 0, not forwarded by the top
     - ``CLIP``, forwarded by the top. A read is served at any time and clears the flag that it returns, and a
       write has no effect and sets ``STATUS.error`` while the tile is not stopped (:doc:`interface`)
   * - cells used from spares
     - the top's XOR2 for ``ID``
     - 4 flops and 20 gates in each cluster, 4 gates at the top (rev3-eco-1)
   * - spare flops in use, outside the scan chains
     - none
     - 4 in each cluster, 16 in the tile, with 112 stuck-at faults a cluster that test cannot observe
       (rev3-signoff-1)
   * - the cluster's Liberty models at SS, TT and FF
     - from the base's cluster
     - written again from the ECO'd cluster; the tables move by hundredths of a ps (rev3-eco-1)
   * - sign-off setup at SS / hold at FF, cluster
     - +50.1 / +8.9 ps (signoff-4)
     - +43.3 / +7.1 ps (rev3-signoff-1)
   * - sign-off setup at SS / hold at FF, top
     - +156.9 / +7.5 ps (signoff-4)
     - +156.9 / +7.5 ps (rev3-signoff-1)
   * - the ALU loop, ``alu*_q`` to ``alu*_q``, at SS in the flow
     - +44.3 ps
     - +43.7 ps (rev3-eco-1)
   * - flat timing of both levels, setup at SS / hold at FF, ``func``
     - +41.3 / +2.3 ps (signoff-4)
     - +23.8 / +2.1 ps (rev3-signoff-1), the setup through the adder bits that ALU 0's clip register taps
   * - flat timing at SS, insertion / spread / derated spread
     - 378.4 / 39.1 / 90.7 ps (handoff-3)
     - 378.4 / 38.8 / 90.6 ps (rev3-signoff-1)
   * - power on the workload at TT, cluster / tile
     - 8.905 / 77.96 mW
     - 8.916 / 78.00 mW (rev3-signoff-1)

The ECO kept the pins, pin order, outline and abstract of both levels (the cluster's LEF was the base's byte
for byte), the clocks and their insertion, the port and partition budgets (the cluster's ports against 778 ps:
+47.3 ps at the worst at SS, +7.4 ps of hold at FF), the latencies, the supply and the drop (0.22% and 1.51%),
and the arrangement in a row with its abutment figures (*Neighbouring tiles*).

Parity derivative
-----------------

The parity derivative reads ``ID`` 0x4A480101. It is the row product with a parity bit for each 16-bit half of
every data SRAM word and each 16-bit slice of every instruction, an error log at the top and in each cluster,
and the row product's clip flag, all in its RTL (*Parity derivative* in :doc:`spec`). It is laid out from that
RTL in the row tile's outline, with the row tile's pins, pin order, corridor and M9 straps, so an SoC can put it
in any slot of a row, beside the row product's tiles or in place of one. It builds into ``build/par``
(``make VARIANT=par ...``), signs off with ``signoff/dsp_cluster-par.toml`` and ``signoff/jinghu_dsp-par.toml``,
which include its locked limits and hold the top's pins, pin order and outline to the row product's final tile
(``build/jinghu_dsp/backend/6_final.def``), and hands off with ``make VARIANT=par handoff`` into
``build/par/handoff``.

What an SoC keeps
~~~~~~~~~~~~~~~~~

When a row tile is swapped for the derivative, the SoC keeps everything at the tile's boundary:

* the outline of 288.36 x 192.24 um, every signal pin with its layer, shape and place, the pin order along each
  edge, the corridor for the east neighbour's register port, and the 26 VDD and 27 VSS M9 straps;
* the clock, reset, scan, stream and register-port timing: the port budgets, the modes and the stand-alone SDCs
  are those of the row product, with the derivative's own figures in its hand-off set;
* the programs, every cycle count and the throughput, since checking never changes data or timing.

A derivative tile in a row of the row product's tiles routes like one of them. The abutment check of the
hand-off routes two derivative tiles side by side and a derivative tile on either side of a row product's tile,
whose hand-off set (``build/handoff``) must be there, and times the stream hop between them with each tile's
own model:

.. list-table::
   :header-rows: 1

   * - arrangement
     - nets routed
     - violations
     - hop setup at SS / hold at FF
   * - two derivative tiles
     - 276 (34 joined pin to pin at the seam)
     - 0
     - +284.8 / +87.4 ps
   * - row product west, derivative east
     - 276 (34 joined at the seam)
     - 0
     - +377.7 / +86.9 ps
   * - derivative west, row product east (par-handoff-1, *Mixed rows, both orders*)
     - 276 (34 joined at the seam)
     - 0
     - +214.7 / +76.3 ps
   * - two row product tiles (rev3-handoff-1)
     - 276
     - 0
     - +308.1 / +86.6 ps

The derivative west of a row product's tile is routed and timed in the same way, with the derivative's corridor
(``check-abutment-mixed-west``). The seam check compares the derivative's routed edges with a copy of itself,
and with the row product's routed tile on each side (``check-seam-mixed``). In both orders the seam passes: 70
straps and 153 pins stand at the two edges, and 171 shapes meet across the seam, all of them joined
(par-handoff-1, *Mixed rows, both orders*).

What changes inside
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - row product
     - parity derivative
   * - macros
     - 17: 16 ``fakeram7_256x32``, one ``fakeram_256x128``
     - 18: 16 ``fakeram7_256x34``, one ``fakeram_256x128``, one ``fakeram_512x8`` (``u_imem.u_parity``)
   * - cluster outline
     - 69.552 x 90.720 um
     - 72.144 x 90.720 um (6,544.9 um2), routed at 54.15% (:doc:`floorplan`)
   * - cells of the synthesized cluster / top
     - 12,149 / 19,876
     - 12,422 / 21,820 (make VARIANT=par synth, par-synth-1)
   * - sign-off setup at SS / hold at FF, cluster
     - +43.3 / +7.1 ps
     - +49.4 / +8.7 ps (par-signoff-1)
   * - sign-off setup at SS / hold at FF, top
     - +156.9 / +7.5 ps
     - +69.6 / +16.4 ps (par-signoff-1)
   * - flat timing of both levels, ``func``: setup at SS / hold at FF
     - +23.8 / +2.1 ps
     - +42.0 / +9.5 ps; ``shift`` +195.8 / +9.5 ps (par-handoff-1)
   * - flat timing at SS, insertion / spread / derated spread
     - 378.4 / 38.8 / 90.6 ps
     - 366.5 / 13.3 / 66.4 ps (par-handoff-1)
   * - static drop, cluster / top (shares 1.0% and 2.0%)
     - 0.22% / 1.51% (SRAMs at 3 and 8 mW)
     - 0.22% / 1.56% (3.2 mW per 256x34, 8.0 mW per 256x128, 2.0 mW per 512x8; par-signoff-1)
   * - power on the workload at TT, cluster / tile
     - 8.916 / 78.00 mW
     - 8.646 / 80.24 mW, with checking on at every level (par-signoff-1)

The workload's power is taken over the program's run, after the testbench has written every word that the
program reads and turned checking on, so it includes the check trees and the parity macro at the workload's
activity. The derivative's cluster is the cheaper of the two by 0.27 mW, while the tile adds 2.24 mW, mostly in
the instruction memory's parity macro, which is read with every fetch, and the top's check registers.

Port slacks of the derivative's cluster against the 778 ps partition budget, from its routed layout (``make
VARIANT=par port-slacks``):

.. list-table::
   :header-rows: 1

   * - interface
     - setup at SS
     - hold at FF
   * - operation inputs
     - +119.4 ps
     - +10.6 ps
   * - link inputs / outputs
     - +67.7 / +132.2 ps
     - +12.5 / +35.5 ps
   * - shared-memory inputs / outputs
     - +59.4 / +103.6 ps
     - +10.6 / +34.6 ps
   * - configuration inputs / outputs
     - +112.6 / +104.1 ps
     - +11.2 / +45.7 ps
   * - scan inputs / outputs
     - +123.1 / +79.8 ps
     - +16.9 / +49.1 ps
   * - ``perr``
     - +143.3 ps
     - +38.6 ps

Firmware
~~~~~~~~

Checking is off after a core reset, because the memories are unknown after power-up. Before a program runs
with checking on, firmware:

1. writes every word that the program reads: the instructions in ``IMEM``, every shared word that a cluster
   or RO reads (all 2048 are the simplest), and every ``u_hist`` and ``u_coef`` word that a program reads in
   each cluster;
2. sets ``PERR_CTRL.check`` (bit 0) at the top (0x0033) and in each cluster (0x4000 + 0x1000K + 0x272) while the
   tile is stopped;
3. starts the program, and polls ``STATUS`` once per block of samples. ``STATUS.perr`` (bit 4) is 1 while the
   top's log or any cluster's holds an error;
4. reads ``PERR`` at the top (0x0032) and in each cluster (0x4000 + 0x1000K + 0x271) when ``STATUS.perr`` is 1.
   Each read returns the log and clears it, and an error found on the read's own edge stays for the next read.

The inject bits of ``PERR_CTRL`` invert stored parity bits on register-port writes, so that firmware can test
the path from a memory to ``STATUS``: set an inject bit while stopped, write a word, clear the bit, and read the
word back. Both registers are always read; a write while the tile is not stopped is refused with
``STATUS.error``.

Outline and neighbours
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die, origin at the south-west corner
     - 288.36 x 192.24 um (55,434.3 um2), 1.5:1
     - signoff-3
   * - placement grid
     - 5,340 sites of 0.054 um across, 712 rows of 0.27 um up
     - signoff-3
   * - cluster outline
     - 69.552 x 90.72 um (6,309.8 um2), four times
     - base-2
   * - cluster columns
     - x 12.96 to 82.512 um (west) and 203.688 to 273.24 um (east)
     - base-2
   * - west column, spine, east strip
     - 12.960 um, 121.176 um, 15.120 um
     - base-2
   * - corridor for the east neighbour's register port
     - x 277.560 um to the east edge, y 0 to 17.280 um
     - signoff-3
   * - edges that meet a neighbour
     - west and east, at zero gap
     -
   * - edges that face the SoC
     - south (clock, reset and scan pins) and north (no pins)
     -

The west column holds only the register port, the input FIFO and the reset synchronizers. The instruction
memory now stands in the spine's station column, north half, in R0 with its pins to the west, and the clock
hub stays at the spine centre (143.10, 95.89 um). The derivation of the widths is under *Top* in
:doc:`floorplan`.

Pins
~~~~

Every signal pin is a fixed shape against its edge, 0.084 x 0.024 um on M4 at the west and east edges and
0.018 x 0.038 um on M3 at the south edge. The positions below are the pin centres in the routed top DEF of
signoff-3.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from the south or the west
     - centres (um)
     - pitch (um)
     - layer
   * - south, at the south-west corner
     - ``clk``, ``rst_n``
     - x 1.989, 2.313
     - 0.324
     - M3
   * - south, in the west column
     - ``scan_in[0]``, ``scan_in[1]``
     - x 6.489, 6.705
     - 0.216
     - M3
   * - south, at the middle of the spine
     - ``scan_en``, ``scan_in[2]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - x 141.093 to 144.477
     - 0.216 or 0.252
     - M3
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to
       ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - y 2.988 to 15.084
     - 0.144
     - M4
   * - west
     - ``s_in_valid``, ``s_in_ready``, ``s_in_data[0]`` to ``[31]``
     - y 93.612 to 98.364
     - 0.144
     - M4
   * - east
     - ``s_out_valid``, ``s_out_ready``, ``s_out_data[0]`` to ``[31]``
     - y 93.612 to 98.364
     - 0.144
     - M4
   * - over the whole die
     - ``VDD``, ``VSS``, every M9 strap over its whole height (26 VDD, 27 VSS)
     - see *Power*
     - 10.8 for each net
     - M9

The M3 pins sit on the M3 tracks, x = 0.009 + 0.036\ *k* um, and the scan pins take the track nearest a
0.24 um spacing, so they stand 6 or 7 tracks apart. The M4 pins sit on the M4 tracks, y = 0.012 + 0.048\ *k*
um, every third track for the buses. The tile has no other supply pins. The strap ends on M7, M8 and M9 at the
edges, which were the supply pins of 1.0, are gone.

The pins on the south edge are on M3 because the tile's width is 8,010 M3 pitches but 6,007.5 M5 pitches. In
an abutted row every second tile's M5 pins would lie half a pitch off the row's M5 tracks, and the router of
the row found no access to them (row P9 of :doc:`design_review`). The M3 and M4 grids run on unbroken across a
row. The M5 tracks of every second tile fall 0.024 um off a continued grid and its M7 and M9 tracks 0.040 um
off, so the SoC's router takes each tile's tracks from that tile.

Neighbouring tiles
~~~~~~~~~~~~~~~~~~

The stream pins line up. Each of the 34 ``s_out`` pins on the east edge stands at the same y, on the same layer
and with the same shape as the ``s_in`` pin of the same name on the west edge. ``s_out_valid`` and
``s_in_valid`` stand at 93.612 um, ``s_out_ready`` and ``s_in_ready`` at 93.756 um, and ``s_out_data[k]`` and
``s_in_data[k]`` at 93.900 + 0.144\ *k* um. An output always faces an input. Two abutted tiles in R0 therefore
join their stream at the seam, pin on pin, with no wire.

A tile's register pins face the east strip of its west neighbour across the seam. That neighbour keeps a
corridor for them in its own east strip, from x = 277.560 um to the east edge and from the south edge to
y = 17.280 um. The tile's flow keeps its rows, cells, M5 and M6 straps and signal wires out of it, by cutting
the rows and by routing obstructions on M3 to M6, and only the M1 and M2 rail of the row above runs along its
north edge. M7, M8 and M9 straps pass over it. The SoC routes the 85 register-port nets (``reg_clk`` and
``reg_rst_n`` included) up the corridor on M5 from the row's south boundary and east on M4 at the pin heights,
across the seam, into the east tile's west pins. On every second M5 track the 85 nets take 8.16 um of the
corridor's 10.8 um. The highest register pin is 2.2 um below the corridor's top, and the corridor ends 76.3 um
below the stream pins (*Corridor* in :doc:`floorplan`).

``make check-abutment`` places two tiles from the hand-off set side by side at zero gap, with a west and a
south margin of 4.032 um for the SoC's wires, and routes the row with the tiles' abstracts. It routes every pin
that the SoC reaches: the west tile's 119 west pins (register port and ``s_in``) from ports on the row's west
boundary on their M4 tracks, the 19 south pins of each tile (``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out``) from ports below them, and the east tile's register port through the west tile's corridor from
ports on the row's south boundary. The stream joins at the seam, and the east tile's ``s_out`` is left to the
next tile. The same code routes a column of the derivative's tiles, turned by a quarter. The hop is then timed on the row's extracted
wires with each tile's Liberty model, setup at SS and hold at FF, with both ``clk`` pins driven from one row
clock. The check fails on any violation of the detailed route or its DRC check, the seam included, and on any
net without a wire, and it fails on a register pin moved behind the neighbour's closed strip (``make
check-abutment-bad``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - row
     - 580.752 x 196.272 um, two tiles with the west and south margins
     - rev3-handoff-1
   * - nets routed
     - 276: the west tile's 119 west pins, 19 south pins of each tile, the east tile's 85 register-port nets
       through the corridor, 34 stream nets
     - rev3-handoff-1
   * - wire
     - 2,317.5 um (M3 196, M4 1,035, M5 1,045, M6 18, M7 23)
     - rev3-handoff-1
   * - stream nets joined pin to pin at the seam
     - 34 of 34
     - rev3-handoff-1
   * - violations after detailed route, and in its DRC check
     - 0 and 0
     - rev3-handoff-1
   * - worst setup of the stream hop at SS
     - +308.1 ps, ``u_east/s_in_ready`` to ``u_west/s_out_ready``
     - rev3-handoff-1
   * - worst hold of the stream hop at FF
     - +86.6 ps, ``u_west/s_out_data[16]`` to ``u_east/s_in_data[16]``
     - rev3-handoff-1

Until release 1.5 the check routed 123 nets (the east tile's register port, ``clk`` and ``rst_n`` of both
tiles and the stream), 1,699.6 um of wire, in a row of 576.720 um (handoff-3). The tiles of revision 2
(abutment-2) and of the 1.0 GHz grade (1ghz-handoff-2) routed all 276 with 0 violations in the present check,
with the same hop slacks as before, +308.1/+86.6 ps and +291.2/+78.5 ps (``runs/rev3-handoff-1.rst``).

The port budgets alone do not close the hop. A tile's stream outputs may take 1,078 - 500 = 578 ps after its
reference clock arrival, while its neighbour's input budget allows 450 ps, so the two budgets overlap by 128 ps.
The check times the hop across the seam and shows that the routed tiles' own margins cover this. In 1.2 the
hop's setup fell from 400.9 ps (handoff-2) to 308.1 ps, since ``s_in_ready`` leaves the tile later (*Port
budgets*). At the 1.0 GHz grade the outputs may take 967 - 500 = 467 ps, 17 ps more than the neighbour's
450 ps, and two grade tiles abutted in 1ghz-handoff-1 leave the hop +291.2 ps of setup at SS
(``u_east/s_in_ready`` to ``u_west/s_out_ready``) and +78.5 ps of hold at FF with ``clk`` at 1000 ps, with 0
violations after the detailed route and in its DRC check.

What the SoC must route
~~~~~~~~~~~~~~~~~~~~~~~

No routing gap is needed between the tiles. The SoC routes the following.

* ``clk`` and ``rst_n`` of every tile, from the row's south boundary to their M3 pins at the tile's
  south-west corner. The ``clk`` edge must reach every tile's pin at the same time (*Clock*).
* The register port of every tile but the first, through the west neighbour's corridor as above.
* The register port of the first tile of a row, from the row's west boundary on M4 at each pin's y.
* ``s_in`` of the first tile and ``s_out`` of the last, on M4 at each pin's y.
* The scan pins of every tile, to their M3 pins on the south edge.
* The supply, with its bumps on the M9 straps (*Power*).

Over the tile the SoC may route only where the abstract leaves a layer open:

.. list-table::
   :header-rows: 1

   * - layer
     - open to the SoC over the tile
   * - M1, M2, M7
     - nowhere
   * - M3 to M6
     - inside the corridor only, where the register port is routed on M4 and M5
   * - M8
     - between the straps, which are its only obstructions
   * - M9
     - between the straps, which are the supply pins

The M8 and M9 straps are 1.6 um wide, and a VDD strap stands 1.6 um from the VSS strap before it, so the free
band between a VDD strap and the next VSS strap is 6.0 um wide. The tile has no signal wire on M8 or M9.

Clock
-----

``clk`` enters at its pin on the south edge at the south-west corner (1.989, 0.019 um), whose only load is
the first trunk buffer, a ``BUFx16f_ASAP7_75t_SL`` placed at (1.998, 2.160 um). The trunk runs north up the west
column to the channel and east along the channel to the hub at the spine centre. The instruction memory stands
on the spine's centre line north of the hub, so the tree turns there, west and east to a branch buffer beside
each bank column and from each north and south to a leaf buffer at the height of the cluster clock pins. These
stand on the clusters' spine edges at x = 82.512 and 203.688 um and y = 45.37 and 146.41 um, and every one is
reached through the same buffers and 111.1 um of wire from the hub (*Clock* in :doc:`floorplan`). The top's
own registers are balanced to the clusters' registers. ``reg_clk`` enters at (0.042, 2.988 um) and has a
tree of its own in the west column.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
     - run
   * - mean clock arrival of the top's registers (``clk``)
     - 346.3 ps
     - 271.3 ps
     - 231.5 ps
     -
     - signoff-4
   * - mean clock arrival of the register port (``reg_clk``)
     - 95.9 ps
     - 74.7 ps
     - 63.8 ps
     -
     - signoff-4
   * - latest insertion over the 19,311 clock sinks of both levels, late edge with the 5% derate
     - 378.4 ps
     - not read
     - 252.2 ps
     - 595 ps at SS
     - handoff-3
   * - earliest and latest mid arrival (midway between early and late)
     - 313.4, 352.4 ps
     - not read
     - 210.4, 235.8 ps
     -
     - handoff-3
   * - skew, spread of the mid arrivals over both levels
     - 39.1 ps
     - not read
     - 25.4 ps
     - 100 ps
     - handoff-3
   * - derated spread, earliest early to latest late arrival with the 5% derate
     - 90.7 ps
     - not read
     - 57.4 ps
     -
     - handoff-3
   * - skew of the top's own registers
     - 29.1 ps
     -
     -
     -
     - signoff-4
   * - clock slew at the registers
     -
     - 33.3 ps
     -
     - 60 ps
     - signoff-4

The flat timing of both levels, run by ``make checks``, reads the two final netlists and their SPEF at SS and FF
and gives the insertion, the mid arrivals and the two spreads. It does not run at TT. At SS the latest arrival is
at ``u_stream_in.entry_q[4][22]``, a register of the input FIFO in the west column, and the earliest mid arrival
at ``u_cluster3/u_agu_shm_wr.inner_q[8]``. The 100 ps target is judged on the spread of the mid arrivals. The
derated spread counts the 5% derate again on the trunk and the H-tree that all registers share, where every setup
and hold check already applies it to both clock paths. We give it beside the target because a timer's skew report
with derates and without common-path credit shows it. Flat timing fails it above 100 ps from commit eb24547,
whose checks the clone of signoff-3 ran again before the hand-off, and they passed. Insertion fell from 448.4 ps
in release 1.0 (signoff-2), because the trunk from the south edge is shorter and the H-tree's branch nets carry
no repair buffer. In 1.2 the top's tree was built again around the moved cluster clock pins. Insertion rose from
366.9 to 378.4 ps and the skew from 23.0 to 39.1 ps at SS, and the latest arrival moved from a cluster register
to the input FIFO. The derated spread of 90.7 ps leaves 9.3 ps to the 100 ps limit.

The figures above are the 900 MHz product's. The 1.0 GHz grade keeps the trunk and H-tree and hangs the west
column's core registers on a tap of their own (*Clock* in :doc:`floorplan`). Its flat timing (run
1ghz-top-route-2) gives an insertion of 373.2 ps at SS and 248.2 ps at FF, a spread of the mid arrivals of
35.9 and 22.6 ps, and a derated spread of 88.1 and 56.0 ps, which leaves 11.9 ps to the limit at SS. The latest
mean arrival is at ``u_shm.u_bank_stage.deferral_data[98]`` and the earliest at
``u_cluster3/u_mul.partial_q[8]``. Its sign-off (1ghz-signoff-1) gives the top's registers a mean ``clk``
arrival of 346.7 ps at SS, 271.7 ps at TT and 232.0 ps at FF, the register port 98.2 ps at SS, a skew of the
top's own registers of 30.9 ps and a clock slew of 34.8 ps at TT at the registers.

The tile's SDC (``constraints/jinghu_dsp.func.sdc``) creates ``clk`` and ``reg_clk`` on their ports with no
source latency, so the tile assumes the clock edge at its ``clk`` pin at time 0. It drives every input, the
clocks included, from a ``BUFx2_ASAP7_75t_R`` and carries 33 ps of setup and 8 ps of hold uncertainty, so the
edge at the pin must be no slower than that buffer gives and carry no more uncertainty than these. The port
budgets count from the mean clock arrival at the tile's registers (the sign-off helper's ``at_mean_arrival``),
so the SoC sees the tile's registers one mean arrival behind the ``clk`` pin. It either balances its own
registers that meet the tile to that arrival or brings the tile's pin early by it.

The SoC must deliver the ``clk`` edge to the pin of every tile in a row at the same time. The stream hop's check
drives both pins from one row clock, and any difference between two neighbours' pins comes straight off the
hop's setup or hold margin above. In shift mode ``clk`` and ``reg_clk`` both run at 10 ns and in phase.

Port budgets
------------

Each port budget is the time outside the tile, counted from the reference register of the port's clock, which
is the register whose clock arrival lies nearest the mean (*Clocks and margins* in :doc:`constraints`). In
signoff-4 the references at SS were ``u_decompressor.variant_q[0][2][71]`` for ``clk`` (346.3 ps) and
``u_reg_port.xfer_addr_q[6]`` for ``reg_clk`` (95.9 ps). Every ``-min`` delay is 0, so an input must not change
before the reference arrival, and each output holds at least until it.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - outside, ``func``
     - outside, ``shift``
   * - sample input
     - ``s_in_valid``, ``s_in_data``
     - ``s_in_ready``
     - ``clk``
     - 450 ps
     - 450 ps
   * - sample output
     - ``s_out_ready``
     - ``s_out_valid``, ``s_out_data``
     - ``clk``
     - 500 ps
     - 500 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,200 ps
     - 2,200 ps
   * - scan
     - ``scan_in``
     - ``scan_out``
     - ``clk``
     - 500 ps
     - 3,000 ps
   * - resets
     - ``rst_n``, ``reg_rst_n``
     -
     - none
     - one ``clk`` period (1,111 ps; 1,000 ps at the 1.0 GHz grade) and 5,000 ps from the pin
     - the same

The next table gives the slack that the tile leaves within each budget, worst over the ports of each group,
from the sign-off's timing of the ``func`` mode of the 900 MHz product. The 1.0 GHz grade has the same
budgets and 111 ps less inside each ``clk`` port. Its sign-off meets them (1ghz-signoff-1, setup +67.4 ps at
SS and hold +13.6 ps at FF over the whole top), and its slack per tile interface has not been tabled.

.. list-table::
   :header-rows: 1

   * - interface
     - input setup, SS (ps)
     - output setup, SS (ps)
     - input hold, FF (ps)
     - output hold, FF (ps)
     - run
   * - sample input
     - 358.1
     - 266.4
     - 15.8
     - 84.3
     - signoff-4
   * - sample output
     - 160.9
     - 230.1
     - 12.3
     - 62.2
     - signoff-4
   * - register port
     - 2,569.2
     - 2,404.6
     - 16.8
     - 73.6
     - signoff-4
   * - scan, ``func``
     - 213.4
     - 161.3
     - 7.5
     - 126.0
     - signoff-4

``s_out_ready`` has no pin register and drives the load enables of the output registers, which makes it the
tightest input. The table's figures are those of signoff-4 on the layouts released in 1.6, which were built before
the reset synchronizers changed, and were not measured on the 1.7 layouts. In those layouts the output setup of the
sample output was set by a path from the core reset's synchronizer to ``s_out_valid``, with 364.8 ps on the
``s_out_data`` bits, and from 1.2 that of the sample input by its path to ``s_in_ready`` (in 1.1,
``u_stream_in.ready_q`` with 356.2 ps, signoff-3). The register port's output setup was likewise a path from its
reset synchronizer to ``reg_ack``. The path from the ``rst_n`` pin to ``s_out_valid`` had 234.3 ps against its
bound, and ``rst_n`` reached its synchronizer with 1,019.0 ps of recovery slack at SS. None of these reset paths is
in the current RTL, where each reset pin reaches only the first stage of its synchronizer. The port skew, the
spread of the port registers' arrivals about the mean, was 11.2 ps for ``clk`` (worst at SS) and 1.5 ps for
``reg_clk`` (worst at FF) (all from signoff-4).

Register port
~~~~~~~~~~~~~

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``
has been high for one ``reg_clk`` cycle (*Register port* in :doc:`interface`). Words below 0x0010 are answered
in the ``reg_clk`` domain in the second cycle after the transfer begins. Every other target is in the core
domain and is reached through a four-phase handshake.

#. The port registers the transfer fields and raises its request, and holds both until the acknowledge
   returns.
#. The request enters the core through a two-stage synchronizer. The bridge makes the access and raises its
   acknowledge with the read data held beside it.
#. The acknowledge returns through a two-stage synchronizer. The port takes the read data, pulses ``reg_ack``
   and drops its request.
#. The bridge sees the request fall and drops the acknowledge. The port starts the next core transfer only
   once the synchronized acknowledge is low again.

A core transfer ends within 16 ``reg_clk`` cycles with ``clk`` at its functional period and the core out of reset.
The crossing is bounded, not cut. Paths from ``reg_clk`` registers to ``clk`` registers and back have
``set_max_delay $clk_period -ignore_clock_latency``, one ``clk`` period (1111 ps at the 900 MHz product, 1000 ps at
the 1.0 GHz grade), and no hold check (*Exceptions* in :doc:`constraints`). The sign-off found 92 crossings on the
layouts released in 1.6 (signoff-4) and accepted each by its listed scheme. They were 7 synchronized bits (request,
acknowledge, core ready and four status bits), 49 transfer field bits and 32 read data bits qualified by them, and
4 reset paths of the RTL before the reset synchronizers changed. These counts are those of signoff-4 on the 1.6
layouts and were not taken on the 1.7 layouts. In 1.1 the port stays in the west column and the core side of the
crossing moved to the spine, so these paths now cross the west channel. Outside, the port has 2.2 ns of the 5 ns
``reg_clk`` period on each side, in both modes.

Resets
------

Both resets are active low, are held low for at least the shortest reset that *Resets* in :doc:`interface`
gives, and pass a synchronizer of their own clock, which must run during the reset (*Clocks, resets and modes*
in :doc:`spec`).

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - first access after it
   * - ``rst_n`` (core)
     - ``s_in_ready`` and ``s_out_valid`` clear at the third ``clk`` edge with ``rst_n`` low, and a word moved
       at that edge or before moves normally. The sequencer, stream FIFOs, stations, cluster pipelines and
       counters clear, and the clusters leave reset two ``clk`` edges after the top. SRAM and register-file
       contents stay, except that a write presented before the core enters reset may or may not land and the
       ``IMEM`` staging clears. The register port keeps answering words below 0x0010, and ``PORT_STATUS`` bit 0
       shows the reset.
     - ``s_in_ready`` rises by the fourth ``clk`` edge and the first word offered then is taken. A core
       transfer that waited through the reset, or comes in the first ``reg_clk`` cycle after it, is carried
       out once the core is out of reset. The host writes whole instructions again.
   * - ``reg_rst_n`` (register port)
     - ``reg_ack`` clears at the third ``reg_clk`` edge with ``reg_rst_n`` low, and no transfer is acknowledged
       after it. The core keeps running and streaming, and the program, FIFOs, ``STATUS`` and the pause level
       are kept. A transfer cut by the reset takes effect once or not at all.
     - A transfer requested in the first ``reg_clk`` cycle after release is served normally, once the
       synchronizer has released the port.

The core of one tile in a row can be reset alone, in mid-traffic. Its ``s_in_ready`` and ``s_out_valid`` change
only at ``clk`` edges, so a neighbour sees every word move as the tile does, and the west neighbour keeps every
word that the tile did not take. The words inside the reset tile are lost.

Power
-----

The top's grid ends in M8 and M9 straps across the whole die, fed from bumps on M9 (*Power* in
:doc:`floorplan`). Below them are M7 straps of 0.544 um every 5.4 um, the M5 and M6 straps over the top's
cells, the clusters' M6 pins and the M1 and M2 rails. Every M9 strap is a supply pin over its whole height, and
the M8 straps are obstructions of the abstract.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch for each net
     - VSS centres
     - VDD centres
     - straps
     - run
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 5.08 + 10.8\ *k* um
     - y = 8.28 + 10.8\ *k* um
     - 18 VSS, 17 VDD
     - signoff-3
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - x = 5.08 + 10.8\ *k* um
     - x = 8.28 + 10.8\ *k* um
     - 27 VSS, 26 VDD
     - signoff-3

The grid leaves out a strap that would not fit the outline, so each layer has one VSS strap more than VDD, and
the outermost strap at the east edge (x = 285.88 um) and at the north edge (y = 188.68 um) is VSS. No strap
crosses an edge.

The drop analysis assumes 16 um bumps every 50 um on M9, on a grid of 6 x 4 sites centred on the die at
x = 19.18 + 50\ *i* and y = 21.12 + 50\ *j* um (``[power]`` in ``signoff/jinghu_dsp.row.toml``, which the row
product's configurations include). Each site feeds one point on the nearest M9 strap of each net, 24 points
for VDD and 24 for VSS. The figures rest on that pattern relative to the tile's own origin. Since 288.36 um is
not a multiple of 50 um, one 50 um bump grid over a row puts the pattern at another offset for each tile, and
the drop has to be read again for the offsets the SoC uses.

.. list-table::
   :header-rows: 1

   * - level
     - workload power, TT
     - of which macros
     - static drop, VDD
     - static drop, VSS
     - share
     - run
   * - ``dsp_cluster``, 900 MHz
     - 8.90 mW
     - 6.65 mW
     - 0.223% (1.56 mV)
     - 0.220% (1.54 mV)
     - 1.0%
     - signoff-4
   * - ``jinghu_dsp``, clusters included, 900 MHz
     - 78.0 mW
     - 69.5 mW
     - 1.482% (10.4 mV)
     - 1.511% (10.6 mV)
     - 2.0%
     - signoff-4
   * - ``dsp_cluster``, 1.0 GHz grade
     - 9.89 mW
     - 7.34 mW
     - 0.245% (1.71 mV)
     - 0.243% (1.70 mV)
     - 1.0%
     - 1ghz-signoff-1
   * - ``jinghu_dsp``, clusters included, 1.0 GHz grade
     - 86.3 mW
     - 77.1 mW
     - 1.648% (11.5 mV)
     - 1.671% (11.7 mV)
     - 2.0%
     - 1ghz-signoff-1

The power is that of the bench's ``test=workload`` at TT, with activity from a run without cell delays, so glitch
power is left out. The top counts each cluster with the 8.90 mW of its own run, as a macro. The cluster is fed
over its M6 pins, and its worst drop lies at ``u_coef`` on both nets. The top's worst drop lies at ``u_bank7``
(VDD) and ``u_bank4`` (VSS). The two levels together come to 1.71% on VDD, within the 3% that the shares add up
to. At the 1.0 GHz grade the bench's workload runs ``clk`` at 1.0 ns (``[power]`` in
``signoff/<level>-1ghz.toml``) and the top counts each cluster with the 9.89 mW of the grade's own run. The
top's worst drops lie at the same banks, the cluster's on VDD at ``u_coef`` and on VSS at a leaf buffer of its
clock tree, and the two levels together come to 1.89% on VDD.

Scan
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - chains at the top
     - 8, each through a band of the top's flops and then two chains of one cluster
     - signoff-3
   * - stages, chains 0 to 7
     - 2,580, 2,413, 2,414, 2,413, 2,413, 2,414, 2,413, 2,414
     - signoff-3
   * - chains that invert
     - 1, 3, 4 and 6
     - signoff-3
   * - chains in a cluster, stages
     - 4, 899, 900, 899, 900
     - signoff-3
   * - shift clock
     - ``clk`` and ``reg_clk`` at 10 ns, in phase, 2,684 shift edges in the check
     - signoff-3
   * - lockup latches
     - 2 (``DLLx1_ASAP7_75t_R``)
     - signoff-3

``scan_en`` = 1 selects shift. It has no pin register, it is buffered as a tree by the placement repair, and
every clock gate opens on its test enable. The SDC holds it constant in each mode, so no path from it is
timed, and the SoC sets it well before the next edge of either clock. The register port's 167 flops form one
run inside chain 0, behind a lockup latch at each change of clock, which makes chain 0 the longest. Each latch
is clocked by the launching clock and is open while that clock is low. The chains start and end on ``clk``
flops, and the reset synchronizers are not on them. Every stage inverts, because the kit's SDFH has only a QN
output. In shift the scan pins have 3,000 ps outside.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - in the tile
     - wire in the top (um)
   * - M1
     - vertical
     - cell rails
     - 0
   * - M2
     - horizontal
     - rails, signals
     - 50,358
   * - M3
     - vertical
     - signals, south pins
     - 88,529
   * - M4
     - horizontal
     - signals, west and east pins, SRAM pins
     - 85,745
   * - M5
     - vertical
     - signals, straps
     - 83,100
   * - M6
     - horizontal
     - signals, straps, the clusters' supply pins
     - 54,519
   * - M7
     - vertical
     - signals over the clusters, straps
     - 20,730
   * - M8
     - horizontal
     - supply straps
     - 0
   * - M9
     - vertical
     - supply straps, which are the supply pins
     - 0

The wire lengths are those of signoff-4. The top routes signals on M2 to M7 and its clocks on M4 to M7, and
the cluster on M2 to M6 with clocks on M4 to M6. The sign-off finds no net above M7.

Partition budgets
-----------------

Every cluster port but ``clk`` and ``scan_en`` is registered on both sides of the boundary. The cluster keeps
300 ps of the period on each side and the top gets the rest outside, ``clk_period - 33 - 300``: 778 ps at the
900 MHz product's 1111 ps and 667 ps at the 1.0 GHz grade's 1000 ps (*Partition budget* in
:doc:`constraints`). The column derivative runs at the 900 MHz period and keeps 778 ps. The cluster's slack
is against its own budget, 778 or 667 ps. The top's slack is the full path into a cluster port register, timed
through the cluster's Liberty view.

.. list-table:: Port slacks of the cluster's interfaces, 900 MHz row product (signoff-4), 1.0 GHz grade (port
   slacks on the routed layouts of 1ghz-cluster-route-1 and 1ghz-top-route-2) and column derivative (port
   slacks on the routed layouts of col-cluster-route-3 and col-top-route-4, own checks of col-signoff-3),
   setup at SS / hold at FF (ps)
   :header-rows: 1

   * - interface
     - cluster inputs, 900 MHz
     - cluster inputs, 1.0 GHz
     - cluster inputs, column
     - cluster outputs, 900 MHz
     - cluster outputs, 1.0 GHz
     - cluster outputs, column
     - top into the cluster pins, 900 MHz
     - top into the cluster pins, 1.0 GHz
     - top into the cluster pins, column
   * - ``rst_n``, ``stall``, ``op_in``
     - 98.6 / 13.3
     - 119.9 / 6.8
     - 124.7 / 9.6
     -
     -
     -
     - 482.0 / 72.6
     - 332.1 / 75.9
     - 418.6 / 72.7
   * - link
     - 58.7 / 17.7
     - 58.4 / 10.4
     - 33.9 / 13.4
     - 161.8 / 45.7
     - 130.5 / 42.4
     - 156.6 / 47.3
     - 450.6 / 75.5 (cluster to cluster)
     - 275.8 / 65.5 (cluster to cluster)
     - 510.0 / 72.6 (cluster to cluster)
   * - shared memory
     - 50.1 / 18.3
     - 60.6 / 10.8
     - 51.9 / 13.5
     - 147.2 / 43.4
     - 86.6 / 45.5
     - 118.1 / 44.5
     - 636.1 / 74.7
     - 512.4 / 74.6
     - 610.2 / 72.0
   * - configuration
     - 103.4 / 8.9
     - 93.8 / 15.9
     - 124.4 / 9.5
     - 140.6 / 51.7
     - 95.2 / 65.1
     - 123.4 / 51.9
     - 266.5 / 89.7
     - 188.9 / 98.3
     - 184.8 / 77.5
   * - scan
     - 100.2 / 11.3
     - 96.9 / 19.9
     - 126.5 / 11.3
     - 143.4 / 54.3
     - 116.7 / 57.2
     - 126.4 / 58.8
     - 571.3 / 76.4
     - 404.7 / 90.4
     - 447.4 / 76.3

The 900 MHz figures are the sign-off's. The grade's are those of ``make VARIANT=1ghz port-slacks
FINAL_LAYOUT=backend``: ``scripts/port_slacks.tcl`` opens each routed layout with the flow's SPEF in the
router's timer at SS and at FF and gives the worst slack of each interface group. The cluster's outputs are
given as the sign-off counts them, with the budget counted from the reference register's late arrival for setup
and its early arrival for hold (without that the link outputs, for example, have 123.4 / 29.6 ps). On the
900 MHz product's ECO'd layouts of release 1.2 the same script came within 2.4 ps of signoff-4's figures for
the cluster's inputs and within 3.1 ps for its outputs. Into the cluster pins it gave 7.4 to 14.5 ps less setup
and 0 to 3.7 ps more hold than signoff-4, whose extraction differs from the flow's SPEF, so up to that much of
the difference between the two top columns comes from the timing and not from the layouts.

The grade's cluster keeps the same 300 ps inside, and its input setup slacks lie within 21.3 ps of 1.2's. Its
input hold at FF is lower on the operation, link and shared-memory inputs, the least 6.8 ps on ``op_in[79]``.
The top's paths into the pins have 111 ps less of the period, and their setup slacks fell by 78 to 175 ps.

The column derivative's figures are those of ``make VARIANT=col port-slacks FINAL_LAYOUT=backend`` on the
layouts signed off in col-signoff-3, with the cluster's outputs counted as above; every group passes at both
levels. Its cluster, laid out again in its own outline, has the least input setup on the link,
+33.9 ps from ``link_in[32]`` into ``link_q[26]``, 24.8 ps less than the row cluster's and the path of the
cluster's worst setup in its sign-off (+35.0 ps, col-signoff-3), and its least input hold is +9.5 ps on the
configuration inputs (``cfg_req``). Into the cluster pins the top's setup is at least +184.8 ps, on the
configuration inputs, 81.7 ps less than the row product's sign-off figure, of which up to 14.5 ps can come
from the timing as said above, and its hold at least +72.0 ps.

The ports of revision 3, the row product with the clip flag of release 1.5, from the same script on the layouts
signed off in rev3-signoff-1 with the cluster's outputs counted as above, all passed against the same 778 ps.
The flag's read term ends at the ``cfg_rdata`` register inside the cluster, so the configuration outputs keep
their margin:

.. list-table:: Port slacks of revision 3, release 1.5, setup at SS / hold at FF (ps)
   :header-rows: 1

   * - interface
     - cluster inputs
     - cluster outputs
     - top into the cluster pins
   * - ``rst_n``, ``stall``, ``op_in``
     - 97.6 / 13.2
     -
     - 467.8 / 74.9
   * - link
     - 58.0 / 17.5
     - 162.2 / 45.6
     - 440.0 / 76.3 (cluster to cluster)
   * - shared memory
     - 47.3 / 18.2
     - 144.9 / 43.8
     - 628.1 / 77.5
   * - configuration
     - 108.8 / 7.4
     - 135.9 / 52.6
     - 256.7 / 91.7
   * - scan
     - 100.6 / 12.1
     - 141.5 / 54.6
     - 564.0 / 76.4

At SS the cluster's own timing in signoff-4 gives a mean clock arrival of 152.6 ps, a skew of 22.0 ps and a
port skew of 11.2 ps, and in 1ghz-signoff-1 145.6 ps, 20.7 ps and 6.5 ps. The insertion from the corner pin to
the latest register of both levels is under *Clock*.

Latency
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - shared-bank read, from the ``agu_shm`` address register to ``shm_q``
     - at most 7 cycles, equal for every bank
     - 7 cycles for all 32 cluster and bank pairs
     - signoff-3
   * - link hop, from ``alu0_q`` to the next cluster's ``link_q``
     - at most 3 cycles
     - 2 cycles for every hop
     - signoff-3

Both are cycle counts from the RTL without contention. A bank conflict freezes the slot over extra edges and
leaves the count of advancing edges the same (:doc:`shared_memory`). The clock figures are under *Clock*.

Views
-----

``make handoff`` builds the set that chip integration takes, one folder a level in ``build/handoff/``, from the
routed layouts, the cluster's views and the flat timing logs of the same build. The figures below are from
run handoff-3, built from the ECO'd layouts of release 1.2 (the cluster of run base-2, which the ECO kept
whole, and the top of run eco-1).

.. list-table::
   :header-rows: 1

   * - view
     - ``dsp_cluster``
     - ``jinghu_dsp``
   * - GDS
     - ``dsp_cluster.gds``, SRAM cells empty
     - ``jinghu_dsp.gds``, with the cluster merged, SRAM cells empty
   * - abstract (LEF)
     - ``dsp_cluster.lef``, M1 to M6 closed over the whole outline
     - ``jinghu_dsp.lef``, M1 to M7 closed over the whole outline but for the corridor on M3 to M6, M8
       obstructions on the straps only, the M9 straps as supply pins
   * - Liberty timing model
     - ``dsp_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``, from the routed cluster and its ``func`` SDC
     - ``jinghu_dsp_SS.lib``, ``_TT.lib``, ``_FF.lib``, from the routed tile and its stand-alone ``func`` SDC of
       the corner, with the cluster's model of the same corner
   * - netlist
     - ``dsp_cluster.v``
     - ``jinghu_dsp.v``
   * - SPEF
     - ``dsp_cluster_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``jinghu_dsp_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - stand-alone SDC
     - ``dsp_cluster.<mode>.<corner>.sdc``, ``func`` and ``shift`` at SS, TT and FF, 6 files
     - ``jinghu_dsp.<mode>.<corner>.sdc``, the same, 6 files
   * - checks of the set
     - ``readback.txt``, ``sdc_comparison.txt``
     - ``readback.txt``, ``sdc_comparison.txt``
   * - flat timing of both levels
     -
     - ``flat_timing_SS_func.log``, ``_SS_shift.log``, ``_FF_func.log``, ``_FF_shift.log``
   * - manifest
     - ``manifest.txt``
     - ``manifest.txt``

The tile's abstract is written from its shapes grown by one spacing, and M1 to M7 are then closed over the
whole outline but for the corridor on M3 to M6, so that the SoC's router cannot run between the tile's wires
(*Hand-off* in :doc:`floorplan`). What stays open is listed in *What the SoC must route*.

The manifest is generated by ``make handoff`` and gives every file of its folder with its sha256, the run and
the commit, and it names every repository file that the layouts' stage stamps name with content other than in
that commit.

The flow extracts each level with one set of rules for every corner, so the SPEF of SS, TT and FF hold the same
parasitics, and in handoff-3 the three files of each level are the same bytes. The netlists name the fillers
and taps, which have no Liberty view.

The SDC files in ``constraints/`` source the sign-off helper and find their reference registers on a built
clock tree, which integration does not have. The hand-off therefore writes one file for each mode and corner
(*Stand-alone constraints* in :doc:`constraints`). Each input delay becomes a number, the budget plus the
reference register's arrival at that corner. Each output delay keeps a ``-reference_pin`` to the register that
the helper picks, because a number would lose the clock path that the register shares with the launching
register. The output delays therefore name a pin of the final netlist, and a timer that sees the tile only
through its Liberty model has no such pin. The hand-off resolves the files in the router's own timing session,
whose clock arrivals differ from the sign-off's by a few ps, so it can pick other reference registers than the
sign-off (*Port budgets*).

The hand-off checks its own set. The read-back (``readback.txt``) reads each abstract with the technology LEF
and each model in a wrapper, and finds a path into the first register and one out of the clock at every
corner. The SDC comparison (``sdc_comparison.txt``) times each routed level with the source and with the
written SDC of every mode and corner, and wants the worst setup, hold, input and output slacks to agree within
0.5 ps. On the set of handoff-3 both read-backs passed, and the 72 figures of the comparison, six for each
mode and corner of each level, agreed within 0.001 ps.

.. list-table::
   :header-rows: 1

   * - level
     - abstract
     - path into the first register, setup at SS, TT, FF (ps)
     - clock to output at SS, TT, FF (ps)
     - run
   * - ``dsp_cluster``
     - 69.552 x 90.720 um, 343 signal and 2 supply pins, obstructions on 12 layers
     - ``link_in[0]``, 34.5, 5.3, -5.4
     - ``link_out[0]``, 252.3, 186.3, 150.3
     - handoff-3
   * - ``jinghu_dsp``
     - 288.360 x 192.240 um, 172 signal and 2 supply pins, 17,192 obstructions on 15 layers
     - ``s_in_data[0]``, -106.9, -113.3, -113.1
     - ``s_out_data[0]``, 525.1, 390.1, 317.3
     - handoff-3

A model's setup at a pin counts from the clock at the block's pin, so the top's tree makes it negative.

Estimates
---------

The kit gives the SRAMs (``fakeram7_256x32``, ``fakeram_256x128``) a typical view only, which stands in at
every corner with a 10% derate, and an abstract with no layout. These figures are therefore estimates.

* Every timing path that starts or ends at an SRAM, at both levels and in the cluster's Liberty views.
* The power of both levels, whose macro share (6.65 of 8.90 mW in the cluster, 69.5 of
  78.0 mW in the top, signoff-4) takes the SRAMs at 3 mW and 8 mW from the limits files. At the 1.0 GHz
  grade the limits scale them with the clock to 3.34 and 8.89 mW (7.34 of 9.89 mW and 77.1 of 86.3 mW,
  1ghz-signoff-1).
* The static drop of both levels, which rests on that power.
* The GDS, in which the SRAM cells are empty, and DRC and LVS, which take the SRAMs as their LEF pins.

The clock insertion and skew, the cycle latencies and the geometry do not depend on the SRAM views.

Known limits
------------

The ECO'd levels of release 1.2 passed their whole sign-off in signoff-4 (SIGNOFF PASS ``dsp_cluster-eco`` and
``jinghu_dsp-eco``), and every own check on them passed and failed its bad case as expected. At the 1.0 GHz
grade both levels passed their whole sign-off in 1ghz-signoff-1 (SIGNOFF PASS ``dsp_cluster-1ghz``, 28 checks
passed, and ``jinghu_dsp-1ghz``, 29 passed). Not applicable there were ``frozen`` (the configuration holds the
grade to no other layout), ``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults`` (no rebuilt
view and no fault is listed), ``record`` (the figures are written to ``runs/signoff.csv``, not compared), and
in the cluster ``levels`` (it places no hardened block). The grade's own checks at the final stage (``make
VARIANT=1ghz checks CHECK_STAGE=final FINAL_LAYOUT=backend``) passed: the scan shift of 4 and 8 chains, the
four-state reset, the SLVT share, the cluster's utilization of 54.30%, the spare groups and the floorplan. The
column derivative's levels passed their whole sign-off in col-signoff-3 (SIGNOFF PASS ``dsp_cluster-col``, 28
checks passed, and ``jinghu_dsp-col``, 29 passed), with the same checks not applicable as at the grade. Its own
checks at the final stage passed where they ran: the scan shift of 4 and 8 chains, the four-state reset, the
SLVT share, the cluster's utilization of 53.78% and the channels, the bank latency, flat timing in both modes
at SS and FF, the spare groups and the port slacks (col-signoff-3). The levels of revision 3 (release 1.5)
passed their whole sign-off in rev3-signoff-1 (SIGNOFF PASS ``dsp_cluster-rev3``, 29 checks passed, and
``jinghu_dsp-rev3``, 30 passed), and every own check on them passed and failed its bad case as expected. The
limits below remain.

* ``bench_pause_stopped`` (``signoff/pending``): the bench cannot see ``STATUS.stopped`` rising a few cycles
  early, so that part of the pause protocol rests on the Murphi model alone.
* The sign-off's DRC deck ran on 36 of the cluster's 70 windows and 116 of the top's 580
  (signoff-4). The kit has no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no
  device, and at the top it did not look inside the cluster.
* The abutment check routes and times two tiles through their abstracts and models. The DRC deck has not been
  run on a row of two merged tiles. The router warns that the two abstracts meet at the seam, which its own
  DRC check does not mark, and the seam check (``scripts/check_seam.tcl``) holds the tile's real shapes at
  half a spacing from both edges instead, but for the edge pins and the straps (handoff-3). It judges the plain
  spacing of each layer, not its end-of-line or width-dependent rules. The check does not route the row's
  supply (the SoC's bumps land on the M9 straps) or the last tile's ``s_out``.
* The drop is known only for the bump pattern at the tile's own origin.
* The output delays of the stand-alone SDC name registers of the final netlist, so a timer that sees the tile
  only through its Liberty model cannot read them.
* Power activity comes from a run without cell delays.
* The 1.0 GHz grade and the column derivative both read ``ID`` 0x4A480001, so software cannot tell them apart
  by ``ID``.
* The 1.0 GHz grade's slack per tile interface is not tabled (*Port budgets*).
* The column derivative's drop is known only for the bump pattern at the tile's own origin, and each tile of
  a column sees its bumps at another offset (*Supply of the column tile*).
* In col-signoff-3, ``make VARIANT=col checks CHECK_STAGE=final FINAL_LAYOUT=backend`` stopped at the flat
  timing check's bad case, whose list of findings had been taken from an earlier column layout, and did not
  reach the bad case of the congestion reading and the derivative's own bad cases in that run. Commit 176475c
  holds each bad input of that case to the findings it is made for (``runs/col-signoff-1.rst``).
* The derivative's abutment check routes every west pin of two stacked tiles and their stream, but not the
  column's supply, and the DRC deck has not been run on two merged tiles of a column.
* The mean clock arrival of each group of the derivative's tile (*Column derivative* in :doc:`floorplan`) was
  read with a copy of the flat timing check's session run outside the repository.
* The other open items of the design are in the status section of the README.

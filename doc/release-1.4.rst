Release 1.4
===========

jinghu-dsp 1.4 adds a column derivative of the tile beside the row product of release 1.2 and its 1.0 GHz grade
of release 1.3: the same design, from the RTL frozen at commit 6699c7e and the same testbench, at the row
product's 900 MHz, laid out again for SoCs that stack the tiles in a column instead of a row. Its tile is a
portrait 190.08 x 285.12 um outline with the sample input on the north edge, the sample output on the south
edge, and the register port, clock, reset and scan on the west edge, which faces the SoC. The row product and
its grade stay exactly as released.

Three products come from one checkout. The make variable that chooses the product is now ``VARIANT`` (it was
``GRADE``, which make now refuses): empty for the row product at 900 MHz, ``1ghz`` for the grade, ``col`` for the
derivative. The derivative builds into ``build/col``, reads its own settings and scripts
(``flow/<level>/col.tcl``, ``flow/jinghu_dsp/col/``) and signs off with ``signoff/dsp_cluster-col.toml`` and
``signoff/jinghu_dsp-col.toml``, which include its locked limits (the 900 MHz limits, unchanged). ``make
signoff`` signs off all three products; ``make signoff-900mhz``, ``make signoff-1ghz`` and ``make signoff-col``
each sign off one.

The figures of this release come from run signoff-6 (``runs/signoff-6.rst``), a clean clone of commit
efbbd50 with the locked files beside it, running ``make signoff SIGNOFF_ARGS=--record``, and from the
derivative's hand-off set (``runs/col-handoff-1.rst``). The derivative's layouts in signoff-6 are byte for byte
those of the working tree's runs col-cluster-route-3 and col-top-route-4 (records ``runs/col-cluster-route-1.rst``
and ``runs/col-top-route-1.rst``), which give the steps that led to them. Three commits after efbbd50 lay both tiles
out with one floorplan, unit-region and clock-tree script (the parts that differ are settings, and each tile's
pin plan a script of its own) and share two pieces of the project's own checks; the release run signoff-7, a
clean clone of 764a5c5, gave the same layouts and netlists byte for byte and SIGNOFF PASS at all six
configurations (``runs/signoff-7.rst``). The other commits after efbbd50 add records and documents only.

The row product and its grade, unchanged
----------------------------------------

The flow scripts and make files that the three products share changed in this release: each stage may read a
variant's own scripts, a level may add taps after tapcell, the scan chains may be cut in bands from south to
north, a level may repair the scan enable's tree with the enable free, and the tile's views are written for a
tile without a corridor. Each change takes effect only where the derivative's settings ask for it. After the
last of them, signoff-6 built the row product and its grade again from the RTL, and their layouts and netlists
came out byte for byte as in the release runs of 1.2 (signoff-4) and 1.3 (signoff-5), in signoff-6 and again
in signoff-7:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 in signoff-6
   * - ``build/dsp_cluster/backend/6_final.def``
     - ``cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55``
   * - ``build/dsp_cluster/eco/6_final.def``
     - ``cbb2c587686b0446f920002963d74ac4c574a1169122b00eb64d39a177c3cf55``
   * - ``build/jinghu_dsp/backend/6_final.def``
     - ``d67db4b96e093765eb761f553dbe4b6850d4b75b3272eda9653fa26b5d3a7523``
   * - ``build/jinghu_dsp/eco/6_final.def``
     - ``05c8c037563aced10111fa75cb13e5890558d09b84702a39ddf42823085e7423``
   * - ``build/dsp_cluster/backend/6_final.v``
     - ``4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c``
   * - ``build/dsp_cluster/eco/6_final.v``
     - ``4cea101543a3c83be28e7a9be1bf9da4722101ad8ad4cadf6b3e0f1e1e371b1c``
   * - ``build/jinghu_dsp/backend/6_final.v``
     - ``e2dbbd663c747d3c229d188871526938f2568df4e858fd1d912e75148b54fe1b``
   * - ``build/jinghu_dsp/eco/6_final.v``
     - ``3801a54cf8484e234dd77d460ca47b865c11c3c47234ec21dbba3d3c27678b9b``
   * - ``build/1ghz/dsp_cluster/backend/6_final.def``
     - ``986f900fccce8d4aa0ff0b9b096a9e4806b03625457a8081de552d4d52969dde``
   * - ``build/1ghz/jinghu_dsp/backend/6_final.def``
     - ``cf94da40b3fec7b9c61fad5384b8c41db68fdd9eb8f6f9ed01b821dc8d649b5c``
   * - ``build/1ghz/dsp_cluster/backend/6_final.v``
     - ``d9a81585e27bd0c9d945fe226cd0d55077b697720d62405c7d4baaf8d2f9177e``
   * - ``build/1ghz/jinghu_dsp/backend/6_final.v``
     - ``ebe04a0e30f635af66bb42115da34487285afc963710520376e63ffc693def13``

Their sign-off, own checks and hand-off sets are therefore those of releases 1.2 and 1.3
(``doc/release-1.2.rst``, ``doc/release-1.3.rst``), and signoff-6 gives the same verdicts
(``runs/signoff-6.rst``).

What the derivative changes, and why
------------------------------------

* **The outline on the SoC's tracks** (design review C1). Tiles in a column abut north to south, so the west
  pins of every tile must stand on the SoC's tracks. The tile's height, 285.12 um, is 132 times 2.16 um, a
  whole number of row pairs and of M4 pitches (5,940) and M6 pitches (4,455); its width, 190.08 um, is 3,520
  sites and exactly two thirds of the height. A 1:1.5 outline of 192.24 x 288.36 um would have put every second
  tile's west pins half an M4 pitch off. The floorplan check holds the tile's height to the pitch of the west
  pins' layer, with a bad case (``tests/cases/floorplan_col_bad``). The die is 54,195.6 um2 against the goal of
  at most 55,435 um2.
* **The cluster derived, not guessed** (C2). The derivative's cluster is laid out again for the column tile,
  53.568 x 118.800 um (6,363.9 um2, 36.1 um2 under the goal of 6,400 um2): the routed content of the row
  product's cluster, 3,231 um2 of cells, taps, spares and macros, needs a core of 5,983 um2 at 54%; the height
  is 55 times 2.16 um and the width is rounded up on the 0.432 um track grid. The routed derivative cluster fills
  53.78% of its core (the floorplan check's window is 53.5% to 54.5%). Its pins stay on its spine edge and its
  SRAMs against the far edge with their pin edges facing the datapath.
* **A passage at the channel** (C3). Each bank column stacks four upright banks with a 10.85 um passage between
  its second and third bank at the channel's height. The west channel carries 114 nets and its worst gcell
  edge at the passage uses 4 of 8 tracks; the east channel carries 10 (``runs/col-top-route-1.rst``).
* **Scan pins where the chains begin and end** (C4). The chains of the tile are cut into bands from south to
  north (``scan_band_axis y`` in ``flow/scan_stitch.tcl``) and each runs east through the south half of its band
  and back west through the north half, so it starts and ends at the west edge. ``scan_in[1:0]`` stand at the
  south strip's west end, ``scan_in[7:6]`` at the north strip's, and the other scan inputs, ``scan_en`` and the
  scan outputs at the channel's west mouth. The tile's scan ports meet their budgets with 107.3 ps of setup at
  SS (outputs) and 15.9 ps of hold at FF (inputs) (``make VARIANT=col port-slacks-tile``).
* **Pins for a column.** ``s_in_*`` on the north edge and ``s_out_*`` on the south edge, on M5 at the same x, so
  a tile's output meets its south neighbour's input pin for pin; ``reg_*``, ``reg_clk`` and ``reg_rst_n`` on the
  west edge at the channel's west mouth with no corridor; ``clk`` and ``rst_n`` on the west edge at the
  south-west corner. Every west pin is on M4.
* **Clock.** ``clk`` runs from the south-west corner up the west column to the channel and east to the hub at
  the spine centre, then by the hand-placed H-tree to the four cluster pins; the top's registers hang on a tap
  at the hub. The tree stage's estimate put the top's registers 3.8 ps before the clusters'; flat timing of the
  routed tile puts them 0.4 ps after, so the estimate is off by 4.2 ps and no lead is set. Insertion 365.0 ps at
  SS (at most 595) and 80.0 ps from the earliest early to the latest late arrival with the derate (within 100).
* **Taps between hold strips.** In the station column the hold strips of the west banks and of the instruction
  memory face each other 6.9 um apart, and the first tile's sign-off found 149 n-wells between them that
  reached no tap. The derivative adds a tap to every piece of row that has none (``flow/jinghu_dsp/col/taps.tcl``).
* **The scan enable's tree in the cluster.** The route stage repairs with ``scan_en`` held at 0, so the timer
  gives the enable's tree no slew; in the derivative's second cluster an inverter there drove 34 scan enables at
  0.339 ns against 0.32 ns. The derivative's cluster repairs that tree with the enable free
  (``repair_enable_tree``); the row product's layouts are built without this step, as released.
* **Supply.** The M9 straps run north to south and continue across the north and south seams; every M9 strap is
  a supply pin over its full length. The drop is read from 16 um bumps every 50 um on a 4 x 6 grid centred on
  the die (``[power]`` in ``signoff/jinghu_dsp-col.toml``). The tile's height is not a multiple of 50 um, so each
  tile of a column sees its own bump offset (C5, ``doc/integration.rst``).
* **Spares.** The same group mix on grids of the new floorplans: 16 groups in the cluster (two across, eight
  up), 29 in the tile over the west column, the spine and both strips.

Sign-off of the three products
------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict in signoff-6
     - setup at SS
     - hold at FF
     - static drop
     - power
   * - ``dsp_cluster``, 900 MHz (ECO'd)
     - SIGNOFF PASS
     - +50.1 ps
     - +8.9 ps
     - 0.22%
     - 8.90 mW
   * - ``jinghu_dsp``, 900 MHz (ECO'd)
     - SIGNOFF PASS
     - +156.9 ps
     - +7.5 ps
     - 1.51%
     - 78.0 mW
   * - ``dsp_cluster-1ghz``
     - SIGNOFF PASS
     - +51.0 ps
     - +6.7 ps
     - 0.25%
     - 9.89 mW
   * - ``jinghu_dsp-1ghz``
     - SIGNOFF PASS
     - +67.4 ps
     - +13.6 ps
     - 1.67%
     - 86.3 mW
   * - ``dsp_cluster-col``
     - SIGNOFF PASS
     - +35.0 ps
     - +9.6 ps
     - 0.22%
     - 8.95 mW
   * - ``jinghu_dsp-col``
     - SIGNOFF PASS
     - +76.3 ps
     - +13.8 ps
     - 1.40%
     - 77.9 mW

The derivative meets hold at SS and FF at both levels and flat. Its worst hold paths at FF: in the cluster
``cfg_addr[5]`` into ``u_cfg.addr_q[5]`` (+9.6 ps), in the tile ``reg_wdata[19]`` into
``u_reg_port.wdata_q[19]`` on ``reg_clk`` (+13.8 ps), and flat inside ``u_cluster1`` between two register-file
words (+10.7 ps). Its worst setup at SS is ``link_in[32]`` into ``link_q[26]`` in the cluster and
``u_shm.u_central.bank_count[6]`` into ``u_shm.u_stall_ctrl.owed_q[2]`` in the tile.

The project's own checks pass on the three products' final layouts: scan shift through all 4 and 8 chains, the
four-state reset check, bank latency, SLVT share, utilization (54.14%, 54.30% and 53.78% of the cluster's
core), channels, the spare checks and flat timing across both levels. The derivative's flat timing at SS:
setup +48.1 ps, insertion 365.0 ps, skew 27.3 ps, 80.0 ps with the derate; at FF hold +10.7 ps. Its port slacks
per interface are in the partition budget table of ``doc/integration.rst`` and in ``runs/col-signoff-1.rst``.

What the derivative costs
-------------------------

The table below is generated by ``scripts/grade_figures.py`` from signoff-6's reports and final DEFs (the
command is in the comment above it).

.. Generated by scripts/grade_figures.py from 900 MHz: build/signoff_dsp_cluster-eco/report.json,
   build/signoff_jinghu_dsp-eco/report.json, build/dsp_cluster/eco/6_final.def,
   build/jinghu_dsp/eco/6_final.def; column: build/col/signoff_dsp_cluster/report.json,
   build/col/signoff_jinghu_dsp/report.json, build/col/dsp_cluster/backend/6_final.def,
   build/col/jinghu_dsp/backend/6_final.def

Both columns are from the release run signoff-6, a clean clone of commit efbbd50: the row product's ECO'd
layouts at 900 MHz and the column derivative's layouts.

.. list-table:: column against 900 MHz
   :header-rows: 1

   * - level
     - figure
     - 900 MHz
     - column
     - column against 900 MHz
   * - dsp_cluster
     - verdict
     - PASS (dsp_cluster-eco)
     - PASS (dsp_cluster-col)
     - same
   * - dsp_cluster
     - period (ps)
     - 1111
     - 1111
     - +0 (+0.0%)
   * - dsp_cluster
     - setup slack at SS (ps)
     - 50.1
     - 35.0
     - -15.1
   * - dsp_cluster
     - hold slack at FF (ps)
     - 8.9
     - 9.6
     - +0.8
   * - dsp_cluster
     - kit cells in the DEF
     - 14286
     - 14153
     - -133 (-0.9%)
   * - dsp_cluster
     - RVT cells (share)
     - 12721 (89.0%)
     - 12694 (89.7%)
     - -27 (-0.2%), share +0.6 pt
   * - dsp_cluster
     - LVT cells (share)
     - 1162 (8.1%)
     - 1066 (7.5%)
     - -96 (-8.3%), share -0.6 pt
   * - dsp_cluster
     - SLVT cells (share)
     - 403 (2.8%)
     - 393 (2.8%)
     - -10 (-2.5%), share -0.0 pt
   * - dsp_cluster
     - leakage power (mW)
     - 0.277
     - 0.276
     - -0.001 (-0.4%)
   * - dsp_cluster
     - total power (mW)
     - 8.905
     - 8.945
     - +0.041 (+0.5%)
   * - dsp_cluster
     - macro power (mW)
     - 6.650
     - 6.651
     - +0.000 (+0.0%)
   * - dsp_cluster
     - workload energy (nJ)
     - 151.84
     - 152.53
     - +0.69 (+0.5%)
   * - dsp_cluster
     - workload time (ns)
     - 17051.37
     - 17051.37
     - +0.00 (+0.0%)
   * - dsp_cluster
     - IR drop (%)
     - 0.223
     - 0.223
     - -0.000 pt (-0.1%)
   * - dsp_cluster
     - placed cells
     - 14286
     - 14153
     - -133 (-0.9%)
   * - dsp_cluster
     - cell area (um2)
     - 2500.2
     - 2489.4
     - -10.8 (-0.4%)
   * - jinghu_dsp
     - verdict
     - PASS (jinghu_dsp-eco)
     - PASS (jinghu_dsp-col)
     - same
   * - jinghu_dsp
     - period (ps)
     - 1111
     - 1111
     - +0 (+0.0%)
   * - jinghu_dsp
     - setup slack at SS (ps)
     - 156.9
     - 76.3
     - -80.6
   * - jinghu_dsp
     - hold slack at FF (ps)
     - 7.5
     - 13.8
     - +6.2
   * - jinghu_dsp
     - kit cells in the DEF
     - 34765
     - 34426
     - -339 (-1.0%)
   * - jinghu_dsp
     - RVT cells (share)
     - 31108 (89.5%)
     - 31479 (91.4%)
     - +371 (+1.2%), share +2.0 pt
   * - jinghu_dsp
     - LVT cells (share)
     - 2212 (6.4%)
     - 1969 (5.7%)
     - -243 (-11.0%), share -0.6 pt
   * - jinghu_dsp
     - SLVT cells (share)
     - 1445 (4.2%)
     - 978 (2.8%)
     - -467 (-32.3%), share -1.3 pt
   * - jinghu_dsp
     - leakage power (mW)
     - 1.197
     - 1.188
     - -0.009 (-0.8%)
   * - jinghu_dsp
     - total power (mW)
     - 77.956
     - 77.920
     - -0.035 (-0.0%)
   * - jinghu_dsp
     - macro power (mW)
     - 69.529
     - 69.690
     - +0.162 (+0.2%)
   * - jinghu_dsp
     - workload energy (nJ)
     - 1533.10
     - 1532.41
     - -0.69 (-0.0%)
   * - jinghu_dsp
     - workload time (ns)
     - 19666.37
     - 19666.37
     - +0.00 (+0.0%)
   * - jinghu_dsp
     - IR drop (%)
     - 1.511
     - 1.397
     - -0.113 pt (-7.5%)
   * - jinghu_dsp
     - placed cells
     - 34765
     - 34426
     - -339 (-1.0%)
   * - jinghu_dsp
     - cell area (um2)
     - 4793.1
     - 4688.0
     - -105.2 (-2.2%)

The figures are the sign-off reports'. The cells by flavour are counted in each level's final DEF, taps,
fillers, decaps and blocks aside, so the top's counts leave out the clusters that it places. Each DEF has the
sha256 of a DEF among its report's inputs (900 MHz: build/dsp_cluster/eco/6_final.def,
build/jinghu_dsp/eco/6_final.def; column: build/col/dsp_cluster/backend/6_final.def,
build/col/jinghu_dsp/backend/6_final.def).

The derivative spends the row product's power on the workload (77.92 against 77.96 mW at the tile, 8.945
against 8.905 mW at the cluster) and the same leakage within 1%. Its tile's SLVT share is 1.3 points lower and
its top's cells take 2.2% less area; its cluster has 15.1 ps less setup slack at SS, on a link input, and its
tile 80.6 ps less, inside the shared memory's central station. The runs do not show which part of the
floorplan each difference comes from.

For chip integration
--------------------

* The derivative is for a column of tiles: 190.08 x 285.12 um, abutted north to south at zero gap; two such
  tiles route every west pin from the west and time the stream hop with 219.1 ps of setup at SS and 86.5 ps of
  hold at FF (``runs/col-handoff-1.rst``). Its hand-off set comes from ``make VARIANT=col handoff``
  (``build/col/handoff``).
* What does not change: the RTL, ``ID`` 0x4A480001 (the derivative is functionally identical to the row
  product's base layout), the clocks, modes, constraints and the cluster's partition budget of 778 ps
  (:doc:`integration`).

Open
----

As listed in the README: ``bench_pause_stopped``, the sampled DRC windows, the estimates that rest on the
typical-only SRAM views, one surviving mutant at each level, the parts of a row that the row abutment check
does not route, and the ECO stage's retry and stop paths that no run has met; for the grade, its SLVT share as
the repair's result, the west tap's measured lead and its port slacks from the project's own script. For the
derivative: the drop is read from a bump grid centred on the tile's own origin, and each tile of a column sees
its bumps at another offset (C5); the column abutment check does not route the supply; the cluster's enable
tree repair is the derivative's alone, since the row product's released layouts were built without it; and
``ID`` does not tell the derivative from the row product's and the grade's base layouts.

par-cluster-route-1
===================

The parity derivative's cluster (``flow/dsp_cluster/par.tcl``, ``flow/dsp_cluster/par/floorplan.tcl``) from the
netlist of par-synth-1 (``make VARIANT=par synth`` at f70d220 on the patch of a0f8801: 12,422 cells, 3,663
registers, two ``fakeram7_256x34``) to GDS, once, with the settings of commit 4fd4ea8 (those of e52b3ae with
the outline's derivation rewritten in its comment). Timing is the flow's, at SS for setup and at SS and FF for
hold. The layout is the one in ``build/par/dsp_cluster``.

Outline
-------

72.144 x 90.720 um (6,544.9 um2, 105.1 um2 under the goal of at most 6,650 um2). The derivation (doc/floorplan.rst,
*Parity derivative*): the row cluster grew 1.2525 times from synthesis to routing (run base-2), which makes the
derivative's 2,070.8 um2 of synthesized cells 2,593.7 um2; with the two 256x34 macros (750.1 um2) the content
is 3,343.8 um2, and a 54% core of 6,192.2 um2 over 88.56 um is 69.92 um wide. The die is rounded up to 167
steps of 0.432 um, where the content is 53.95% of the core. The stub patch with an allowance of 250 cells
gave 3,340.0 um2 and the same width. The new port ``perr`` closes the east edge's pin order; the floorplan
check had stopped on it (``port perr has no side in the plan``) until commit 687c193.

Run
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - other
   * - placement (before the tree)
     - +75.4
     - -8.6 at SS (total -65.7), ideal clock
     - global route 23.4% used, no overflow, tightest area 98%; row cluster 23.0% and 98%
   * - tree
     - +40.0
     - +28.0 at SS, +10.0 at FF
     - builder: 156 buffers, latency 162.6 to 174.9 ps, skew 12.3 ps
   * - global route
     - +38.8
     - +8.9 at FF
     - no edge over the adjusted capacity
   * - routed (final extraction)
     - +42.0
     - +27.7 at SS, +9.5 at FF
     - 0 violations; 3,356 um2 of cells and macros, 54.15% of the core

From ``build/par/dsp_cluster``: the place stage's ``worst slack max 75.39`` and ``tns min -65.67``; the route
stage's own lines::

    global route: 0 edges over the adjusted capacity within the reserve, 0 beyond it
    global route: max slack of clk 38.79 ps
    global route: min slack of clk 8.94 ps

The worst setup path of the routed cluster runs from ``alu_b_sel_e[1]`` into ``alu0_q[16]``, the worst hold at
FF from ``g_rf[1].u_regfile.g_entry[6].word_q[30]`` into ``g_entry[9].word_q[30]``. The row cluster's placement
figures are from its own placement log in the row product's build folder.

Checks on the placed cluster, all pass: the floorplan check (``utilization 51.98% of a 6197.8 um2 core``,
four chains of 915 to 916 stages, 3,663 scan flops all on chains), the spare check (15 groups, 225 cells,
1.65% of the cells, ``SPARES PASS``), the hand-off checks of the place stage. Static drop at placement 0.43% on
VDD and 0.45% on VSS at 9.8 mW. The routed cluster's place in the tile's flat timing is in
:doc:`par-top-route-1`. Pictures: ``runs/dsp_cluster-par_place.png``, ``runs/dsp_cluster-par_route.png``,
``runs/dsp_cluster-par_spares.png``.

Not checked
-----------

* The routed cluster's 54.15% is the route stage's design area (3,356 um2) over the core; the floorplan check
  of the final layout, read at the time as passing at 54.15%, left no log in ``build/par``.
* The sign-off of this layout was running when this record was written; its result is not here.
* The SLVT share was not read.

base-1
======

The first base of release 1.2: both levels with their spare groups (commit 76aac58), from RTL to GDS in the
working tree and signed off with ``make signoff-base SIGNOFF_ARGS=--record``. Both levels gave SIGNOFF PASS,
but the project's utilization check failed on the cluster, so the cluster grew and the base was built again
(base-2).

Trial of one group (spare-trial-1)
----------------------------------

Before the grid was placed, ``tests/cases/spare_trial/one_group.tcl`` added one group at the centre of the
routed 1.1 cluster (commit 184d88e, the layout of signoff-3), and the sign-off's logic checks ran on its DEF:

::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
            pass constant_output: 0 unlisted constant outputs
            pass unread_input: 0 unlisted unread inputs
    PASS  equiv        6 of 6 items passed
            pass registers: 3600 of 3600 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed
    PASS  crossings    2 of 2 items passed
            pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
            pass tree/func: 3600 clock pins

Every item and count of size, structure, equiv and rtl is the one of signoff-3, so the group's two flip-flops,
with clock and reset tied, are neither registers nor constant outputs to these checks, and no ``[[allow]]``
entry is needed. The mix keeps its flip-flops.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsp_cluster``
     - ``jinghu_dsp``
   * - spare groups / cells
     - 15 / 225
     - 36 / 540
   * - design utilization at placement
     - 52%
     - 62%
   * - global route overflow
     - 0
     - 0
   * - setup / hold slack after routing, flow (ps)
     - +49.5 SS / +6.9 FF
     - +79.4 SS / +12.1 FF
   * - sign-off
     - SIGNOFF PASS, setup +67.1 ps, hold +6.9 ps, 0.38% drop, 8.92 mW
     - SIGNOFF PASS, setup +88.8 ps, hold +8.4 ps, 1.49% drop, 78.1 mW

The clock tree was built with the spare flip-flops in place and their clock pins on the ties; the tree builder
neither stopped nor took them as sinks.

The own checks stopped at the cluster's utilization:

::

    utilization and channels of dsp_cluster: build/dsp_cluster/backend/6_final.def
    utilization 54.56% of a 5930.0 um2 core, die 69.120 x 90.720 um
    FAIL utilization 54.56% is above 54.5%

The groups add 27.5 um2 of cells to the cluster, 0.46% of its core, on top of the 54.32% of 1.1. Fewer repair
buffers than in 1.1 took back some of it. The floorplan check holds the routed cluster to 54% within half a
point, so we grew the cluster by one 0.432 um step of its track grid, to 69.552 um (6,309.8 um2, within the
goal of 6,400 um2). The top keeps its outline: its west column and east strip are as before, and the spine
gives up the 0.864 um, so its centre and the clock hub stay where they were.

The cluster's drop rose from 0.22% to 0.38% (limit 1.0%), at a clock buffer two rows above a spare group
(52.8, 47.8 um), where the placer packed the tree's leaf buffers closer.

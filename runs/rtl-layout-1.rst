rtl-layout-1
============

The first layouts of every product from the mended RTL (reset synchronizers and ``STATUS``, commits ef6827b and
d2cd044), the row product's from its RTL with the clip flag's patch (c528fd8). They were built in a clean
clone of c528fd8 with the patches rebased (as committed later in 69abd3c), and in the working tree for the
column derivative and the 1.0 GHz grade, on 8 threads a level. Two stages failed, and each fix went into the
layout settings of every product before the release run.

Cluster: the scan enable's slew
-------------------------------

The row product's cluster routed with no overflow and met timing, but the sign-off's electrical check failed
at SS in both modes:

::

    fail slew/func/SS: 75 pins over; worst g_rf[1].u_regfile.g_entry[11].word_q[2]$_DFF_P_/SE 0.338 ns (at most 0.32)

With ``scan_en`` held at 0 the timer gives the enable's tree no slew, so the route stage's repair does not see
it. The column cluster met the same in col-signoff-2 and repairs the tree with the enable free
(``repair_enable_tree``). That setting moved from the column cluster's settings to the cluster's own, for every
product (62e0090). The rebuilt cluster passes the electrical, slack and clock checks.

Top: one edge over the reserve
------------------------------

Timed against the rebuilt cluster, the row product's top left one horizontal edge beyond the reserve after
global route, and the route stage stopped before detailed routing:

::

    global route: 0 edges over the adjusted capacity within the reserve, 1 beyond it
    violation type: Horizontal congestion  capacity:8 usage:9  bbox = (136.8000, 111.1500) - (137.3700, 111.7200)

The edge lies on the west pin edge of ``u_imem.u_macro`` (x = 136.89 um), the tile's known tightest area
(122% in release 1.6), and its nine nets are all repair buffers (``rebuffer*``, ``load_slew*``) and the gates
they drive. The top placed without routability-driven placement, which the cluster uses. With it (b6ea753):

.. list-table::
   :header-rows: 1

   * - top
     - edges beyond the reserve
     - tightest area
     - setup on ``clk`` at global route
   * - row product, without
     - 1
     - not kept (its route log was overwritten by the next run)
     - stopped
   * - row product, with
     - 0
     - 120% (136.8, 106.0 um)
     - +61.7 ps
   * - 1.0 GHz grade, with
     - 0
     - 108%
     - +44.4 ps
   * - parity derivative, with
     - 0
     - 121%
     - +47.1 ps
   * - column derivative, with
     - 0
     - 119%
     - +69.3 ps

Every top then routed to GDS. The tightest area at the instruction memory's west pin edge stays near 120%; the
spreading keeps it within what detailed routing can fill but does not remove it.

What was not done
-----------------

The settings were judged at global route and by the sign-off of the rebuilt row cluster only; the sign-off of
every level is the release run's (``runs/signoff-10.rst``).

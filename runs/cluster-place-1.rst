cluster-place-1
===============

First placement of ``dsp_cluster`` from its first synthesized netlist (12,009 cells, 3,598 registers), with
``make place-dsp_cluster`` at the SS corner, 8 threads. It fixed the cluster's outline and showed that the
datapath meets the clock before the tree is built.

.. image:: dsp_cluster_place.png
   :width: 60%

Outline
-------

A trial on an earlier netlist of the same RTL (12,317 cells) used a width of 84.672 um and placed at
42.3%. The flow's own
figure for the cells after the scan swap (2,276.7 um2 at the first placement) gives a core of 6,207.6 um2 at
54% with 15% for the tree and repair (see :doc:`../doc/floorplan`), so the die became 72.576 x 90.72 um.

.. list-table::
   :header-rows: 1

   * - width (um)
     - placed utilization
     - WNS (ps)
     - TNS (ps)
   * - 84.672
     - 42.3%
     - 55.7
     - 0
   * - 72.576
     - 49.2%
     - 69.6
     - 0

Results
-------

* Setup at SS with 5% OCV and 33 ps uncertainty, ideal clocks, placement parasitics: WNS 69.6 ps, TNS 0. The
  worst path runs inside the multiplier (``u_mul.sum_q[0]`` to ``u_mul.mul_q[21]``).
* The result registers ``alu0_q`` to ``alu2_q`` lie in a box of 28 x 30 um (x 38 to 66 um, y 16 to 46 um).
* Hold with ideal clocks reads -8.8 ps (TNS -48.6 ps), before any hold repair.
* Global route (M2 to M6, clock net left out): no overflow; 20.5% of the resources used; the fullest gcell is
  at 96% of what detailed routing can fill.
* Four chains of 899 or 900 scan flops; all 3,598 flops are on a chain and take ``scan_en``. The floorplan
  check passes.
* The hand-off checks (unmatched constraints, unconstrained endpoints, macro legality, supply connections)
  pass.

Not checked
-----------

Routing, the clock tree, hold repair and IR drop are not run. ``signoff run signoff/dsp_cluster.toml --early``
on the placed DEF passed lock, placement (taps, 12,762 of 12,762 cells), exceptions and constrained, and
failed sdc, because the sign-off configuration gives no ``[[timing.port]]`` budget, driver or load for the
cluster's ports yet.

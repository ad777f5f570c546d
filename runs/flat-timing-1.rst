flat-timing-1
=============

Flat timing of both levels (``make check-flat-timing``) on the routed top of 17:29 (commit 6699c7e RTL, run
top-route-3's flow) with the routed cluster (cluster-route-2) in its four places, each level's SPEF read
for its own instances.

The first try failed at every corner and mode: 128 nets driven by the unused carry output of adders, which
synthesis keeps as wires with no load, have no parasitics, and the check counted them as unannotated. A net
with no load pin and no output port needs no parasitics, so the check now passes over them, and still fails
on any loaded net without them.

.. list-table::
   :header-rows: 1

   * - figure
     - SS ``func``
     - SS ``shift``
     - FF ``func``
     - FF ``shift``
     - limit
   * - setup WNS (ps)
     - 49.7
     - 119.7
     - 307.2
     - 340.0
     - 0
   * - hold WNS (ps)
     - 30.6
     - 30.6
     - 8.2
     - 8.2
     - 0
   * - latest clock insertion from ``clk`` (ps)
     - 501.0
     - 501.0
     - 314.0
     - 314.0
     - 595 at SS
   * - skew of the mean arrivals, 19,311 sinks (ps)
     - 46.1
     - 46.1
     - 29.1
     - 29.1
     - 100

The latest register is ``u_shm.u_return.return_data[135]`` in the spine, and the earliest a keep register of
``u_cluster3``. ``make check-flat-timing-bad`` still fails its late clock as expected.

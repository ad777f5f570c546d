1ghz-cluster-route-1
====================

The cluster of :doc:`1ghz-cluster-place-1` taken on through the clock tree, routing and finishing
(``make GRADE=1ghz gds-dsp_cluster``, commits 1f0c085 to d2fe7b2, which change nothing that the cluster
reads), in the 900 MHz product's outline of 69.552 x 90.720 um and with its clock pin. Timing is the flow's,
at SS for setup and at SS and FF for hold; the sign-off of this layout is in :doc:`1ghz-signoff-1`.

Stages
------

::

    stage       setup SS   hold SS   hold FF   loop setup SS   cells RVT / LVT / SLVT
    placement    +60.2      (ideal)    (ideal)     +82.8        11314 / 1441 /  379 (2.9%)
    4_cts        +41.4      +32.0      +10.0       +53.2        12642 / 1105 /  514 (3.6%)
    5_global     +20.8        +8.9 at the worse      +29.4        12865 / 1105 /  514 (3.5%)
    5_route      +35.5      +30.7       +7.5       +47.9        12865 / 1105 /  514 (3.5%)
    6_final      +35.5      +30.7       +7.5       +47.9        12865 / 1105 /  514 (3.5%)

Global routing left one gcell edge over its adjusted capacity, within the reserve, and none beyond it;
detailed routing ended with 0 violations. The routed cluster fills 54.30% of its core (the floorplan
check's window is 53.5% to 54.5%), against 54.14% at 900 MHz, so the outline holds and the top's tree stays
as it was.

Worst paths of the routed cluster
---------------------------------

* Setup at SS, +35.5 ps: ``shm_q[19]`` to ``alu2_q[25]``, an operand from the shared-memory register into the
  ALU, not the loop. The loop's worst path (``alu1_q[0]`` to ``alu0_q[3]``) has +47.9 ps.
* Hold at FF, +7.5 ps: ``op_in[79]`` to ``op_q[79]``, an input port into its register (900 MHz: +8.9 ps on
  a port path).

Threshold voltage
-----------------

The ALU loop went to SLVT before timing-driven placement, and repair took it back to RVT and LVT where its
slack allowed (:doc:`1ghz-cluster-place-1`). After the tree, repair took 135 more cells to SLVT by slack, and
the final cluster is 3.5% SLVT against the cap of 28% (900 MHz: 2.8%). The loop's final worst path runs
through SLVT for its adder and carry and through RVT and LVT for the operand select and the result mux, whose
high fan-out nets repair buffered instead.

vt-share-1
==========

First SLVT share, utilization and channel figures of both levels, with ``make check-vt-share-<level>`` and
``make check-utilization-<level>`` at commit 893eef8. The SLVT share counts kit cells without taps, fillers
and decaps. Utilization and channel widths come from the floorplan check (``scripts/check_floorplan.tcl``)
run on the stage's DEF; it now leaves fillers out of the utilization, so that the final layout is measured
as the placement is.

Results
-------

.. list-table::
   :header-rows: 1

   * - view
     - cells
     - SLVT
     - LVT
     - RVT
   * - cluster, synthesized (sha256 e1364637264a)
     - 12,057
     - 362 (3.0%)
     - 1,690 (14.0%)
     - 10,005 (83.0%)
   * - cluster, placed (``3_place.def``, sha256 5f042dda604e)
     - 12,832
     - 306 (2.4%)
     - 1,285 (10.0%)
     - 11,241 (87.6%)
   * - cluster, final (``6_final.def`` of 15:00, sha256 e6a85ccea7c5)
     - 14,011
     - 380 (2.7%)
     - 913 (6.5%)
     - 12,718 (90.8%)
   * - top, synthesized (sha256 71626638416e)
     - 11,039
     - 48 (0.4%)
     - 536 (4.9%)
     - 10,455 (94.7%)
   * - top, placed (``3_place.def``, sha256 69fcb91307cc)
     - 16,230
     - 6 (0.0%)
     - 572 (3.5%)
     - 15,652 (96.4%)

Every view is under the limit of 28%, so the tile as a whole is too.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - final
   * - cluster utilization (cells, taps and macros over a 6,236.0 um2 core)
     - 49.3%
     - 51.4%
   * - top utilization, clusters included (54,400.9 um2 core, for information)
     - 60.4%
     - not routed
   * - channel between ``u_cluster1`` and ``u_cluster0``
     - 10.296 um
     - not routed
   * - channel between ``u_cluster2`` and ``u_cluster3``
     - 10.296 um
     - not routed

Bad inputs
----------

``make check-vt-share-bad`` reads a hand-made netlist of ten logic cells, three of them SLVT, with ten fillers,
two taps and two decaps, and fails it at 30.0%. ``make check-utilization-bad`` doubles the cluster's logic cells
in a copy of its placed DEF (65.8%, above 54%) and moves ``u_cluster1`` 5 um north in a copy of the top's (a
channel of 15.30 um); both fail as ``tests/cases/utilization_bad/expected.txt`` lists.

top-place-5 and cluster-place-2
===============================

The place stage now reports the static IR drop of each level, at 0.63 V with the tool's default activity. The
cluster is fed over its M6 supply pins and the top from 16 um bumps every 50 um on M9. Both levels were also
placed again from newer netlists of the same RTL (cluster 12,059 cells; top 11,052 cells, synthesized against
the cluster's slow view).

Grid of the top
---------------

On the grid of top-place-4 (M7 straps every 10.8 um, M8 and M9 straps every 21.6 um) the top dropped 14.5 mV,
2.30% of the supply, over its 2.0% share. The lowest voltages were in the station column beside the channel
(around x 121 to 140 um, y 89 to 100 um) and on ``u_bank2``::

    PHY_EDGE_ROW_326_4_Left_2402,VDD,M1,121.5540,89.3700,0.615523
    u_bank2.u_macro,VDD,M1,115.3160,68.3040,0.615831

We halved the pitches of M7 (to 5.4 um) and of M8 and M9 (to 10.8 um).

.. list-table::
   :header-rows: 1

   * - grid
     - power (mW)
     - worst VDD drop
     - worst VSS drop
   * - M7 10.8 um, M8 and M9 21.6 um
     - 22.3
     - 2.30%
     - not read
   * - M7 5.4 um, M8 and M9 10.8 um
     - 22.6
     - 1.27%
     - 1.26%

The denser M7 took global-route resources from 4,219,524 to 4,086,321 and left the top's global route
without overflow (8.6% used).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - hold WNS, ideal clock (ps)
     - placed utilization
     - worst VDD drop
   * - cluster (cluster-place-2)
     - 87.6
     - 0
     - -9.0
     - 49.3%
     - 0.37%
   * - top (top-place-5)
     - 239.1
     - 0
     - -4.7
     - 60.5% with the clusters
     - 1.27%

The cluster's placed and stitched netlist (``build/dsp_cluster/layout/3_place.v``, with its repairs) was
proved equivalent to the RTL with ``scan_en`` held at 0 and the scan outputs left out::

    make equiv-dsp_cluster NETLIST_dsp_cluster=build/dsp_cluster/layout/3_place.v
    Verdict: EQUIVALENT (exit 0)

Not checked
-----------

The clusters' timing model carries no power, so the top's drop leaves out the clusters' current, which
flows through the top's M7 to M9. The activity is the tool's default, not the workload's. The top's share is
therefore not shown to hold.

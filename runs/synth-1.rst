synth-1
=======

First synthesis of each level with the complete RTL (``make synth``, SS corner, LVT, RVT and SLVT cells,
8 threads), to count cells against the plan and to set the register-file depth.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - SLVT
     - cell area (um2)
     - slack at SS (ps)
   * - ``dsp_cluster``
     - 12,059 (2 macros)
     - 3,598
     - 3.0%
     - 2,707
     - +13.4
   * - ``jinghu_dsp`` own
     - 20,670 (13 macros and blocks)
     - 5,096
     - 0.5%
     - 19,800 (cluster views included)
     - +2.2

The slack is the synthesis estimate without wires. The top was synthesized with ``dsp_cluster`` as a black box,
so its count is the top's own logic.

Register-file depth
-------------------

The plan expected about 27,000 cells per cluster with 32-entry register files, and accepted 16 to 32 entries.
At the largest depth the cluster has 12,059 cells, about 45% of the estimate. We keep 32 entries, which is the
depth closest to the estimate, and add nothing to reach the planned size. The two register files are 2,048 of
the 3,598 registers. Each entry is clock-gated instead of having a hold mux, and the cluster's datapath maps to
fewer cells than the plan assumed.

The tile therefore has 4 x 12,059 + 20,670 = 68,906 synthesized cells, against about 125,000 planned. The top's
own logic is 20,670 cells against about 17,000 planned, because the shared-memory stations, the deferral and
keep registers and the stream credits came out larger than the plan's estimate of 440 deferral flops.

After scan insertion, the clock tree and repair, the routed cluster has 14,049 placed cells (run
cluster-route-2).

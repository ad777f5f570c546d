handoff-1
=========

``make handoff HANDOFF_RUN_dsp_cluster=signoff-2 HANDOFF_RUN_jinghu_dsp=signoff-2`` in the clone of the
release run signoff-2 (commit b191c69), right after ``make signoff``. It took 2 minutes on 4 threads and
wrote 17 files for the cluster and 21 for the tile into ``build/handoff``, each folder with its manifest::

    manifest of dsp_cluster: 17 files, run signoff-2, layout commit b191c69fda61, stamped files differing from it: 0
    manifest of jinghu_dsp: 21 files, run signoff-2, layout commit b191c69fda61, stamped files differing from it: 0

Read-back
---------

Each abstract is read with the technology LEF, and each timing model is linked in a wrapper at its corner,
where a path is found into the first register and out of the clock (``readback.txt``)::

    lef dsp_cluster.lef: 69.120 x 90.720 um, 343 signal pins, 2 supply pins, 12 obstructions on 12 layers
    path SS: link_in[0] to u_view/link_in[0], setup 17.2 ps against clk
    path SS: clk to link_out[0], 256.5 ps
    path FF: clk to link_out[0], 153.5 ps
    HANDOFF READ BACK PASS: dsp_cluster
    lef jinghu_dsp.lef: 288.360 x 192.240 um, 172 signal pins, 2 supply pins, 15 obstructions on 15 layers
    path SS: s_in_data[0] to u_view/s_in_data[0], setup -151.2 ps against clk
    path SS: clk to s_out_data[0], 557.4 ps
    path FF: clk to s_out_data[0], 331.8 ps
    HANDOFF READ BACK PASS: jinghu_dsp

The same router wrote and read the views, so the read-back shows that they are complete and consistent, not
that another reader takes them the same way. The tile's abstract blocks every layer over the whole die.

Stand-alone SDCs
----------------

Each written SDC times its routed level in the same session as its source SDC (``sdc_comparison.txt``). All
72 comparisons (worst setup and hold slack, and the worst slack into outputs and from inputs, for each mode
and corner of both levels) agree to 0.001 ps. The worst slacks at SS and FF:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``dsp_cluster``, ``func``
     - 61.187
     - 31.450
     - 176.042
     - 5.758
   * - ``dsp_cluster``, ``shift``
     - 6,770.767
     - 31.450
     - 6,873.218
     - 5.758
   * - ``jinghu_dsp``, ``func``
     - 101.949
     - 38.309
     - 336.414
     - 8.750
   * - ``jinghu_dsp``, ``shift``
     - 157.061
     - 38.309
     - 346.737
     - 8.750

These are the router's own timer on the final database with the extracted SPEF, so they differ by a few ps
from the sign-off's figures of the same layouts. The bad cases fail as expected: the read-back of views with a
model cut short, a model of the wrong corner and an abstract without a pin, and the comparison of an SDC
without clock uncertainty.

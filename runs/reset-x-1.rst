reset-x-1
=========

First four-state reset simulation, with ``make check-reset-x-<level>`` at commit 893eef8. The simulator starts
every variable unknown, holds ``rst_n`` and ``reg_rst_n`` low for 24 ``clk`` edges, releases them and leaves
the tile idle with ``s_out_ready`` low, so that an output valid without a reset is never loaded from a known
value. The top then reads ``ID`` (register-port domain) and ``STATUS`` (core domain). From the fourth edge of
each clock after reset is applied, the bench requires known values on every falling edge of:

* ``s_in_ready``, ``s_out_valid`` and, on ``reg_clk``, ``reg_ack``;
* at each cluster instance, the inputs ``rst_n``, ``stall``, ``cfg_req``, ``shm_rd_valid``, ``link_in[32]``,
  the enables, write enables, rotations and strobes of ``op_in``, and the outputs ``cfg_ack``, ``shm_rd_req``,
  ``shm_wr_req`` and ``link_out[32]``;
* for the cluster alone, its outputs ``cfg_ack``, ``shm_rd_req``, ``shm_wr_req`` and ``link_out[32]``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - synthesized netlist
     - placed netlist
     - final netlist
   * - ``jinghu_dsp`` (585.5 ns)
     - pass
     - pass (with the cluster's)
     - pass, written from ``3_place.def``
     - not routed
   * - ``dsp_cluster`` (253 ns)
     - pass
     - pass
     - pass
     - pass (``6_final.v`` of 15:00)

The reads returned ``ID`` = 0x4A480001 and ``STATUS`` = 0x00000002 (stopped) at every view. The top's RTL
run was repeated at commit 661edf7 with the shared-memory RTL of commit 713916d, and passed again.

Bad input
---------

``make check-reset-x-bad`` removes the reset of ``valid_q`` in ``stream_out`` from a copy of the RTL
(``tests/cases/reset_x_bad/stream_out_valid.patch``). The check fails with one signal reported::

    47.816 ns: s_out_valid is unknown
    RESET X FAIL: 484 unknown control values over 585.5 ns

Not run
-------

``make check-reset-x-jinghu_dsp`` fails as it stands, for the same missing ``3_place.v`` as in
:doc:`scan-shift-1`. The routed top does not exist yet.

par-timing-1: setup slack into the SRAM pins of revision 3
===========================================================

Before the parity derivative's RTL was written, we read the setup slack at the slow corner into every SRAM's
data-side pins of revision 3's routed layouts, and out of its read data, to decide where the parity generate
trees can stand. The figures come from ``make sram-slack-rev3`` (``scripts/sram_pin_slack.tcl``) at commit
404e650, on ``build/<level>/rev3/6_final.odb`` with the final extraction at SS and the cluster's revision 3
views at the top.

.. list-table:: Worst setup slack at SS (ps)
   :header-rows: 1

   * - macro
     - ``wd_in``
     - ``addr_in``
     - ``we_in``
     - ``ce_in``
     - out of ``rd_out``
     - ``wd_in`` path starts at
   * - cluster ``u_hist``
     - 369.0
     - 492.2
     - 544.8
     - 541.2
     - 494.6
     - ``u_cfg.finish_q``
   * - cluster ``u_coef``
     - 268.7
     - 378.4
     - 436.7
     - 581.3
     - 481.3
     - ``u_cfg.finish_q``
   * - ``u_bank0`` to ``u_bank7``
     - 194.2 (bank 1) to 220.1 (bank 0)
     - 203.3 to 233.7
     - 222.8 to 359.4
     - 256.9 to 347.4
     - 269.4 to 436.7
     - ``u_reg_bridge`` write data and address, ``u_stall_ctrl.frozen_q``, bank requests
   * - ``u_imem``
     - 275.8
     - 565.9
     - 735.4
     - 629.8
     - 579.3
     - ``u_reg_bridge.wdata_q[26]``

A parity generate tree over 16 bits is four levels of two-input XOR, plus one XOR for the inject bit, which is
well under 150 ps at the slow corner with its wires. The tightest data pin, bank 1's at 194.2 ps, keeps more than
40 ps after it, and the cluster's at least 118 ps.

Decision
--------

Every generate tree stands in front of the macro's data pins, inside the new wrappers ``sram_256x32p`` and
``sram_256x128p``, so no write takes a cycle more than in the row product and no word needs a parity carried
beside it from an earlier stage. The check trees start from the registered read data and the parity bits
registered beside it, and end in the error log's registers, off every data path, so the read slack out of
``rd_out`` is not touched.

The first routed layouts of the derivative give the slack into the data pins again (see the derivative's
route records).

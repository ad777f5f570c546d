top-place-1 to top-place-4
==========================

First placements of ``jinghu_dsp`` from its first netlist (11,035 cells, 3,123 registers), with the cluster's
abstract and SS timing model from cluster-place-1 (an estimate: placed cluster, ideal clock). Four runs, each
after a fix, at the SS corner.

.. image:: jinghu_dsp_place.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - worst endpoint
   * - top-place-1
     - chains stitched by location alone
     - -567.8
     - ``scan_in[0]`` to the SI pin of ``u_reg_port.addr_q[1]`` (``reg_clk``)
   * - top-place-2
     - register-port flops in one run behind lockup latches
     - -98.7
     - lockup latch to the SI pin of ``u_reg_port.addr_q[1]``
   * - top-place-3
     - constraints read after stitching
     - 80.4
     - not read
   * - top-place-4
     - soft blockages over the two plain channels
     - 254.7
     - ``u_stream_out.valid_q`` to ``s_out_valid`` (500 ps outside)

Scan chains across clocks
-------------------------

In top-place-1, chain 0 started on a ``reg_clk`` flop, and the path from ``scan_in[0]`` (timed on ``clk``)
to its SI pin was timed between unrelated clocks with 1 ps between edges::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_reg_port.addr_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by reg_clk)
    -567.81   slack (VIOLATED)

The stitcher now traces each scan flop's clock back to its port. The 167 ``reg_clk`` flops form one run,
placed after the stage of a core-clock chain nearest to them, with a lockup latch (DLLx1, open while the
launching clock is low) at each change of clock. No chain starts or ends on them.

The first try of top-place-2 stopped at the place stage's supply check, since the new latches and the scan
output buffer had no supply connections; the stage now runs ``global_connect`` after the repairs.

In top-place-2 the lockup latch into the ``reg_clk`` run was still timed as an unrelated crossing. The mode
constraints bound that crossing with ``set_max_delay`` between ``all_registers -clock`` sets, but the SDC had
been read before the latches existed. The place stage now reads the constraints only after stitching, and
the crossing takes its bound (top-place-3).

Plain channels
--------------

In top-place-3 the placer filled the west channel with a band of cells along the instruction word's path.
Soft blockages over both channels keep them to wires; the cells moved to the west column and the station
column, and the worst slack rose to 254.7 ps (top-place-4).

Results of top-place-4
----------------------

* Setup at SS: WNS 254.7 ps, TNS 0. The next worst paths run from ``u_cluster3`` to ``scan_out[7]``
  (261.9 ps) and from the register bridge to the decompressor's read data (265.1 ps).
* The four link hops, from each cluster's ``link_out`` to the next cluster's ``link_in``, have 614 to 730 ps
  of setup slack on the cluster model; the longest (``u_cluster3`` to ``u_cluster0``) crosses the spine.
* Hold with ideal clocks reads -10.0 ps (TNS -22.4 ps), at scan inputs
  with no minimum delay and at ``s_in_valid``, before any hold repair.
* Global route (M2 to M7, clock nets left out): no overflow; 8.2% of the resources used; the fullest gcell
  (at the west bank column beside the channel) is at 97% of what detailed routing can fill.
* Eight chains; all top scan flops are on a chain, and each chain passes two cluster chains. The floorplan
  check passes.
* Cells and macros: 33,066 um2 with the four clusters, 61% of the core; the top's own cells take 2,367 um2.

Not checked
-----------

The top is timed against the cluster's placed SS model with an ideal clock, so paths into and out of the
clusters are estimates. The tree, routing, hold repair and IR drop are not run.

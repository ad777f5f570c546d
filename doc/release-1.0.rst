Release 1.0
===========

jinghu-dsp 1.0 is one DSP tile of the radio-unit baseband SoC in ASAP7 at 900 MHz: four copies of the
hardened cluster ``dsp_cluster`` under the top ``jinghu_dsp``, with 17 SRAM macros, on a die of 288.36 x
192.24 um. It runs modulo-scheduled filter and equalizer loops at four multiply-accumulates per cycle, one
output sample every three cycles for an 11-coefficient filter over eight channels.

The figures of this release come from run signoff-2 (``runs/signoff-2.rst``), a clean clone of commit
b191c69 built with ``make signoff`` and handed off with ``make handoff`` (``runs/handoff-1.rst``). The
commits after it change documents and run records, and the hand-off manifest's list of watched scripts;
the RTL, constraints and every layout and sign-off script are as at b191c69.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - static drop
     - power
   * - ``dsp_cluster``
     - SIGNOFF PASS
     - +63.5 ps
     - +4.9 ps
     - 0.22%
     - 8.92 mW
   * - ``jinghu_dsp``
     - SIGNOFF PASS
     - +109.0 ps
     - +8.9 ps
     - 1.32%
     - 78.0 mW

The project's own checks pass on the final layouts: scan shift through all 4 and 8 chains, the four-state
reset check, bank latency (7 cycles for all 32 pairs) and link latency (2 cycles), SLVT share, utilization
(54.32% of the cluster's core) and channels (10.296 um), and flat timing across both levels (setup
+64.1 ps at SS, hold +8.7 ps at FF, insertion 448.4 ps, skew 24.5 ps, 89.4 ps
with the derate).

Views
-----

``make handoff`` writes one folder a level in ``build/handoff``, each with a manifest that gives every file's
sha256, run and commit.

.. list-table::
   :header-rows: 1

   * - view
     - ``dsp_cluster``
     - ``jinghu_dsp``
   * - GDS
     - the cluster
     - the tile with the cluster merged
   * - abstract (LEF)
     - yes
     - yes
   * - timing model (Liberty)
     - SS, TT, FF
     - SS, TT, FF
   * - final netlist with scan
     - yes
     - yes
   * - SPEF
     - SS, TT, FF
     - SS, TT, FF
   * - stand-alone SDC
     - ``func`` and ``shift`` at SS, TT and FF
     - ``func`` and ``shift`` at SS, TT and FF
   * - flat timing of both levels
     -
     - SS and FF, both modes

Every view is read back once (``readback.txt``), and every written SDC times its level as the source SDC does
(``sdc_comparison.txt``). Integration notes are in :doc:`integration`.

Open items
----------

* ``bench_pause_stopped`` (``signoff/pending``): the testbench cannot see ``STATUS.stopped`` rising a few
  cycles early. The crossing puts at least nine ``clk`` edges between the ``CTRL`` write and the next core
  transfer while the pause freezes the tile within three, so no host access was found that shows it; the
  pause protocol rests on the Murphi model there.
* The clock, core reset and register port enter on the west edge, which a neighbouring tile abuts in a row.
  The SoC must leave a routing gap or provide a feedthrough (design review P7). Two abutted tiles have not
  been timed or checked together.
* SRAM timing and power rest on the kit's typical-only views with a 10% derate, so these figures are
  estimates.
* The sign-off's DRC deck ran on a sample of the windows (36 of 70 in the cluster, 116 of 580 at the top).
* The tile's abstract blocks every layer over the whole die, so the SoC cannot route over the tile.

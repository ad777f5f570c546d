Release 1.7
===========

jinghu-dsp 1.7 mends two defects of the RTL that every product carried, and lays out every product again from
its RTL. The row product's RTL is the frozen RTL with the clip flag's patch, so it keeps ``CLIP`` and reads
``ID`` 0x4A480003 as before, but it is no longer a metal-only ECO of older layouts. The 1.0 GHz grade, the
column derivative and the parity derivative keep their RTL, IDs, outlines and pins. No feature was added.

The figures of this release come from the release run signoff-10 (``runs/signoff-10.rst``), a clean clone of
commit 69abd3c with the locked files beside it, running ``make signoff SIGNOFF_ARGS=--record``, continued in the
same clone after each of four fixes that it found (two in the own checks, two in the parity derivative's top,
the last at 3c7b208), and from the hand-off sets built there (``runs/handoff-5.rst``).

The mends
---------

``STATUS`` took ``done`` and ``running`` from the sequencer's state and ``stopped`` from a register loaded one
edge later, so a read decoded between the two edges returned 0x4 (``done`` without ``stopped``) at about one
program end in twenty. ``done`` and ``running`` are now registered beside ``stopped``, from the same state, so
every value is that of one core edge (``rtl/core_regs.sv``).

``s_in_ready``, ``s_out_valid`` and ``reg_ack`` were gated with their reset pins and fell between clock edges
when a pin fell, into the neighbours' synchronous FIFO logic. Each now comes straight from a register of its
own clock. Each reset pin reaches only a two-stage synchronizer of its clock, sampled in both directions; its
output clears the handshake registers at the next edge (the third with the pin low), and the logic behind the
ports enters reset one edge later and leaves it as before (``rtl/jinghu_dsp.sv``, *Resets* in
:doc:`interface`). A first version cleared the registers from the pin itself, which the sign-off's crossing check
refuses, since an asynchronous pin may feed only a synchronizer's first stage. The SoC may now reset one tile
of a row in mid-traffic, and the clocks must run during a reset.

The bench's checks that asked for the outputs to fall within 1 ps of the pin now hold each output to its value
up to the first edge and low after the third, and the bench gains a test of ``STATUS`` and ``PORT_STATUS``
read back to back over 189 program ends, and resets at five points of the cycle at both ports. They fail on
the RTL of 34482b4 and pass on the mended RTL of every product (``runs/reset-status-bench-1.rst``).

Layout
------

Every product was laid out again with its outline, floorplan, pins, pin order, corridor and straps. Two settings
changed for all of them (``runs/rtl-layout-1.rst``): the cluster repairs its scan enable's tree with the enable
free, since the row product's cluster kept 75 scan enables at 0.338 ns against the 0.32 ns limit, and the top
uses routability-driven placement, since the row product's top left one global-route edge over the reserve at
the instruction memory's west pin edge. The own place check passes an unconstrained endpoint only where
``set_max_delay`` bounds it, which the reset synchronizers' first stages now are.

Sign-off
--------

All eight levels give SIGNOFF PASS in signoff-10, with ``--record``; the parity derivative's top is frozen
against the row product's final tile (pins, pin order, outline). Every own check passes and every bad case
fails as expected.

.. list-table::
   :header-rows: 1

   * - figure
     - row product
     - 1.0 GHz grade
     - column derivative
     - parity derivative
   * - cluster setup at SS / hold at FF
     - +58.4 / +9.8 ps
     - +50.1 / +8.0 ps
     - +35.0 / +9.6 ps
     - +50.9 / +8.7 ps
   * - top setup at SS / hold at FF
     - +80.4 / +12.7 ps
     - +57.6 / +14.4 ps
     - +102.5 / +15.2 ps
     - +84.9 / +23.6 ps
   * - flat timing, setup at SS / hold at FF
     - +52.6 / +10.1 ps
     - +33.7 / +8.8 ps
     - +48.1 / +10.7 ps
     - +43.4 / +9.5 ps
   * - cluster ports against the budget, worst setup
     - +64.5 ps
     - +58.5 ps
     - +33.9 ps
     - +59.3 ps
   * - static drop, cluster / top
     - 0.25% / 1.51%
     - 0.25% / 1.69%
     - 0.22% / 1.39%
     - 0.22% / 1.56%
   * - power on the workload, cluster / tile
     - 8.93 / 77.9 mW
     - 9.89 / 86.5 mW
     - 8.95 / 78.1 mW
     - 8.65 / 80.3 mW
   * - abutment, hop setup / hold
     - +386.3 / +97.6 ps
     - +364.7 / +80.3 ps
     - +428.5 / +87.8 ps
     - +376.0 / +80.3 ps; beside the row product's tile +329.8 / +73.8 and +420.6 / +101.7 ps

The release run found two faults of the parity derivative's top after the settings above: its scan enable's
tree missed the slew limit at 36 pins, and its flat hold at FF missed by 3.0 ps. Its route stage now upsizes the
tree's drivers where they miss the limit, and it routes with a hold margin of 30 ps; the other tops passed both
as laid out and keep their settings. ``make signoff`` signs off the row product, the grade, the column
derivative and the parity derivative, each with a target of its own.

Outside the build
-----------------

The metal-only ECOs of releases 1.2 and 1.5, their change lists, the net finder and the configurations of
revisions 2 and 3 stay in the tree and run at commit 34482b4 (README). ``make`` refuses ``REVISION``.

Open
----

* The parity derivative's top synthesizes to 22,841 cells (21,806 in release 1.6), and its hold margin placed
  about 3,600 hold buffers more; the growth of its synthesis was not examined.
* The handshake outputs are not defined for the first edges of a reset at power-up, and the bench cannot show
  a first synchronizer stage that resolves late.
* Most figures of :doc:`integration` and :doc:`floorplan` name runs of the layouts before 1.7 and were not
  measured again; this release's figures are those above and in the README.
* The items of the earlier releases that the README lists remain.

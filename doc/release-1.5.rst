Release 1.5
===========

jinghu-dsp 1.5 adds revision 3 of the 900 MHz row product, a metal-only functional ECO on revision 2's layouts.
Every cluster gains a sticky clip flag, ``CLIP`` at configuration address 0x270, so that firmware can see
whether a filter's gains saturate, and ``ID`` reads 0x4A480003. The change is built from the spare cells that
the base layers carry since release 1.2, so revision 3 keeps the base layers of release 1.2 at both levels.
Revision 2 (release 1.2), the 1.0 GHz grade (release 1.3) and the column derivative (release 1.4) stay as
released, byte for byte, and keep their function. Revision 3 is the row product's layout that is handed off.

The figures of this release come from the release run signoff-8 (``runs/signoff-8.rst``), a clean clone of
commit 08155d7 with the locked files beside it, running ``make signoff SIGNOFF_ARGS=--record``, and from the
working tree's runs rev3-eco-1, rev3-signoff-1 and rev3-handoff-1, whose layouts the release run reproduced.

The function
------------

The specification and interface describe revision 3 (*Clip flag* in :doc:`spec`, *Registers* in
:doc:`interface`). An ALU clips when an ``adds`` or ``subs`` is clamped on an edge where that ALU's clock gate is
open. Each ALU's clip is registered on the ungated ``clk``, and the flag is set from those registers one edge
later, so a frozen edge or an idle ALU never sets it. The read of ``CLIP`` that returns the flag clears it, and
a clip on that edge sets it again, so no clip between two reads is lost. The top forwards 0x270 to the cluster,
so a read is served while the program runs, and a write is refused then with ``STATUS.error``. ``sat16``,
``pack``, modulo arithmetic and the multiply-shift unit are not counted.

The design patch ``eco/clip_flag/design.patch``, applied by make to a copy of the frozen RTL, model and bench,
writes exactly the registers that the metal change builds: ``clip_q[2:0]`` in ``dsp_cluster`` and
``clip_flag_q`` in ``cluster_cfg``, the read term into the ``cfg_rdata`` register, 0x270 in the top's
configuration-register decode and the new ``ID``. The bench's changes that the function forces are named in
the patch: the ``ID`` value, and 0x270, which the idle checks read as unmapped, now read as ``CLIP`` with 0x271
as the first unmapped word. The flag's own test runs at the end of ``test=regs``, since the bench's twelve runs
are taken. It covers each cluster and each ALU, both clamp directions, results that reach a limit without a
clamp, a clip on the read's own edge, frozen edges, idle ALUs holding a clamping operation, a read and a
refused write while running, and reset.

The metal change
----------------

The change lists ``eco/clip_flag/dsp_cluster.changes`` and ``eco/clip_flag/jinghu_dsp.changes`` use 20 spare
gates and 4 spare flops in five groups of each cluster and 4 spare gates at the top (``runs/rev3-eco-1.rst``,
*A functional ECO with flip-flops* in :doc:`eco`):

* next to each ALU, a clip register from that group's XOR2, NAND2, NOR2 and flop, rebuilding the clamp select
  from the adder's ``sum[32]`` and ``sum[31]`` and the saturating select, which synthesis had merged away, and
  ANDing it with the net that drives the ALU's clock-gate enable;
* the flag from two groups near the configuration port, with its synchronous reset built into ``D`` and its
  clear on the read of 0x270, and the read term ORed into the ``D`` of ``cfg_rdata[0]``'s register;
* every used flop with ``RESETN`` on its group's high tie and ``CLK`` on the nearest leaf net of ``clk`` that
  clocks registers;
* at the top, 0x270 ORed into the configuration-register decode, whose two loads start the cluster transfer
  and protect writes, and ``ID`` bit 0 turned on by moving back the two pins that revision 2 moved.

The first build hung the clip registers of ALU 0 and ALU 1 on the leaf nearest to them, which feeds the ALUs'
clock gates and arrives about 35 ps before the register leaves. The sign-off passed, but the project's flat
timing saw the tile's derated clock spread grow to 120.8 ps, over its 100 ps, so both flops moved to the
nearest register leaves (rev3-signoff-1).

Revision 3 builds into ``build/<level>/rev3`` from revision 2's routed databases (``make eco-rev3``), and the
cluster's Liberty at SS, TT and FF is written again from the ECO'd cluster while its abstract stays the base's
byte for byte. ``make signoff-rev3`` signs off both levels with ``signoff/dsp_cluster-rev3.toml`` and
``signoff/jinghu_dsp-rev3.toml``, which include the locked 900 MHz limits and hold ``base_layers``, ``pins``,
``pin_order`` and ``outline`` against each level's base layout, and runs the own checks with ``REVISION=3``.
``make REVISION=3 handoff`` builds its hand-off set in ``build/handoff-rev3``. ``make signoff`` signs off the
three released products as before and then revision 3.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2
     - revision 3
   * - sign-off
     - SIGNOFF PASS ``dsp_cluster-eco``, ``jinghu_dsp-eco``
     - SIGNOFF PASS ``dsp_cluster-rev3``, ``jinghu_dsp-rev3``
   * - ``frozen`` against the base layout
     - 0 changes
     - 0 changes of base layers, pins, pin order and outline at both levels
   * - equivalence with the patched RTL and its synthesis
     - 5,109 registers at the top
     - 3,604 registers in the cluster, 5,109 at the top
   * - cluster setup at SS / hold at FF
     - +50.1 / +8.9 ps
     - +43.3 / +7.1 ps
   * - top setup at SS / hold at FF
     - +156.9 / +7.5 ps
     - +156.9 / +7.5 ps
   * - ALU loop at SS in the flow, ``alu*_q`` to ``alu*_q``
     - +44.3 ps
     - +43.7 ps
   * - worst path through the tap (operand select into ``alu0_q[31]``), flow
     - +41.3 ps
     - +23.8 ps
   * - flat timing, ``func``, setup at SS / hold at FF
     - +41.3 / +2.3 ps
     - +23.8 / +2.1 ps
   * - flat insertion / spread / derated spread at SS
     - 378.4 / 39.1 / 90.7 ps
     - 378.4 / 38.8 / 90.6 ps
   * - port slacks against the 778 ps budget, worst
     - +50.1 ps (shared memory)
     - +47.3 ps (shared-memory inputs); configuration outputs +118.0 ps
   * - power on the workload at TT, cluster / tile
     - 8.905 / 77.96 mW
     - 8.916 / 78.00 mW
   * - static drop, cluster / top
     - 0.22% / 1.51%
     - 0.22% / 1.51%
   * - spare gates and flops used
     - cluster 0 of 195, top 1 of 468
     - cluster 24 (171 left), top 5 (463 left)
   * - spare flops outside the chains
     - none
     - 4 a cluster, 112 stuck-at faults a cluster unobserved in test

Revision 2's figures are those of signoff-4, the grade's of signoff-5 and the column derivative's of signoff-6,
which the release run reproduced byte for byte. A CI rehearsal in a fresh clone with an empty environment ran
beside the release run: 35 passed, 0 failed, 1,204 s, with the lock check, the ECO stage's refusal case and
revision 3's bench on its patched sources.

The row's abutment check
------------------------

The abutment check of the row product now routes every pin that the SoC reaches on both tiles: the west tile's
119 west pins from the row's west boundary, the 19 south pins (clock, reset and scan) of each tile, and the
east tile's register port through the corridor, 276 nets against 123, with 0 violations and the hop's slacks as
before (+308.1 ps setup at SS, +86.6 ps hold at FF). The row and the column are now one body of code that
differs by axis, and the column's result is unchanged (242 nets, +219.1/+86.5 ps). The grade's tiles route the
same 276 nets with 0 violations (1ghz-handoff-2).

Open
----

* The default mutant draw puts no mutant in the new logic. The draws of seeds 1, 6 and 7 put five there, and
  the flag test catches all five. Other seeds (1, 2, 5, 6 and 8) leave survivors in the cluster's logic that
  this release does not touch.
* The two simulators place the read's own edge at different trials of the sweep in the flag test; both trials
  fall inside the sweep, and the cause was not found.
* The four spare flops of each cluster are outside the scan chains (112 stuck-at faults a cluster unobserved).
* The reference model does not model ``STATUS.error``, so a refused write of ``CLIP`` while running is tested
  in the bench alone.
* The project's own equivalence run cannot prove a layout netlist of the top, whose stitched chain drives the
  clusters' scan inputs, so revision 3's top rests on the sign-off's ``equiv``.
* The clip register of ALU 0 hangs on a register leaf about 35 um away, and that leaf's slew at SS rose from
  45.2 to 54.2 ps in the flow (40.9 ps at TT in the sign-off, against 60 ps).
* The items of release 1.4 remain (README).

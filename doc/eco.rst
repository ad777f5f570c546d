Spare cells and metal-only ECOs
===============================

From release 1.2 both levels carry spare gates and flip-flops in their base layers, and every layout keeps them
for future ECOs. The metal-only ECOs described here are those of releases 1.2 and 1.5, revisions 2 and 3 of the
row product, which run at commit 34482b4. Every product is now laid out from its RTL, and the row product's
RTL carries revision 3's clip flag (*Row product* in :doc:`integration`).

A scripted stage took a routed layout and a list of new connections to a layout in which only metal and vias
changed. The first such change, the layout revision in ``ID``, was carried through sign-off
(``runs/eco-1.rst``).

Spare groups
------------

A spare group is one run of abutting RVT cells in a row, made by ``flow/spares.tcl`` before the first
placement:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - inputs held by
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - (the group's ties)
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - low tie
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - low tie
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - 1 each
     - low tie
   * - ``DFFASRHQNx1``
     - 2
     - ``D``, ``CLK`` and ``RESETN`` low, ``SETN`` high

That is 15 cells and 6.80 um of row a group. Every output is left open. The cells are fixed, marked
dont-touch so that repair and sizing pass them by, and left out of the chains, which stitch only the SDFH
flops. Cells are named ``spare_NN_<kind>_<n>`` and the ties' nets ``spare_NN_tie_low`` and
``spare_NN_tie_high``.

The flip-flops have their clock and reset tied low, so they hold their reset state (``QN`` high), are never
unknown in the four-state reset check, and are no load on the clock tree. We weighed that against hanging
them on the tree:

* On the tree, the 72 spare flops at the top and 30 in each cluster, 192 in the tile, would add about 90 fF of
  clock pin load (0.46 fF each) that toggles every cycle, and the tree builder would balance branches around
  registers that do nothing.
* Tied, a spare flop that an ECO uses must be joined to the nearest leaf net of the tree, which adds one
  sink (0.46 fF) to a built tree. At the leaves that is a few ps on that one net, which the ECO's
  sign-off times like any other change.

The groups stand on a regular grid, each at the free span of row nearest to its grid point:

.. list-table::
   :header-rows: 1

   * - level
     - area
     - grid
     - groups
     - spare cells
     - share of the level's cells
   * - ``dsp_cluster``
     - the core east of the SRAM column and its hold room (x 16.0 to 68.472 um)
     - 17.3 x 17.7 um, 3 x 5
     - 15
     - 225
     - 1.71% placed, 1.57% routed (run base-2)
   * - ``jinghu_dsp``
     - the west column, the spine, and the east strip above the corridor
     - 30 x 30 um
     - 36
     - 540
     - 1.79% placed, 1.56% routed (run base-3)

The channels between the cluster rows are left to their wires, and the corridor has no rows. At the top the
unit regions leave every fifth row free, and the groups take those rows.

.. image:: ../runs/dsp_cluster_spares.png
   :width: 45%

.. image:: ../runs/jinghu_dsp_spares.png
   :width: 100%

``make check-spares-<level>`` (``scripts/check_spares.tcl``) holds a placed level to a share of 1% to 2%,
every spare fixed with its inputs on its own ties and its outputs open, every group complete and inside the
spare areas. It also gives the worst distance from a register to the nearest spare of each type, on the
placed layouts of run base-2:

.. list-table::
   :header-rows: 1

   * - spare
     - ``dsp_cluster``
     - ``jinghu_dsp`` (its own registers)
   * - ``TIELOx1``, ``TIEHIx1``
     - 23.5 um
     - 36.4 um
   * - ``INVx1``, ``BUFx2``
     - 23.0 um
     - 35.9 um
   * - ``NAND2x1``, ``NOR2x1``
     - 21.9 um
     - 34.8 um
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - 20.9 um
     - 33.8 um
   * - ``DFFASRHQNx1``
     - 17.5 um
     - 30.4 um

In the cluster the farthest register is at the east edge, between two rows of groups. At the top it is a
return register of the shared memory at the channel's east mouth, where the channel has no groups.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

A group takes 1.84 um2 of cells (6.80 x 0.27 um). The cluster's 15 groups take 27.5 um2, 0.46% of its core
of 5,968 um2, and the top's 36 groups take 66.1 um2. With them the routed cluster came to 54.56% of its core
(run base-1), past the floorplan check's window of 54% within half a point, so the cluster grew by one step of
its track grid to 69.552 um, where it measures 54.14% (run base-2). The top keeps its outline, and its spine
gives up the 0.864 um (``doc/floorplan.rst``).

Trying one group first
~~~~~~~~~~~~~~~~~~~~~~

Before the grid was placed, one group was added to the routed 1.1 cluster and the sign-off's logic checks
were run on it (``tests/cases/spare_trial/one_group.tcl``, run spare-trial-1). Size, structure, equiv and rtl
passed with exactly the items and counts of the 1.1 release run, and crossings, constrained and clocks passed
too: a flip-flop whose clock is tied is not a register that a clock can reach, so the checks neither time
nor miss it. No ``[[allow]]`` entry is needed, and the mix keeps its flip-flops.

What a metal-only change can do
-------------------------------

Every register of a level has a spare of each type within the worst distances above, 24 um in the cluster and
36 um at the top, and its nearest group holds two flip-flops, two each of inverters, buffers, NAND2 and NOR2,
one each of AOI21, OAI21 and XOR2, and both ties. A change that fits is a small fix of control logic: a gated
enable, an extra term in a decode, an inverted condition, a bit tied to a new value, or one or two extra
pipeline flops.

A metal-only change cannot:

* add a cell that the mix lacks (a multiplexer is built from AOI/OAI and inverters, at several times the area),
  change a cell's size or threshold voltage, or move a cell;
* add a scan flop: a spare flop used by an ECO is outside the chains, so its state is not observable in test;
* change anything inside an SRAM, or the tile's pins and outline;
* use spares far from the logic without long wires: at the top a register at the channel's east mouth is
  36 um from the nearest group.

The revision bits
~~~~~~~~~~~~~~~~~

In the base layout of release 1.2 the synthesis folded ``ID``'s constant into the read multiplexer, so a bit
that turned on needed a spare gate, and a bit that turned off needed its read term tied away. We recommend that
a later base gives each of the eight revision bits its own kept tie cell, a ``TIELO`` or ``TIEHI`` marked
dont-touch and read by the multiplexer as a signal. A revision step is then a metal change that moves each
changed bit from one tie to the other, with no gate and no change of logic structure. The cost is eight tie
cells and a slightly larger read multiplexer. The 1.2 base kept the revision logic as synthesized, since it was
the base on which that release proved the ECO path.

Writing a change list
---------------------

A change list holds connections only, one a line, with ``#`` comments:

.. code-block:: text

   connect spare_02_xor2_1/A _17695_
   move _32539_/A2 spare_02_xor2_1/Y

* ``connect SPARE/PIN NET``: a spare's input leaves its tie net for ``NET``.
* ``move INSTANCE/PIN DRIVER/PIN``: a load leaves its net for the net that the driver's output drives. Where
  that output drives no net yet, a net ``eco_<driver>_<pin>`` is made.

Nets and instances were named as in the routed base (``build/<level>/backend/6_final.v``), which keeps most of
the synthesized names. Any other verb, or a list that would add, remove, move or resize an instance, was
refused before any edit.

Running the stage and reading its checks
----------------------------------------

An ECO's files stand in ``eco/<name>/``: the design patch (``design.patch``, applied by make to a copy of
``rtl/``, ``tb/`` and ``model/``) and a change list for each level. ``make eco-<level>``, a target of commit
34482b4, ran ``flow/eco.tcl`` on the routed base ``build/<level>/backend/5_route.odb``:

1. It read the list and refused it, with a ``FAIL`` line for each finding, on an unknown verb, instance, pin
   or net, a ``connect`` on a cell that is no spare or a pin not on a tie, a ``move`` of a pin that is no input
   or to a pin that is no output, or a supply net.
2. It made the connections between ``global_route -start_incremental`` and ``-end_incremental``, after it
   destroyed the wires of every net that a pin left or joined, and routed them in detail.
3. It checked that every instance kept its master, place, orientation and status (a guard against a change
   that the list did not name), and stopped on any routing violation.
4. It printed each change, the rerouted nets and the nets that the router moved beyond them, and ``ECO PASS``.

The fill, final netlist, SPEF and GDS then followed in ``build/<level>/eco`` with the flow's own finishing
stage. ``make check-eco-bad`` ran the stage's check-only mode (``ECO_CHECK_ONLY=1``) on the placed top, in CI,
with a list that adds, resizes and moves instances and reconnects a cell that is no spare
(``tests/cases/eco_bad``).

The metal-only property was the sign-off's own check. ``signoff/<level>-eco.toml`` held the ECO'd layout
against the base with ``[frozen]``. The top kept ``base_layers`` (the same cells in the same places, fill
too), ``pins``, ``pin_order`` and ``outline`` against its base's final layout. The cluster kept all of it,
every kind of ``[frozen]``, against its routed base before fill: its final layout was the base's byte for byte,
and the check refuses to compare a layout with itself, so its start was the database that the ECO stage read
and the fill cells of the finishing stage were the one exception. Its ``equiv`` reference was the
synthesis of the patched RTL, and its ``rtl`` check read the patched RTL. ``make signoff`` rebuilt the base,
applied the ECO and signed off the ECO'd levels.

A functional ECO with flip-flops
--------------------------------

Revision 3 (``eco/clip_flag``, release 1.5) added state, the clip flag of each cluster: three clip registers,
one next to each ALU, and the sticky flag, all from spare flip-flops, with 20 spare gates in each cluster and 4
at the top (``runs/rev3-eco-1.rst``). The picture shows the cluster's groups, with the spares that the ECO used
in red (``make eco-rev3-pictures`` at commit 34482b4). Four things that an ECO of gates alone never meets then
had to hold.

.. image:: ../runs/dsp_cluster-rev3_spares.png
   :width: 45%

Clock
~~~~~

A spare flop's ``CLK`` sits on its group's low tie. The change list moved it to the nearest leaf net of the
ungated ``clk`` tree that clocked registers, since the flop had to be clocked with the registers that it
sampled and that read it. The leaf nets nearest to the ALUs drove the ALUs' clock gates, not registers, and
arrived about 35 ps earlier. A first build with two clip registers there made them the tile's earliest
registers, and the flat clock spread grew from 39.1 to 73.7 ps (120.8 ps with the 5% derate, over the 100 ps of
the specification). On register leaves it was 38.8 ps (90.6 ps derated), as in revision 2. The three leaf nets
that gained a sink routed with the default rule in the base and kept it, since the ECO stage destroyed and
rerouted only their wires and left the net's rule as it was. The record lists their sinks and slew before and
after.

Reset
~~~~~

Every RTL register resets synchronously, and the sign-off's ``equiv`` compares each register's reset and set. A
spare flop's ``RESETN`` therefore left its group's low tie for the group's high tie, ``SETN`` stayed on it, and
the flag's synchronous reset was built into ``D`` by the AOI21 that formed it, with the cluster's reset on its
``B`` input. The clip registers have no reset in the RTL. During a core reset the ALUs' enables are cleared on
the first edge, so the clip registers load 0 on the next, and the flag reads 0 after any reset of two edges or
more. The four-state reset check reads ``CLIP`` of every cluster after reset, which reaches the three clip
registers through the flag.

Scan
~~~~

No metal change can add a scan flop, so the four flops of each cluster stayed outside the chains. ``make
spare-faults`` (``scripts/spare_faults.py``), a target of commit 34482b4, listed them with the pins whose
stuck-at faults no chain observed: 112 faults on 56 pins of 16 cells in each cluster, 448 in the tile. The
flag's ``QN`` was observed through ``cfg_rdata[0]``, whose register is on a chain, but only a functional
sequence set the flag. Scan shift through every chain was unchanged.

Equivalence
~~~~~~~~~~~

The design patch writes exactly the registers that the ECO built, so that ``equiv`` and ``rtl`` could match
them one for one. A spare flop holds its RTL register's value at ``D`` and gives the complement at ``QN``,
as every ASAP7 flop does. The rule that paired them was the change list's:

.. list-table::
   :header-rows: 1

   * - spare flop (each cluster)
     - RTL register
     - its next state
   * - ``spare_01_dffasrhqn_2``
     - ``clip_q[0]``
     - clamp select of ALU 0 and its clock-gate enable
   * - ``spare_04_dffasrhqn_1``
     - ``clip_q[1]``
     - the same for ALU 1
   * - ``spare_05_dffasrhqn_1``
     - ``clip_q[2]``
     - the same for ALU 2
   * - ``spare_08_dffasrhqn_1``
     - ``u_cfg.clip_flag_q``
     - 0 under reset, else any clip register or the flag held unless the read of 0x270 completes

Synthesis kept no net for an ALU's clamp select (``take_limit``), so each clip register rebuilt it from the
adder's ``sum[32]`` and ``sum[31]`` and the saturating select. Every net that the lists tapped was found by
random simulation of the routed netlist against the RTL's functions of its registers and proved equal to them
(``scripts/clip_flag_nets.sh``, with the simulator and the equivalence check through the hooks in
``tools/``). The sign-off then proved the ECO'd netlist against the patched RTL and its synthesis, register by
register: 3,604 of 3,604 next states, clocks, resets and sets in the cluster.

Revisions and folders
~~~~~~~~~~~~~~~~~~~~~

The ECO stage refuses its own output as a base, and revision 2's sign-off had to keep reading revision 2, so
each revision was an ECO of its own with its own folder and base (``flow/eco.mk``):

.. list-table::
   :header-rows: 1

   * - revision
     - ECO
     - folder
     - base
   * - 2 (release 1.2)
     - ``eco/layout_revision``
     - ``build/<level>/eco``
     - ``build/<level>/backend/5_route.odb``
   * - 3 (release 1.5)
     - ``eco/clip_flag``
     - ``build/<level>/rev3``
     - ``build/<level>/eco/5_route.odb``

``make eco-rev3``, a target of commit 34482b4, built both levels of revision 3. The ECO'd cluster's Liberty at
SS, TT and FF was written again from its final layout, its abstract had to equal the base's byte for byte
(``make check-abstract-bad`` showed the check fail on a moved pin), and revision 3's top was laid out against
those views and merged the revision 3 cluster's GDS. ``make signoff-rev3`` signed off both levels with
``signoff/<level>-rev3.toml`` (``[frozen]`` held ``base_layers``, ``pins``, ``pin_order`` and ``outline``
against each level's base layout) and ran the project's own checks with ``REVISION=3``.

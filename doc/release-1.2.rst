Release 1.2
===========

jinghu-dsp 1.2 is the tile of release 1.1 with spare cells in both levels and one metal-only ECO carried
through sign-off. The RTL in ``rtl/`` is still the one frozen at commit 6699c7e, and the base layouts are built
from it. The ECO, ``eco/layout_revision``, raises ``ID`` to 0x4A480002, whose low byte is the layout revision
that software reads to tell layouts apart. Its design patch is applied to a copy of the sources, and its
layout is the base's with six new connections.

The figures of this release come from run signoff-4 (``runs/signoff-4.rst``), a clean clone of commit
952656f built with ``make signoff``: both levels from RTL to GDS, the ECO applied to each routed base, the
sign-off command on the ECO'd cluster and top, and the project's own checks on the ECO'd layouts. The base was
signed off on its own in runs base-2 (cluster) and base-4 (top), and the hand-off set was built from the
ECO'd layouts (``runs/handoff-3.rst``). The commits after 952656f change documents, records and how scripts share their
lines; routed again with them, both levels and the ECO give byte-identical layouts and netlists.

What changed from 1.1, and why
------------------------------

* Spare groups in both levels (:doc:`eco`). A fix found once the base layers are fixed no longer needs a new
  layout. Each group holds two inverters, two buffers, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2 and
  two reset flip-flops, with every input on the group's ties. The cluster has 15 groups and the top 36, 1.57%
  and 1.56% of their routed cells, on regular grids over the cells' rows. The flip-flops' clocks are tied, so
  the trees carry no idle load.
* The cluster is one track-grid step wider, 69.552 um (6,309.8 um2), because the spares took its routed
  utilization past the floorplan check's window of 54% within half a point (54.56% in run base-1, 54.14% now).
  The tile keeps its outline of 288.36 x 192.24 um, and the spine gave up the 0.864 um.
* The top repairs hold at global route with a 20 ps margin instead of 5, after one scan input into the first
  flop of its chain missed hold by under a ps at FF in the sign-off (runs base-2 and base-3).
* A metal-only ECO stage (``flow/eco.tcl``, ``make eco``) takes a routed base and a committed list of
  connections, refuses any list that would add, remove, move or resize an instance, routes the touched nets
  again and hands over to the finishing stage. CI runs it on a bad list.
* Each level has an ECO sign-off configuration, ``signoff/<level>-eco.toml``, that holds the ECO'd layout
  against the base with ``[frozen]``: the top keeps its base layers, pins, pin order and outline, and the
  cluster, which this ECO does not touch, keeps all of it. ``make signoff`` now signs off the ECO'd layouts
  and ``make signoff-base`` the base alone.
* The ECO: bit 0 of ``ID``'s read data loses its address-0 term to a spare tie, and a spare XOR2 adds the
  existing ID select to bit 1 (``runs/eco-1.rst``). The bench and the reference model read the new value in
  the patched copy, and the specification and the interface notes say what the low byte means.

Sign-off
--------

Both ECO'd levels give SIGNOFF PASS in signoff-4, with ``[frozen]`` passing: no cell added, removed, resized or
moved at either level, 8 nets rerouted at the top and none in the cluster.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - static drop
     - power
   * - ``dsp_cluster`` (ECO'd, the base unchanged)
     - SIGNOFF PASS
     - +50.1 ps
     - +8.9 ps
     - 0.22%
     - 8.90 mW
   * - ``jinghu_dsp`` (ECO'd)
     - SIGNOFF PASS
     - +156.9 ps
     - +7.5 ps
     - 1.51%
     - 78.0 mW

The base layouts gave the same figures in their own sign-off (base-2 and base-4): the ECO's nets are in the
``reg_clk`` register port, far from the worst paths. The project's own checks pass on the ECO'd layouts: scan
shift through all 4 and 8 chains, the four-state reset check, bank latency (7 cycles for all 32 pairs) and
link latency (2 cycles), SLVT share (2.8% and 4.2%), utilization (54.14% of the cluster's core), channels
(10.296 um) and the corridor, the spare checks, and flat timing across both levels (setup +41.3 ps at SS, hold
+2.3 ps at FF, insertion 378.4 ps, skew 39.1 ps, 90.7 ps with the derate). Two abutted tiles route with no
violation, and the stream hop between them has 308.1 ps of setup at SS and 86.6 ps of hold at FF
(``runs/handoff-3.rst``). ``runs/signoff-4.rst`` compares every figure with the base and with 1.1.

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of commit 5eaeeea with an empty environment
and home folder: 20 steps, 0 failed, in 20.7 minutes, run at low priority beside the release run. It now also
runs the spare checks, the ECO stage on a bad change list and the top's bench on the ECO's patched sources.

For chip integration
--------------------

* The tile's pins, outline, corridor and abstract are unchanged from 1.1. The ECO'd top's hand-off set
  replaces the 1.1 set; the cluster's views are those of its base, which the ECO keeps whole.
* A later revision of the layout can use the spare groups the same way (:doc:`eco`). We recommend that a
  later base gives each of the eight revision bits of ``ID`` a kept tie cell, so that a revision step is a
  retie with no gate.

Open
----

As listed in the README: ``bench_pause_stopped``, the sampled DRC windows, the estimates that rest on the
typical-only SRAM views, one surviving mutant at each level, the parts of a row that the abutment check does
not route, and the ECO stage's retry and stop paths that no run has met. The ECO'd cluster is held by
``[frozen]`` against its routed base before fill, since its final layout equals the base's byte for byte and
the check refuses to compare a layout with itself.

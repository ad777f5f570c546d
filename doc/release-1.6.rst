Release 1.6
===========

jinghu-dsp 1.6 adds the parity derivative, a fourth product beside the row product (handed off as revision 3),
its 1.0 GHz grade and the column derivative. Its sixteen data SRAMs are ``fakeram7_256x34`` with a parity bit
for each 16-bit half, its instruction memory gains a ``fakeram_512x8`` with a parity bit for each 16-bit slice,
and each level logs the errors that its reads find in ``PERR``, with checking and error injection in
``PERR_CTRL``. It carries revision 3's clip flag in its RTL, reads ``ID`` 0x4A480101, and is laid out again in
the row tile's outline with the row tile's pins, pin order, corridor and straps, so an SoC can put it in any
slot of a row. Revision 2, revision 3, the 1.0 GHz grade and the column derivative stay as released.

The figures of this release come from the release run signoff-9 (``runs/signoff-9.rst``), a clean clone of
commit 0814f1e with the locked files beside it, running ``make signoff SIGNOFF_ARGS=--record``, and from
the working tree's runs par-signoff-1 and par-handoff-1, whose layouts the release run reproduced.
After the release run, the derivative's copies of the row product's floorplan, power grid and clock tree
scripts were folded into those scripts (commit a71f7eb), and every product, rebuilt from its floorplan, kept its
layouts and netlists byte for byte (``runs/signoff-9.rst``).

The function
------------

The specification (*Parity derivative* in :doc:`spec`) and the interface (*Registers* and *Where requests meet*
in :doc:`interface`) describe the derivative beside the other products. The parity is formed inside the new
wrappers ``sram_256x32p`` and ``sram_256x128p`` in front of the macros' data pins, where revision 3's routed
layouts leave at least 194.2 ps of setup slack at SS (par-timing-1), so no write takes a cycle more. Every read
whose data the design uses is checked on its registered read data, with the stored parity registered beside
it, and the error is logged on the next ``clk`` edge; the data and every cycle count are those of the row
product, bank access included. ``PERR`` (cluster 0x271, top 0x0032) holds sticky bits per memory and the memory,
word and half or slice of the first error, and is cleared by the read that returns it, with an error on that
read's edge kept for the next read. ``PERR_CTRL`` (0x272 and 0x0033) turns checking on and holds one inject bit
for each stored parity bit of its level (design review M1). Writes of both registers follow the access rules of
M4. Each cluster's new ``perr`` port and ``STATUS`` bit 4 summarize the logs, and the tile has no new pin.

The sources are a patch of their own, ``variants/par/design.patch``, which make applies after revision 3's to a
copy of ``rtl/``, ``tb/`` and ``model/`` (``build/par/src``, ``flow/variant.mk``); ``rtl/`` and the released
products stay as they are. The patch holds the RTL (the two wrappers, ``parity_log`` used at both levels, and the
checks in the SRAM ports, the configuration block, the sequencer, the return stations, the bank stage and the
core registers), the reference model with injected errors (``model/tests/test_parity.py``), and the bench's
changes: the forced ones (the ``ID`` value, ``PERR`` and ``PERR_CTRL`` where unmapped words were), the workload
that writes every word that the program reads, all 2048 shared words included, before it turns checking on and
reads ``PERR`` as 0 at its end (M2), and the parity test at the end of ``test=regs`` (``tb/README.rst`` in the
patched copy).

Synthesis gives 12,420 cells for the cluster and 21,806 for the top, 271 and 1,368 more than revision 3's RTL
synthesized alike, against the plan's estimates of about 250 and 1,000. Most of the top's excess is the
128-bit register beside register-port reads of ``IMEM``, which checks all eight slices whatever word a read
returns; nothing was added or cut to meet the estimate.

Layout
------

The cluster is 72.144 x 90.720 um (6,544.9 um2 against the derivative's goal of at most 6,650 um2), derived
from its synthesized content at 54% with the row cluster's height and routed at 54.15%. The tile keeps the row
tile's outline, pins, pin order, corridor and M9 straps; the spine is 5.184 um narrower, and the parity macro
``u_imem.u_parity`` stands in the south half of the station column with its pins toward the channel (M3). The
instruction memory's gated clock gets a tree of its own, since one gate drives both of its macros 140 um
apart, and the 1.0 GHz grade's west clock tap is taken in. :doc:`floorplan` gives the derivation and the lanes'
usage at the first placement.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3
     - parity derivative
   * - sign-off
     - SIGNOFF PASS ``dsp_cluster-rev3``, ``jinghu_dsp-rev3``
     - SIGNOFF PASS ``dsp_cluster-par``, ``jinghu_dsp-par``
   * - the top's pins, pin order and outline
     - frozen against revision 2's base
     - frozen against revision 3's final tile, 0 changes
   * - cluster setup at SS / hold at FF
     - +43.3 / +7.1 ps
     - +49.4 / +8.7 ps
   * - top setup at SS / hold at FF
     - +156.9 / +7.5 ps
     - +69.6 / +16.4 ps
   * - flat timing, ``func``, setup at SS / hold at FF
     - +23.8 / +2.1 ps
     - +42.0 / +9.5 ps
   * - flat insertion / spread / derated spread at SS
     - 378.4 / 38.8 / 90.6 ps
     - 366.5 / 13.3 / 66.4 ps
   * - port slacks against the 778 ps budget, worst
     - +47.3 ps (shared-memory inputs)
     - +59.4 ps (shared-memory inputs); ``perr`` +143.3 ps
   * - static drop, cluster / top
     - 0.22% / 1.51%
     - 0.22% / 1.56% (3.2, 8.0 and 2.0 mW per macro)
   * - power on the workload at TT, cluster / tile
     - 8.916 / 78.00 mW
     - 8.646 / 80.24 mW with checking on
   * - mutants, all / control
     - 29 of 30 / 20 of 20 at each level
     - 29 of 30 / 20 of 20 at each level; seeds 1 to 5 put 66 mutants in the parity logic, and all but 6
       proved equivalent are caught (par-mutants-1)
   * - abutment
     - two tiles, 276 nets, 0 violations, hop +308.1 / +86.6 ps
     - two derivative tiles, 276 nets, 0 violations, hop +284.8 / +87.4 ps; revision 3 west and derivative
       east +377.7 / +86.9 ps, derivative west and revision 3 east +214.7 / +76.3 ps, 276 nets and 0 violations
       each, the seam passing in both orders (par-handoff-1)

``make signoff`` signs off revision 2, the grade, the column derivative, revision 3 and then the parity
derivative, each with a target of its own (``make signoff-par``). ``make VARIANT=par handoff`` builds the
derivative's hand-off set in ``build/par/handoff``. CI runs the derivative's bench at both levels and its
cluster through placement with its floorplan, spare and early sign-off checks; a rehearsal in a fresh clone
of 311c90c with an empty environment passed 43 steps in 520 s (``runs/signoff-9.rst``).

Also in this release
--------------------

* The three scripts that read netlists (``scripts/eco_nets.py``, ``scripts/spare_faults.py``,
  ``scripts/scan_chains.py``) share one reader, ``scripts/netlist.py``, which refuses any statement that it does
  not read, with a bad case (``check-netlist-reader-bad``). Before, the net finder and the chain trace skipped
  such statements, so a proof could pass on part of a netlist. ``scripts/clip_flag_nets.sh`` ran again with its
  bad cases and the same results, now with the team's simulator and equivalence checker through hooks in
  ``tools/``, in 6 min 27 s instead of 54 min (``tools/README.rst``).
* The abutment and seam checks take two different tiles, each timed with its own model
  (``check-abutment-mixed``, ``check-abutment-mixed-west``, ``check-seam-mixed``).
* ``make sram-slack-rev3`` reads the setup slack into every SRAM pin of revision 3's routed layouts, and
  ``make lane-usage`` the usage of the station column's lanes at a placed top.

Open
----

* The top's cells exceed the plan's estimate by 368 (about 37%).
* The mutant draws of seed 2 miss a bar at each level on survivors outside the parity logic; the default draws
  pass. The ``u_hist_port`` hold gate opening on every frozen edge survives seed 4; the bench makes
  configuration reads during a pause on a held load of ``u_coef`` only.
* The bench's race of an error against a ``PERR`` read uses R0 at the top and ``hist`` loads in the clusters
  only; a register-port reset cutting a ``PERR`` read, program writes of ``hist`` with inject bits set, and RO
  errors beyond two banks are not tested (``tb/README.rst`` in the patched copy).
* The global route's tightest area at the instruction memory's west pin edge is 121% (the row tile's 122%).
* The lanes' usage at the first placement is read by ``make VARIANT=par lane-usage``
  (``scripts/lane_usage.tcl``); its figures are 20% to 40% below the first reading, taken with a script that was
  not kept, and the cause was not found. Both readings show the derivative's lanes beside the memories above the
  row tile's and the passage at the channel about equal.
* The items of release 1.5 remain (README).

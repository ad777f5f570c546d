top-route-3
===========

``jinghu_dsp`` from a new floorplan to GDS with ``make gds-jinghu_dsp`` on 8 threads, on the views and GDS
of the routed cluster (cluster-route-2), then one whole sign-off and the project's own checks. The top
routes with no overflow and no router violation, and the cluster's GDS is merged into its own.

.. image:: jinghu_dsp_route.png
   :width: 100%

Cause of the overflow
---------------------

In top-route-2 the placer had split the top's units between the west column and the spine. Read from the
placed database, 63 of the configuration router's registers and 98 of the core registers sat in the west
column, with the rest of both in the spine, while 224 of the sequencer's registers and 273 of the input
FIFO's sat in the spine. The configuration router's read data from ``u_cluster1`` (32 bits) went from the
cluster's spine edge back to the west column, and the halves of each split unit talked to each other
through the channel. Nets from the north end of the west column could not cross the north-west cluster,
so they went down to the channel and back up, and repair buffered them there: 409 cells sat in the west
channel after placement and 1,352 after repair, nearly all buffers, with the channel's own rows and rails
under them.

Fix
---

* The rows are cut at the edges of both plain channels, and the taps put an end cap on every cut row, so
  that no stage can place a cell there. The soft blockage had held only the global placer.
* Each top unit is held to its column by a placement region (``flow/jinghu_dsp/regions.tcl``): the
  register port, bridge, core registers, sequencer and input FIFO in the west column, the decompressor,
  shared memory and configuration router in the spine, the output FIFO in the east strip. A logic cell
  joins a region only when all registers, macros and ports in its fan-in and fan-out lie there, so read
  muxes and decoders between two units stay free.
* The trunk buffer that stood in the channel moved to the spine's west edge (112.0, 95.89 um).

The first tries, each on the same netlist, failed as follows before the fix above held:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 1
     - regions over the whole west column, spine and east strip
     - placement stopped (GPL-0303): the router's placer closes a region to all other cells, and port, tree
       and repair buffers join no region
   * - 2
     - regions in bands of four rows, every fifth row free; logic joined by its nearest registers
     - 608 nets across the west channel, placement check 19,794 tracks over: read muxes were pulled to the
       wrong side of the channel
   * - 3
     - logic joined by its whole fan-in and fan-out
     - 449 nets across, 176 tracks over at placement, but ``scan_in[0]`` to the first flop of chain 0 missed
       setup by 285.6 ps: that chain now starts in the west column and its pin was at the die's middle
   * - 4
     - ``scan_in[1:0]`` at the south edge of the west column
     - placement WNS -19.8 ps, global route 14 tracks over after repair
   * - 5
     - lower layers derated by a fifth instead of a quarter
     - 2 tracks over; the legalizer had moved two trunk buffers 33 um and 15 um for want of free rows
   * - 6
     - the channel mouths and the clock hub left out of the regions; reset synchronizers counted nowhere
     - 1 track over, on a gcell edge at the spine's mouth with free tracks under it
   * - 7
     - lower layers derated by 15%
     - no overflow; detailed route with no violation

Before and after
----------------

.. list-table:: At SS, top-route-2 against top-route-3
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-3
   * - cells in the west channel, placement / after repair
     - 409 / 1,352
     - 0 / 0
   * - nets across the channel at x = 70 um, placement / tree stage
     - 487 / 471
     - 432 / 432
   * - placement's congestion check (tracks over)
     - 7,250 in the west channel
     - 21
   * - global route overflow after repair (tracks)
     - 2,403
     - 0
   * - setup WNS of ``clk`` at global route (ps)
     - 110.9
     - 61.8
   * - ``rst_n`` bound at global route (ps)
     - -129.1
     - 14.3
   * - router violations
     - not routed
     - 0

Of the 432 nets, 106 are the fetch word from the sequencer to the decompressor, about 50 the register
access bus, about 130 the read data of the decompressor, shared memory and configuration router into the core
registers, and 32 the input FIFO's words to the bank stage.

The ``rst_n`` bound had counted 434 ps of clock arrival through its input delay (``doc/constraints.rst``).
With no input delay on the asynchronous resets it meets its 1111 ps bound by 67.0 ps at SS after routing.

Results
-------

.. list-table:: After routing and fill (``6_final``, router's timer)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS of ``clk`` / ``reg_clk`` (ps)
     - 61.1 / 2,318.3
     - 294.1 / 2,394.4
   * - ``rst_n`` and crossing bounds, worst (ps)
     - 67.0
     - 250.1
   * - hold WNS of ``clk`` / ``reg_clk`` (ps)
     - 34.5 / 38.1
     - 12.0 / 9.8
   * - clock at the cluster pins, early edge (ps)
     - 262
     - not read
   * - TNS (ps)
     - 0
     - 0

Cells and macros take 35,397 um2, 65% of the core. The router left the trunk buffer ``clk_trunk2``, which
drives the 84 um along the channel, over its slew limit less the margin (RSZ-9430); the sign-off's clock and
electrical checks pass.

The whole sign-off (``build/signoff_jinghu_dsp``) ended::

    PASS  drc          3 of 3 items passed, 1434 s
        note: the deck ran on 116 of the die's 580 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 786 s
        note: traced to their pins, and not checked inside: dsp_cluster
    FAIL  ir           1 of 2 items passed, 996 s
        fail drop/VDD: 2.4486 % (at most 2), 17.1 mV at u_imem.u_macro (9.44, 95.808)
    FAIL  levels       0 of 1 items passed, 0 s
        fail dsp_cluster: build/signoff_dsp_cluster/report.json says FAIL
    SIGNOFF FAIL jinghu_dsp (not signed off): 20 passed; failed: mutants, equiv, rtl, structure,
    crossings, routing, ir, slack, levels, record

Its figures were 35.8 ps of setup slack and 8.5 ps of hold slack. Routing and slack failed only on the
pending rows for overflow and the ``rst_n`` miss, which are now removed. The latches, crossings and the drop
were taken up in the configuration, as the next section says. A run of those checks alone
(``--only structure,crossings,equiv,rtl,ir``, ``build/signoff_jinghu_dsp_fix``) then passed structure and
the drop (1.47%) and left four crossings, as listed in ``signoff/pending``.

Sign-off configuration
----------------------

* The two scan lockup latches are listed under ``[[allow]]``.
* The crossings between ``clk`` and ``reg_clk`` are listed: both resets, the request, acknowledge, ready
  and the two sticky status bits as synchronizers, and the held transfer fields and read data as qualified.
* The clusters' scan inputs are tied low in the RTL and wired into the chains in layout, so equivalence
  and the RTL check find 16 macro inputs changed. ``[[inserted]]`` takes only the design's ports (an entry
  ``u_cluster*/scan_in*`` stopped both checks with "matches no port of the final netlist"), so they stay
  pending.
* The drop was read with the supply fed only at the ends of the M9 straps, at the north and south edges.
  The top is fed from 16 um bumps every 50 um on M9, as the place stage's analysis assumes, so each bump is
  now a source on the nearest strap of its net.

Own checks
----------

* Scan shift: all eight chains shift on the placed netlists (3_place.v of both levels) and on the final
  ones, 2,413 to 2,579 stages a chain.
* Four-state reset: the RTL and the synthesized, placed and final netlists pass, with no unknown control
  value over 585.5 ns.
* Flat timing (``make check-flat-timing``) failed at every corner and mode, because 128 nets driven by the
  unused carry output (``CON``) of adders, 28 in the top and 25 in each cluster, stand in the netlists as
  wires with no load and have no parasitics. Its measured figures were 49.7 ps of setup slack at SS, 8.9 ps
  of hold slack at FF, 457.6 ps of insertion and 27.5 ps of skew. ``make check-flat-timing-bad`` fails the
  late clock as expected.

Rebuilt on the registered status bits (top-route-4)
---------------------------------------------------

The first whole sign-off found the register port synchronizing ``seq_done`` and ``seq_running`` as decoded
from the sequencer's state, and the mutant check stopped on the instruction memory's staging write as the
mutant reader emits it. ``core_regs`` was changed for both, so the top was synthesized and laid out again
with the same flow (``make gds-jinghu_dsp``, 2 min 19 s). The crossing of the status bits is now listed
from ``u_core_regs.status_q``, and the flat timing check now passes over unloaded nets.

.. list-table:: After routing and fill, router's timer
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS of ``clk`` / ``reg_clk`` (ps)
     - 53.1 / 2,359.6
     - 308.7 / 2,413.2
   * - ``rst_n`` and crossing bounds, worst (ps)
     - 119.7
     - 340.0
   * - hold WNS of ``clk`` / ``reg_clk`` (ps)
     - 43.6 / 37.1
     - 11.8 / 8.2
   * - clock at the cluster pins, early edge (ps)
     - 284
     - not read
   * - TNS (ps)
     - 0
     - 0

Global routing ended with no overflow, detailed routing with no violation, and cells and macros take
35,566 um2. The own checks on these netlists:

* Scan shift passes on all eight chains, placed and final (2,413 to 2,580 stages).
* Four-state reset passes on the RTL and the synthesized, placed and final netlists.
* Flat timing passes at both corners in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, ``func`` / ``shift`` (ps)
     - 49.7 / 119.7
     - 307.2 / 340.0
   * - hold WNS (ps)
     - 30.6
     - 8.2
   * - latest clock insertion from the corner pin (ps, limit 595)
     - 501.0
     - 314.0
   * - skew of the mean arrivals over 19,311 sinks (ps, limit 100)
     - 46.1
     - 29.1

The whole sign-off with ``--record`` (``build/signoff_jinghu_dsp``) ended::

    PASS  crossings    7 of 7 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  slack        42 of 42 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 588 s
    PASS  routing      5 of 5 items passed, 650 s
    PASS  lvs          7 of 7 items passed, 719 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1124 s
    OPEN  levels       0 of 1 items passed, 0 s
        fail dsp_cluster: build/signoff_dsp_cluster/report.json says FAIL, but changed since: rtl/core_regs.sv
    SIGNOFF OPEN jinghu_dsp (not signed off): 28 passed; open: levels

Its figures: 63.1 ps of setup slack (SS) and 8.1 ps of hold slack (FF), 461.6 ps of mean clock arrival and
28.1 ps of skew over the top's own registers at SS, 8.1 ps of port skew, 1.47% of drop on VDD (10.3 mV) at
77.8 mW, 96.7% of mutants caught, no drc violation and 65.4% utilization.

Not checked
-----------

The sign-off's drc ran on 116 of the 580 windows. The levels check stays open until the cluster's whole run
is repeated on the present RTL.

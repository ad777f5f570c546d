Release 1.1
===========

jinghu-dsp 1.1 is the tile of release 1.0, laid out again so that tiles abut in a row. The RTL is the same
(frozen at commit 6699c7e), and so are the cluster's netlist and layout and the locked limits. The top's
floorplan, pin plan, clock entry, supply pins and abstract changed, and two tiles side by side are now routed
and timed together.

The figures of this release come from run signoff-3 (``runs/signoff-3.rst``), a clean clone of commit 0a5e25c
built with ``make signoff``. The same clone took commits eb24547 and 447b783, ran the own checks again and
built the hand-off set with ``make handoff`` (``runs/handoff-2.rst``). The release is commit
184d88e. The commits after 0a5e25c change checks, documents and records only; the RTL, the constraints and
every layout and sign-off script are as at 0a5e25c.

What changed from 1.0, and why
------------------------------

* The top is laid out from its data flow. The instruction memory, the sequencer, the core registers and the
  core side of the register crossing moved from the west column into the spine, beside the decompressor that
  takes the fetch word every cycle. The west column narrowed from 34.56 to 12.96 um and the east strip from
  18.00 to 15.12 um, and the spine grew from 97.56 to 122.04 um. The west channel carries 146 nets instead of
  447, and the worst global-route edge at its east mouth uses 62.5% of its capacity after the reserve instead
  of all of it (``doc/floorplan.rst``, ``runs/abutted-row.rst``). In 1.0 that mouth had tipped two tries at
  the pin and supply changes below.
* ``clk`` and ``rst_n`` enter on the south edge at the south-west corner, where the SoC's clock spine reaches
  them in a row. The south-edge pins are on M3, whose pitch divides the tile's width, so they stay on the
  row's tracks in every tile.
* The register port stays on the west edge, low, and each tile keeps a corridor of 10.8 x 17.28 um in the
  south-east corner of its east strip, free of its own rows, straps and wires on M3 to M6, through which the
  SoC reaches the east neighbour's register pins.
* Every M9 strap is a supply pin over its whole length, for the SoC's bump vias.
* The abstract closes M1 to M7 over the outline but for the corridor, and M8 and M9 only where the straps
  are, so the SoC may route in the corridor and in the bands between the straps.
* The clock tree turns at the hub, since the instruction memory stands on the spine's centre line, and its
  branch nets are kept from repair. Insertion fell from 448.4 to 366.9 ps at SS.
* New and stricter checks: the floorplan check holds every pin on its tracks and the corridor's place and
  layers (in CI as well, with the top now placed there); flat timing also fails a derated clock spread above
  100 ps; the route stage stops on any congestion report entry it cannot read; the hand-off takes a flat
  timing log by the sha256 of the files it timed; and ``make check-abutment`` routes and times two tiles at
  zero gap and holds the tile's own shapes clear of the seam.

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
     - +123.7 ps
     - +6.6 ps
     - 1.50%
     - 78.0 mW

The project's own checks pass on the final layouts: scan shift through all 4 and 8 chains, the four-state
reset check, bank latency (7 cycles for all 32 pairs) and link latency (2 cycles), SLVT share (2.9% and
3.9%), utilization (54.32% of the cluster's core), channels (10.296 um) and the corridor, and flat timing
across both levels (setup +64.1 ps at SS, hold +5.8 ps at FF, insertion 366.9 ps, skew 23.0 ps, 77.2 ps with
the derate). Two abutted tiles route with no violation, and the stream hop between them has 400.9 ps of
setup at SS and 76.3 ps of hold at FF.

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of commit 83a1484 with an empty
environment and home folder: 15 steps, 0 failed, in 13.2 minutes. It now places the top as well and holds
its floorplan and corridor.

For chip integration
--------------------

* Tiles abut at zero gap, all in R0. The SoC brings ``clk`` and ``rst_n`` to each tile's south edge at its
  south-west corner, routes each tile's register port from the row's south boundary through the west
  neighbour's corridor on M5 and M4 (the first tile's from the west), and drops its bumps onto the M9 straps.
* The views are as in 1.0 (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDCs, flat
  timing, manifest), with the new abstract. :doc:`integration` gives the pins, the corridor and what the SoC
  may route over the tile.

Open
----

As listed in the README: ``bench_pause_stopped``, the sampled DRC windows, the estimates that rest on the
typical-only SRAM views, one surviving mutant at each level, and the parts of a row that the abutment check
does not route (the first tile's west pins, the scan pins and power). The row was not run through the DRC
deck, and the seam check judges plain spacing only.

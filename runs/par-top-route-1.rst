par-top-route-1
===============

The parity derivative's tile (``flow/jinghu_dsp/par.tcl`` and ``flow/jinghu_dsp/par/``), 288.36 x 192.24 um,
from the netlist of par-synth-1 (21,820 cells, 14 macros) against the cluster of par-cluster-route-1: the first
placement with the station column's new lanes, and a first tree that the route stage stopped at its global
route. Its fix, a tree for the instruction memory's gated clock, was run on the same placement as
:doc:`par-top-route-2`. Timing is the flow's, at SS for setup and at SS and FF for hold. The placement in
``build/par/jinghu_dsp/layout`` is this run's, rebuilt at commit 90f3faf (a comment only) with the same
placed DEF.

Floorplan
---------

The row tile's outline, pins, corridor and M9 straps; the wider clusters (72.144 um) and 256x34 banks take
their room from the spine (115.992 um, x 85.104 to 201.096 um, centre 143.1 um). The instruction memory keeps
its place (136.890, 103.104) um, R0; its parity macro ``u_imem.u_parity`` stands in the station column's south
half at (143.640, 47.160) um, MX, pins west and read data at its north end towards the channel (design review
M3: beside the instruction memory it would leave a lane of about 14 um for some 450 pins). Details and the
macro table: doc/floorplan.rst, *Parity derivative*. Picture: ``runs/jinghu_dsp-par_place.png``.

The placement (both runs) met setup by 60.6 ps before the tree, hold -5.1 ps (total -185.4 ps) with ideal
clocks (par-top-route-2 rebuilt it unchanged), and the floorplan, spare and pin checks pass::

    floorplan check of jinghu_dsp: pass
    tile pins: 174 pins of build/par/jinghu_dsp/layout/3_place.def against 174 of
      build/jinghu_dsp/rev3/6_final.def (172 signal pins), die (0, 0, 288360, 192240), core (1080, 1080, 287226, 190890)
    TILE PINS PASS

The place stage's global route left 13 tracks over the adjusted capacity on 13 gcell edges: 12 at
x = 136.2 to 137.9 um, y = 102.6 to 117.4 um, on the instruction memory's west (pin) edge, and one at
(119.7, 102.6) um. The row product's placement log reads 4 on 4.

Lane usage
----------

``make VARIANT=par lane-usage`` and ``make lane-usage`` (``scripts/lane_usage.tcl``, commit ca12202) ran the
place stage's global route again on ``build/par/jinghu_dsp/layout/3_place.odb`` and
``build/jinghu_dsp/layout/3_place.odb`` at 4 threads, in sessions that wrote nothing back; no stage ran. Each session's congestion report equals its
place stage's byte for byte (13 edges over the adjusted capacity here, 4 in the row tile). Mean over the lane's
cuts of the nets crossing each gcell boundary against the free tracks less 25%, M3 / M4, worst cut in brackets
(definitions in doc/floorplan.rst, *Lanes*)::

    lane                            parity derivative                  row tile
    west of the instruction memory  40.0% / 29.7% (73.9% / 41.7%)      26.8% / 24.3% (62.2% / 32.1%)
    east of the instruction memory  27.1% / 21.4% (63.3% / 26.2%)      20.3% / 17.6% (66.5% / 22.6%)
    west of the parity macro        37.1% / 27.1% (46.9% / 38.1%)      no parity macro; south half as one lane:
    east of the parity macro        33.6% / 25.4% (48.0% / 34.6%)        19.6% / 23.9% (39.1% / 30.2%)
    passage at the channel          44.5% / 60.9% (52.4% / 86.9%)      44.6% / 62.2% (51.5% / 89.9%)

The first reading at this placement, with a script outside the repository and kept in the comment of
``flow/jinghu_dsp/par.tcl`` (a layout input, left as it is), gave higher shares: 66% / 45% against the row
tile's 43% / 34% west of the instruction memory, 39% / 29% (27% / 22%) east of it, 62% / 39% (48% / 42%) and
50% / 35% (48% / 44%) beside the parity macro, 63% / 76% (67% / 77%) in the passage. The script's shares are a
fifth to two fifths lower beside the macros and a fifth to a third lower in the passage. That reading's lane
bounds and window count were not kept, so the cause is not known; the script's lanes run from macro box to macro
box, halos and hold strips included. Both readings put the derivative's lanes beside the memories above the row
tile's, and the passage's M4 at about the row tile's.

Runs
----

::

    run               commit       place         cts             global          final  hold SS  hold FF
    par-top-route-1   4fd4ea8 (a)  +60.6 / -5.1  +144.0 / +10.6  stopped (b)     -      -        -
    par-top-route-2   5356786      +60.6 / -5.1  +50.5 / +10.5   +50.7 / +20.0   +62.0  +47.6    +17.2

(a) the tile settings of e52b3ae. (b) one gcell edge over its capacity beyond the reserve. Setup at SS / hold
at FF in ps, worst of the clk path group; placement's hold is before the tree, with ideal clocks.

Run 1: the instruction memory's clock
-------------------------------------

The clock gate ``u_imem_gate.u_icg`` drives the clock pins of both instruction-memory macros: the data macro's at
its north end (y = 186.7 um) and the parity macro's at its south end (y = 48.8 um), about 140 um apart. The
row tile's tree script leaves the gate's output as one wire, since there it had one pin. Here the parity
macro's pin saw 286.5 ps of slew at SS against the limit of 60 ps, and its latency was 457 ps against 219 ps
at the earliest cluster pin. The route stage's global route then left one gcell edge a track over its capacity
beyond the reserve, at the instruction memory's pin edge, and the stage stopped before detailed routing, as
it should.

Run 2's stages overwrote run 1's tree and global-route logs. The figures above for run 1 were read from
those logs at the time, before they were overwritten; the slew, the latency and the one edge are also in commit
5356786's message and the comment of ``flow/jinghu_dsp/par/cts.tcl``, the tree stage's slacks (+144.0 ps,
+10.6 ps) nowhere else. The database that the route stage wrote when it stopped,
``build/par/jinghu_dsp/backend/5_global.odb``, is still there and was not read again. Why run 1's tree
stage read +144.0 ps of setup against run 2's +50.5 ps was not examined.

The fix
-------

``flow/jinghu_dsp/par/cts.tcl`` (commit 5356786) is the row tile's tree script with the gate's output net added
to the builder's nets, so that the net gets a tree of its own. On the same placement (par-top-route-2):

.. list-table::
   :header-rows: 1

   * - figure
     - par-top-route-1
     - par-top-route-2
   * - parity macro's clock slew at SS (limit 60 ps)
     - 286.5 ps
     - within the limit (41.9 ps at most on the new tree)
   * - parity macro's clock latency at SS
     - 457 ps
     - 493.8 ps (late, tree report)
   * - edges over the adjusted capacity at the route stage's global route
     - 1 beyond the reserve
     - 0
   * - setup at SS / hold at FF after the tree (ps)
     - +144.0 / +10.6
     - +50.5 / +10.5
   * - detailed routing
     - not run
     - 0 violations

Open and not checked
--------------------

* Run 1's tree and global-route figures are in no kept log (see above).
* The place stage's 13 tracks over, 12 of them on the instruction memory's pin edge, stand; the route stage
  of run 2 left none (:doc:`par-top-route-2`).
* The settings' comment gives the row tile's place-stage overflow as 3 tracks on 3 edges; the row product's
  placement log in its build folder reads 4 on 4.
* The lane figures are remade by ``make VARIANT=par lane-usage``; the first reading's, which the settings' comment
  holds, are not, and the two differ (see *Lane usage*). The row tile is not read at the derivative's lane
  places, since it has no parity macro to bound them.
* Moving the instruction memory east by 2.592 or 3.24 um put taps under its hold strip and placement stopped;
  those trials are not recorded as runs.

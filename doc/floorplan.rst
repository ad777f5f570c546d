Floorplan
=========

The tile is a 1.5:1 rectangle of 288.36 x 192.24 um (55,434 um2). Four copies of the hardened cluster sit in a
2 x 2 arrangement around a vertical spine and a horizontal channel. A narrow west column holds the register
port and the input FIFO, the spine holds the eight shared banks and the station column between them with the
instruction memory, and a strip on the east edge holds the output FIFO and a routing corridor for the
neighbouring tile. The outline follows from the widths and heights of these
parts, not from total area, and each figure below names the run that gave it (see ``runs/README.rst``).
The column derivative of release 1.4, laid out for tiles stacked north to south, has a floorplan of its own
(*Column derivative*), and the parity derivative of release 1.6 the row tile's with its own clusters and
macros (*Parity derivative*, at the end).

.. image:: ../runs/jinghu_dsp_place.png
   :width: 100%

Cluster
-------

The cluster is placed as one block four times. In its own (R0) frame the east edge faces the spine, the
south edge faces the channel and the south-east corner is the corner at the spine centre.

Size
~~~~

The cluster's height is set by the spine. Each half of the spine stacks two upright banks of 42 um with a
4 um gap for their halos, and the cluster beside them is as tall as that half:

* core height 88.56 um (328 rows), die height 90.72 um with 1.08 um margins;
* the two local SRAMs (``u_hist`` over ``u_coef``) stand against the west edge in the same height.

The width then follows from the utilization target of 54% of the core, counting cells, taps and macros.
The first outline took it from the placed cells with 15% allowed for the tree and repair, but the cells grew by
about 8% from placement to routing (2,276.7 um2 placed, 2,468.6 um2 routed in run signoff-1), so that routed
cluster, 72.576 um wide, measured 51.3%. The width is now derived from the routed area:

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - cells, taps and macros inside the core of the routed cluster
     - 3,199 um2
     - run signoff-1, floorplan check (51.3% of 6,236.0 um2)
   * - core at 54%
     - 5,924 um2
     - area over 0.54
   * - core width over 88.56 um
     - 66.89 um
     -
   * - die width with two margins of 1.08 um
     - 69.05 um
     -

We rounded the die up to 69.120 um, a multiple of 0.432 um so that the rows and the pin tracks of M4 and M5
fall on the same grid in every orientation, and the routed cluster measured 54.32% (run signoff-2). The
floorplan check holds the routed cluster to 54% within half a point. In release 1.2 the spare groups
(*Spares*) took it to 54.56% (run base-1), so the die grew by one more step to 69.552 um. The cluster is
69.552 x 90.720 um (6,309.8 um2, against the goal of at most 6,400 um2), and the routed cluster measures
54.14% (run base-2). The 1.0 GHz grade of release 1.3 keeps this outline and clock pin, and its routed
cluster measures 54.30% (run 1ghz-cluster-route-1).

Macros and keep-outs
~~~~~~~~~~~~~~~~~~~~

Both SRAMs are mirrored (MY), so their pin edge (M4, all on one side) faces the datapath. Their bottom edges
sit on the 0.048 um M4 track grid, which puts every macro pin on a track.

* A halo of 2 um around each macro is kept free of rows.
* Each SRAM input needs about five hold buffers at every corner, so a strip of 4 um in front of the pin edge
  is held at 40% density. It starts 0.3 um past the halo, behind the end caps of the rows.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer
   * - east, from the south-east corner
     - ``link_out``, ``link_in``, then ``shm_rd_data``, ``shm_rd_valid``, ``shm_rd_req``, ``shm_rd_addr``,
       ``shm_wr_req``, ``shm_wr_addr``, ``shm_wr_data``
     - M4
   * - east, at mid-height
     - ``stall``, ``clk``, ``rst_n``, then ``op_in`` and the ``cfg_*`` ports above them
     - M4
   * - south, at the middle
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - M5

The link pins sit at the corner that meets the spine centre in every orientation, and the shared-memory ports
follow them, nearest the central station. The clock pin is at the middle of the spine edge, so the four
cluster clock pins stand symmetrically about the spine centre.

Datapath
~~~~~~~~

The clock-setting loop (result register, 6:1 mux, 32-bit adder) is left to the timing-driven placer. In run
cluster-place-1 of the 900 MHz product the result registers ``alu0_q`` to ``alu2_q`` lie within a box of
28 x 30 um, and the loop meets the 1.111 ns clock with 69.6 ps of setup slack at SS. The loop is one cycle by
the specification, so at the 1.0 GHz grade it closes by threshold voltage and sizing alone
(``flow/vt_policy.tcl``): its cells go to SLVT before timing-driven placement, and the loop has 113.1 ps at SS
on the first placement and 82.8 ps after repair has given back all but 2.9% SLVT (run 1ghz-cluster-place-1),
and 47.9 ps routed (run 1ghz-cluster-route-1).

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - across (west to east)
     - um
   * - west column
     - 12.960
   * - cluster
     - 69.552
   * - spine
     - 121.176
   * - cluster
     - 69.552
   * - east strip
     - 15.120
   * - width
     - 288.360

.. list-table::
   :header-rows: 1

   * - up (south to north)
     - um
   * - south cluster row, from 0.024
     - 90.720
   * - channel
     - 10.296
   * - north cluster row
     - 90.720
   * - margin at the north edge
     - 0.480
   * - height
     - 192.240

The height is the two cluster rows and the channel, and the width is 1.5 times the height. The clusters take
139.104 um of the width, and the rest goes to the west column, the spine and the east strip. Their widths
follow from the data flow.

Over a cluster the top has only M7, which is vertical, so every net between the west column and the spine
runs through the west channel. Release 1.0 kept the instruction memory, the sequencer, the core registers and
the core side of the register crossing in a west column of 34.56 um, while the decompressor that takes the
fetch word every cycle stood in the spine. The fetch word, the register bridge's buses and the read data of
the decompressor, the shared memory and the configuration router then all crossed the channel (447 nets), and
the worst global-route edge at the channel's east mouth used its whole capacity after the reserve. Now the
west column holds only what the west pins need:

* the register port, whose pin registers stand at the register pins;
* the input FIFO, whose pin registers stand at the sample input;
* the two reset synchronizers, beside the clock and reset pins at the corner.

The instruction memory and the sequencer move beside the decompressor in the spine's station column, which
broadcasts the decoded operations to the four clusters, and the core registers and the core side of the
register crossing go with them. Only the register crossing's held fields and read data and the input FIFO's
output still cross the channel.

The widths are derived as follows.

* West column: 1.0 had 1,001 um2 of cells in it, of which the units that stay (register port and input FIFO,
  64 and 110 um2 of named cells) and their buffers are about a quarter. We keep rows of 11.88 um beside the
  core margin, 12.96 um in all (30 times 0.432 um), which leaves the clock trunk, the ``reg_clk`` tree and the
  inputs' hold buffers room at under 20% of the column's rows.
* East strip: the corridor for the neighbour's register port takes 10.8 um of it at the south edge (see
  *Corridor*), and the output FIFO (256 um2 of cells in 1.0) stands at the channel. We keep 15.12 um (35 times
  0.432 um).
* Spine: the 24.48 um that the west column and the east strip free goes to the spine, which grows from 97.56
  to 122.04 um. The instruction memory takes 25.02 um across its station column in the north half (16.72 um
  of macro, 2.0 um of halo on each side, and the 0.3 um gap and 4.0 um hold-buffer strip in front of its pins),
  so the two lanes beside it are 30.15 um each, and the north half of the station column keeps 72.30 um of
  lanes against 72.84 um in 1.0. The south half gains the full 24.48 um. In 1.2 the wider clusters take
  0.864 um of the spine, which is now 121.176 um, and each lane is 29.72 um.

Mirrored clusters stand 0.024 um off the 0.048 um grid (the south row starts at 0.024 um and the east
column at 203.688 um), so that every cluster pin lands on a top routing track.

Channel traffic
~~~~~~~~~~~~~~~

``scripts/channel_traffic.tcl`` counts, from a routed database's global-route guides, the nets that cross the
middle of each channel, and at each mouth the worst horizontal gcell edge. It takes the edges from 6 um
outside the channel to 12 um past its end, over the gcell rows from 6 um below the channel to 6 um above it.
An edge's usage is the number of guides on M2, M4 and M6 that cross it, and its capacity is the tracks of
those layers that no supply shape, routing obstruction or macro covers there, less the route stage's layer
adjustment (15% on M2 to M4, 10% on M5 to M7), which is the reserve that detailed routing keeps.

.. list-table::
   :header-rows: 1

   * - channel
     - nets crossing (1.0 / 1.1 / 1.2)
     - worst edge at the west mouth, usage of capacity (1.0 / 1.1 / 1.2)
     - worst edge at the east mouth (1.0 / 1.1 / 1.2)
   * - west
     - 447 / 146 / 146
     - 29 of 30, 96.7% / 14 of 28, 50.0% / 10 of 22, 45.5%
     - 29 of 29, 100.0% / 5 of 8, 62.5% / 5 of 8, 62.5%
   * - east
     - 70 / 79 / 69
     - 4 of 8, 50.0% / 4 of 8, 50.0% / 5 of 8, 62.5%
     - 9 of 29, 31.0% / 11 of 28, 39.3% / 11 of 28, 39.3%

The 1.0 figures are from the routed layout of the release run signoff-2 (top-route-11), the 1.2 figures
from the routed base of base-4, with the spare groups and the wider clusters, and the 1.1 figures from
top-route-13 with every change of that release in: the clock and reset on the south edge, the
corridor and the M9 supply pins. After repair the route stage's global route left no edge over its adjusted
capacity (1.0: 8 edges within the reserve). The worst edge at the west channel's east mouth now stands over
the north-west bank, where only M6 is free, and the channel itself is half used.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_cluster1``
     - north-west
     - R0
   * - ``u_cluster2``
     - north-east
     - MY
   * - ``u_cluster0``
     - south-west
     - MX
   * - ``u_cluster3``
     - south-east
     - R180
   * - ``u_bank0`` to ``u_bank3``
     - west bank column, north to south, 4 um from the clusters
     - MY
   * - ``u_bank4`` to ``u_bank7``
     - east bank column, north to south, 4 um from the clusters
     - R0
   * - ``u_imem``
     - station column, north half, upright, from y = 103.104 um, its footprint centred on the spine
     - R0

Every cluster's spine edge faces the spine and every link corner meets at the spine centre, so each hop of the
link ring crosses either the channel or the spine once. Every bank's pin edge faces the station column. The
4 um gap between a bank column and its clusters is where the top's wires drop from M6 to the cluster pins on
M4, since the banks block M1 to M4. The instruction memory's pins face west, and its read data, on the lowest
37 um of its pin edge, face the decompressor near the channel. Its address and enables are at its north end.

* SRAM halos and hold-buffer strips are as in the cluster.
* The two channels between the north and south clusters carry wires only. The rows are cut at the channel
  edges and every cut row ends in an end cap, so no stage can place a cell there. A soft blockage was not
  enough, since repair and legalization ignore it. The widest channel is 10.296 um, under the limit of
  12 um.
* Placement is routability-driven, which spreads the repair buffers that crowd the instruction memory's west
  pin edge. Without it the row product's top of release 1.7 left a global-route edge there beyond the reserve,
  and the route stage stopped (``runs/rtl-layout-1.rst``).

Unit regions
~~~~~~~~~~~~

Each top unit is held to the column where its data flow wants it (``flow/jinghu_dsp/regions.tcl``), so that
only the planned buses cross the channel.

.. list-table::
   :header-rows: 1

   * - region
     - units
   * - west column
     - ``u_reg_port``, ``u_stream_in`` and the reset synchronizers
   * - spine
     - ``u_decompressor``, ``u_sequencer``, ``u_core_regs``, ``u_reg_bridge``, ``u_imem_gate``, ``u_shm``,
       ``u_cfg_router``, the bank clock gates
   * - east strip
     - ``u_stream_out``

Registers join a region by their unit's name. A logic cell joins it only when every register, macro and
port in its fan-in and fan-out lies in that region, so logic between two units, such as a read mux, stays
free and is placed beside its sources. A region is closed to all other cells, and the buffers of ports, the
clock tree and repair join none. Each region therefore covers bands of four rows and leaves every fifth
row free, and it leaves out the two mouths of the west channel, a 12 um square at the clock hub and the
corridor.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - south, at the south-west corner
     - ``clk``, ``rst_n``
     - M3
   * - west, from 2.988 um
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, 0.144 um apart
     - M4
   * - west, at the channel, from 93.612 um
     - ``s_in_valid``, ``s_in_ready``, ``s_in_data``, 0.144 um apart
     - M4
   * - east, at the channel, from 93.612 um
     - ``s_out_valid``, ``s_out_ready``, ``s_out_data``, 0.144 um apart
     - M4
   * - south, at the middle of the west column
     - ``scan_in[1:0]``
     - M3
   * - south, at the middle of the spine
     - ``scan_en``, ``scan_in[7:2]``, ``scan_out[7:0]``
     - M3

Every pin stands on a track of its layer. The tiles abut in a row, so the west neighbour's east strip meets
this tile's west edge. The core clock and its reset therefore enter from the south at the corner, where the
SoC's clock spine reaches them. The pins on the south edge are on M3, whose 0.036 um pitch divides the width
(8,010 pitches), so that they stay on the row's tracks in every tile. On M5 (6,007.5 pitches) every second
tile's pins fall half a pitch off, and the router found no access to them (design review P9). The sample
output meets the east neighbour's sample input pin for pin, on the same layer and heights. The register port
stands low on the west edge, where the neighbour's corridor reaches it.

The chains take the flops in bands from the west, so the first two start in the west column. Their scan
inputs stand at its south edge, because from the middle of the die the wire would have to go round the
south-west cluster through the channel (285 ps of setup miss in the functional mode, run top-route-3).

Corridor
~~~~~~~~

In an abutted row the SoC reaches a tile's register port through a corridor in the west neighbour's east
strip. Each tile keeps that corridor for its east neighbour: from x = 277.560 um to the east edge and from the
south edge to y = 17.280 um. The SoC routes the 85 nets of the register port (with ``reg_clk`` and
``reg_rst_n``) up the corridor on M5 from the row's south boundary and east on M4 at the pin heights, across
the seam, into the neighbour's west pins. We chose the corridor over feedthrough ports, which would have
changed the frozen RTL.

* Width: 85 nets on every second M5 track (0.096 um) take 8.16 um, and 10.8 um leaves 2.6 um.
* Height: the register pins run from 2.988 to 15.084 um, and the corridor ends 2.2 um above the highest. It
  ends 76.3 um below the sample output pins.
* The tile keeps out of it. Its rows are cut there (as in the channels), so it holds no cells and no M1 or
  M2 rails but the rail of the row above, along its north edge. Routing obstructions on M3 to M6 hold the
  tile's router and its supply straps out. M7, M8 and M9 straps pass over it.
* The abstract leaves it open (see *Abstract*).

The corridor is set in ``flow/jinghu_dsp/settings.tcl`` and cut in ``flow/jinghu_dsp/floorplan.tcl``. The
floorplan check holds its place and layers from the settings and the register pins' plan (``make
check-corridor-bad`` shows it failing), and on a layout it fails any row, cell, supply shape or signal wire of
the tile on M4 or M5 inside it, and any register pin off its planned height.

Clock
-----

``clk`` enters on the south edge at the south-west corner. The top trunk runs north up the west column to the
channel and east along the channel to the hub at the spine centre (143.10, 95.89 um). The instruction memory
stands on the spine's centre line north of the hub, where no buffer can stand, so the tree turns there: from
the hub west and east to a branch buffer beside each bank column (41.7 um from the centre line, just clear of
the bank halo and hold strip), and from each branch north and south to a leaf buffer at the height of the
cluster clock pins, which drives its pin over the bank on M5 and above. The cluster clock pins stand at
(82.51, 146.41), (203.69, 146.41), (82.51, 45.37) and (203.69, 45.37) um, and every one is reached through the
same buffers and 111.1 um of wire from the hub. Branches to the top's own register groups are balanced to the
cluster pin delay plus the cluster's own insertion. ``reg_clk`` has a small tree of its own in the west
column.

The trunk's buffers stand about 60 um apart. The channel has no rows, so the buffer that carries the trunk
along it stands in the passage between the west bank stacks (90.83, 95.89 um), 86.8 um from the last one in
the west column. The hand-placed buffers and the nets between them are kept from repair: in run top-route-13,
repair on the global routes put a slew buffer into the north-west branch alone, and that cluster's pin was
32 ps late, which raised the skew to 56.3 ps and the derated spread to 118.4 ps. Flat timing gives these
figures for both ECO'd levels of the 900 MHz product of release 1.2 (run handoff-3) and for the routed levels
of the 1.0 GHz grade (run 1ghz-top-route-2, with the west tap below):

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz, SS
     - 900 MHz, FF
     - 1.0 GHz, SS
     - 1.0 GHz, FF
   * - latest clock insertion from the corner pin (limit 595 ps)
     - 378.4 ps
     - 252.2 ps
     - 373.2 ps
     - 248.2 ps
   * - skew of the mid arrivals over every sink of both levels (limit 100 ps)
     - 39.1 ps
     - 25.4 ps
     - 35.9 ps
     - 22.6 ps
   * - spread from the earliest early to the latest late arrival, 5% derate (limit 100 ps)
     - 90.7 ps
     - 57.4 ps
     - 88.1 ps
     - 56.0 ps

In the 900 MHz product the four leaf buffers that drive the cluster clock pins switch within 2.2 ps of each
other at SS (handoff-3; 1.0 ps in handoff-2). Insertion fell from 448.4 ps in release 1.0, because the
H-tree's branch nets no longer carry a repair buffer and the trunk from the south edge is shorter. In 1.2
insertion rose to 378.4 ps, the skew from 23.0 to 39.1 ps and the derated spread from 77.2 to 90.7 ps, when
the wider clusters moved their clock pins 0.432 um towards the spine (base-2). The latest arrival moved from a
cluster to a register of the input FIFO in the west column (``u_stream_in.entry_q``).

West tap of the 1.0 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derated spread of 90.7 ps left 9.3 ps to the limit, so the grade changes neither the cluster outline, nor
its clock pin, nor the hand-placed trunk and H-tree, and spends no deliberate skew. It pulls in the latest
sink first. In the 900 MHz tile the west column's core registers hang on the tap at the hub with the top's
other registers, so their clock runs out along the trunk to the spine centre and back west through the
builder's tree. The grade hangs them on a tap of their own, ``clk_west_tap``, driven from the trunk buffer
where the trunk turns east in that column (4.0, 95.89 um) and set 2 um north of it. The tap takes every clock
sink of the top whose cell lies wholly west of the column's east edge (``west_tap_x_max`` in
``flow/jinghu_dsp/1ghz.tcl``), 306 sinks (``flow/jinghu_dsp/cts.tcl``). The 900 MHz product sets no west tap
and builds its tree as before.

The tap is balanced like the centre tap. The tree stage estimates the clusters' register arrival as the mean
of the four cluster pins plus the cluster's own insertion from its slow model, and inserts four-drive delay
buffers at the tap until the mean of its sinks comes within 10 ps of that target, less any lead. The west
tap is balanced first, since the top registers' mean, to which the centre tap is balanced next, counts its
sinks too.

* Run 1ghz-top-route-1 balanced the tap to the same target as the centre tap (371.7 ps by the tree stage's
  estimate), with ten delay buffers. Flat timing of the routed tile then put the column's mean arrival at
  354.5 ps at SS against 321.8 ps for the top's other registers, 33 ps later, where the estimate had put it
  6.5 ps later: the estimate reads the centre tap's tree 41 ps slower than the routed tile and the west tap's
  15 ps slower. The column was still the latest sink (insertion 380.1 ps at ``u_stream_in.entry_q``), and the
  derated spread was 94.1 ps.
* Run 1ghz-top-route-2 lets the west tap lead the target by that measured difference, 26 ps
  (``west_tap_lead``, commit 4e37456), which left out one delay buffer; the centre tap then took one more. The
  column is no longer the latest sink: the latest mean arrival is at
  ``u_shm.u_bank_stage.deferral_data[98]`` (346.9 ps), the earliest at ``u_cluster3/u_mul.partial_q[8]``
  (311.0 ps), and the derated spread is 88.1 ps, 11.9 ps under the limit. The worst flat hold at FF is
  +5.8 ps, from ``s_in_data[30]`` into ``u_stream_in.data_q[30]``.

The lead corrects the estimate by what the routed tile measured and is no deliberate skew. The record of both
runs is ``runs/1ghz-top-route-1.rst``.

We judge the 100 ps target on the spread of the mid arrivals, the point halfway between a register's early
and late arrival, and the spread from the earliest early to the latest late arrival is held to it as well.
The 5% derate is a margin that every setup and hold check already applies to both clock paths, and the
derated spread counts it again on the trunk and H-tree that all registers share. Flat timing prints both and
fails on either above 100 ps (the derated spread since commit eb24547, whose checks the clone of signoff-3
ran again and passed).

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - connection
   * - cluster
     - M1 and M2 rails, M5 straps (0.12 um every 5.4 um), M6 straps (0.288 um every 5.4 um) to the edge
     - M6 straps are the block's supply pins; the SRAMs' M4 bars join the M5 straps
   * - top
     - the cluster's rails and straps for the top's own cells, M7 straps (0.544 um every 5.4 um), M8 and M9
       straps (1.6 um every 10.8 um)
     - M7 drops onto the clusters' M6 pins; V6 cuts at 0.078 um and V8 cuts at 0.114 um pitch keep the
       deck's spacing; every M9 strap is a supply pin over its whole length (26 VDD and 27 VSS straps)

Static IR drop is shared out as 1.0% inside the cluster and 2.0% in the top. The flow gives M8 and M9 the
extraction rules' resistance (8.4 and 8.9 mohm a square), which the platform leaves out, and the place stage
reports the static drop at 0.63 V with default activity. The cluster is fed over its M6 pins, the top from
16 um bumps every 50 um on M9. The SoC drops its bump vias onto the M9 straps, so the tile's supply pins are
the M9 straps over their whole length (``flow/jinghu_dsp/supply_pins.tcl``, run after the grid). The grid
leaves out a strap that would not fit the outline, so the pattern of 1.6 um straps every 10.8 um ends with an
unpaired VSS strap at the east and north edges (x = 285.08 to 286.68 um on M9, y = 187.88 to 189.48 um on M8),
and no strap crosses an edge. In the corridor the grid has
no M5 or M6 straps and the rows no rails.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - power (mW)
     - worst drop on VDD
     - run
   * - cluster
     - as above
     - 9.4
     - 0.37%
     - cluster-place-2
   * - top
     - M7 every 10.8 um, M8 and M9 every 21.6 um
     - 22.3
     - 2.30%
     - top-place-4
   * - top
     - M7 every 5.4 um, M8 and M9 every 10.8 um
     - 22.6
     - 1.27%
     - top-place-5
   * - top, routed, with the clusters
     - the same, read by the sign-off from the bumps
     - 77.8
     - 1.47%
     - top-route-3
   * - top, routed, with the clusters, in the 54% floorplan
     - the same, read by the sign-off from the bumps
     - 78.0
     - 1.32%
     - signoff-2
   * - top, routed, with the clusters, in the floorplan of release 1.1
     - the same, read by the sign-off from the bumps
     - 78.0
     - 1.50% (1.43% on VDD at ``u_bank7``, 1.50% on VSS at ``u_bank4``)
     - signoff-3
   * - top, routed, with the clusters and the spares of release 1.2, ECO'd
     - the same, read by the sign-off from the bumps
     - 78.0
     - 1.51% (1.48% on VDD at ``u_bank7``, 1.51% on VSS at ``u_bank4``)
     - signoff-4

The worst drop at placement was in the station column beside the channel, where the crossbar is densest.
That figure leaves out the clusters' own current, since their timing model carries no power. The sign-off
counts each cluster with the power of its own run, and reads 1.47% on the routed top when the supply enters
at the bumps. Fed only from the ends of the M9 straps at the north and south edges, which is what it
assumes without sources, it read 2.45% at the instruction memory.

Scan
----

The flow swaps every plain flop (DFFHQN) for the scan flop of the same drive (SDFH) after the floorplan. Both
keep the inverted state on QN, so the functional path is unchanged and every scan stage inverts. The
synchronizers (every ``sync_2ff``) and the two flops that hold a synchronized reset for one more edge
(``rst_hold_q``, ``reg_rst_hold_q``) are left out of the chains, and none of them has an asynchronous clear.

After a first placement the chains are stitched by location. The core-clock flops are cut into equal bands
across the die, and each chain runs north through one half of its band and back south through the other, so
that it starts and ends near the scan pins. The cluster has four chains. The top has eight, and each runs
through its share of the top's flops and then two chains of one cluster. The register port's flops form one run
in the middle of a chain, behind a lockup latch (DLLx1) at each change of clock, so no chain starts or ends on
them. ``scan_en`` is buffered as a tree by the placement repair. The cluster's route stage repairs that tree
again with the enable free (``repair_enable_tree``, ``flow/route.tcl``), after hold repair, because the route
stage's repair holds ``scan_en`` at 0 and the timer then gives the tree no slew. Without it the row product's
cluster of release 1.7 kept register-file scan enables over the slew limit (``runs/rtl-layout-1.rst``).

Spares
------

From release 1.2 both levels hold spare groups for metal-only ECOs (:doc:`eco`). A group is 15 fixed RVT
cells in one run of row, 6.80 um long, with every input on the group's two ties. The cluster has 15 groups
on a 17.3 x 17.7 um grid east of its SRAM column and hold room, and the top 36 on a 30 um grid over the west
column, the spine and the east strip above the corridor. At the top the groups take the free rows between
the unit regions, and the channels between the cluster rows have none.

The groups are placed before the first placement, so the placer works around them. They take 27.5 um2 of the
cluster's core (0.46%) and 66.1 um2 of the top's rows, 1.57% and 1.56% of the levels' routed cells (runs
base-2 and base-3). With them the cluster grew by one step of its track grid, to 69.552 um, to stay inside the
54% window of the floorplan check (see *Size*).

.. image:: ../runs/jinghu_dsp_spares.png
   :width: 100%

Flow and checks
---------------

The layout stages are make targets (``flow/layout.mk``), one script a stage, each saving a database and a
DEF under ``build/<level>/layout``. A stage runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``floorplan-<level>``
     - outline, macros, keep-outs, pins, taps and the scan flop swap (``flow/floorplan.tcl``)
   * - ``pdn-<level>``
     - power grid and its connectivity (``flow/pdn.tcl``)
   * - ``place-<level>``
     - spare groups, first placement, scan chains, timing-driven placement, repair, reports, static drop, the hand-off
       checks and a global route for congestion (``flow/place.tcl``)
   * - ``views-dsp_cluster``
     - the cluster's abstract and its SS, FF and TT timing models, one session a corner
   * - ``check-floorplan-<level>``
     - holds the placed DEF and the flow's settings to the targets below (``scripts/check_floorplan.tcl``)
   * - ``check-spares-<level>``
     - holds the spare groups of the placed DEF to 1% to 2% of the cells, fixed, tied and complete, and gives
       their pitch and reach (``scripts/check_spares.tcl``)
   * - ``handoff``
     - the hand-off set of each level in ``build/handoff/<level>``, with the tile's abstract and models at
       SS, TT and FF (``flow/tile_views.tcl``), the stand-alone SDCs, the checks below and a manifest
   * - ``check-handoff``
     - reads each level's abstract with the technology LEF, and its models in a wrapper, where a path into
       the first register and one out of the clock are found at each corner (``scripts/check_handoff.tcl``)
   * - ``check-handoff-sdc``
     - times each routed level with the source and the written SDC of every mode and corner, which must
       agree to the ps (``scripts/check_handoff_sdc.tcl``)
   * - ``check-handoff-bad``, ``check-handoff-sdc-bad``
     - the two hand-off checks on broken views and on an SDC without clock uncertainty
   * - ``check-abutment``, ``check-abutment-bad``
     - routes and times two tiles from the hand-off set at zero gap, and fails a register pin moved behind the
       neighbour's strip (``scripts/check_abutment.tcl``, ``scripts/check_abutment_timing.tcl``)

The place stage stops on a constraint that matches nothing, an unconstrained endpoint, a macro that is not
fixed, lies outside the die or off the manufacturing grid or overlaps another, and a supply pin or grid that
is not connected. The floorplan check holds the cluster to 54% utilization, every macro to its master and
orientation, every port to its edge and on a track of its layer, the routing to M6 (cluster) or M7 (top),
the channels to 12 um, the chains to their count, with every scan flop on a chain and enabled from
``scan_en``, and the top's corridor to its place and layers (see *Corridor*).

Both are seen to fail on bad inputs kept in ``tests/cases``: ``make check-floorplan-bad`` runs the floorplan
check on a hand-made cluster with a pin off its tracks, ``make check-corridor-bad`` on settings with a corridor
that is too wide, too low and open on M5, and ``make check-place-bad`` runs the place stage on constraints with an
unmatched name and open endpoints, and its checks on a cluster with overlapping SRAMs and an open supply pin.
Each target passes only if every expected finding is reported.

Hand-off
~~~~~~~~

``make handoff`` takes the routed layouts from ``HANDOFF_BACKEND_<level>``, the cluster's views from
``HANDOFF_VIEWS`` and the flat timing logs from ``HANDOFF_FLAT_TIMING``, which default to the build folders, and
needs the run of each layout, for example ``HANDOFF_RUN_jinghu_dsp=top-route-5``. It takes a flat timing log
only if it passed and the sha256 of each netlist and SPEF that it read, which it prints before reading them,
matches the file in the set, so ``make check-flat-timing`` comes first. Each tile model is written in a
session of its own, which links the cluster's model of the same corner and fails on any other. The manifest lists every file with its sha256, run and commit, and names the
files of the repository whose content in the layout's stage stamps differs from that commit.

The read-back fails when a file cannot be read, when a model's pins differ from the abstract's signal pins,
when a path is not found, and when clock to output does not shorten from SS to TT to FF, which would show a
model that holds another corner's delays. ``make check-handoff-bad`` breaks a copy of the set with
``tests/cases/handoff_bad/break_views.sh``, cutting the cluster's SS model in half, taking a pin out of its
abstract and putting the top's FF model in place of TT, and passes only if the read-back reports exactly those
faults.

The tile's abstract is written from its shapes grown by one spacing, and ``flow/tile_views.tcl`` then closes M1
to M7 over the whole outline but for the corridor on M3 to M6, because the SoC must not route between the
tile's wires. M8 keeps the straps' own shapes and M9 has the straps as supply pins, so the bands between the
straps stay open. Written from the shapes alone, the abstract left gaps between the tile's wires in its east
strip, and the router of a row reached a register pin moved behind the neighbour's strip through them.

``make check-abutment`` (``scripts/check_abutment.tcl``, ``scripts/check_abutment_timing.tcl``) places two
tiles from the hand-off set side by side at zero gap, with a south margin of 4.032 um for the SoC's wires. The
router of the row routes the east tile's 85 register-port nets from ports on the row's south boundary inside
the west tile's corridor, and its ``clk`` and ``rst_n`` from ports below their pins, on M2 to M7, and the
check fails on any violation that the detailed route or its DRC check leaves, the seam included, and on any
net without a wire. The 34 stream nets join the west tile's ``s_out`` pins to the east tile's ``s_in`` pins at
the seam. The hop is then timed on the row's extracted wires with each tile's model, setup at SS and hold at
FF in a session each, with both clock pins driven from one row clock. ``make check-abutment-bad`` moves
``reg_addr[5]`` up the west edge to y = 60 um, behind the neighbour's closed strip, and passes only if the
router fails on that net alone. Since the router's DRC check sees only the two abstracts at the seam, the
seam check (``scripts/check_seam.tcl``) reads the routed tile's own shapes and holds each, on M1 to M9, at
least half its layer's spacing from the west and east edges, but for the edge pins with the wires that join
them and the supply straps, each of which must meet a strap of the same net at the same height on the other
edge. ``make check-seam-bad`` shows it failing on a hand-made layout. ``make handoff`` runs all three.

On the ECO'd layouts of release 1.2 (handoff-3, from the cluster of run base-2 and the top of run eco-1)
every check passed:

.. list-table::
   :header-rows: 1

   * - level
     - abstract
     - path into the first register, setup at SS, TT, FF (ps)
     - clock to output at SS, TT, FF (ps)
   * - ``dsp_cluster``
     - 69.552 x 90.720 um, 343 signal and 2 supply pins, obstructions on 12 layers
     - ``link_in[0]``, 34.5, 5.3, -5.4
     - ``link_out[0]``, 252.3, 186.3, 150.3
   * - ``jinghu_dsp``
     - 288.360 x 192.240 um, 172 signal and 2 supply pins, 17,192 obstructions on 15 layers
     - ``s_in_data[0]``, -106.9, -113.3, -113.1
     - ``s_out_data[0]``, 525.1, 390.1, 317.3

A model's setup at a pin counts from the clock at the block's pin, so the top's tree makes it negative. When
the tile's models were written, the router warned that a model leaves out exceptions given with ``-to``. In the
top's files those are the crossings between ``clk`` and ``reg_clk``, which run between registers inside the tile
and have no arc in the model.

Column derivative
-----------------

Release 1.4 lays the frozen RTL, without the clip flag, out at 900 MHz for tiles stacked north to south: the
sample input on the north edge, the sample output on the south edge, and the register port, clock, reset and
scan on the west edge, which faces the SoC. ``make VARIANT=col`` builds it into ``build/col``. Its settings are
``flow/dsp_cluster/col.tcl`` and ``flow/jinghu_dsp/col.tcl``, read after the level's own. The tile's floorplan,
unit regions and clock tree are the row tile's scripts (``flow/jinghu_dsp/floorplan.tcl``, ``regions.tcl``,
``cts.tcl``), driven by the derivative's settings (bank rows, unit regions and the edges whose ports count for
them, the clock trunk, the hub's height, the branches' offset); its pin plan and a script of extra taps are its
own, in ``flow/jinghu_dsp/col/``, and stand in for or add to the level's. The design review's rows C1 to C5
(:doc:`design_review`) apply to it. Everything the derivative does not name here is as in the row product
above.

The figures come from the records ``runs/col-cluster-route-1.rst`` (the cluster's three layouts,
col-cluster-route-1 to -3), ``runs/col-top-route-1.rst`` (the tile's four, col-top-route-1 to -4),
``runs/col-signoff-1.rst`` (sign-offs col-signoff-1 to -3) and ``runs/col-handoff-1.rst``, and each names its
run. The layouts signed off in col-signoff-3 and handed off in col-handoff-1 were those of col-cluster-route-3
and col-top-route-4.

.. image:: ../runs/jinghu_dsp-col_route.png
   :width: 60%

Cluster
~~~~~~~

The column tile stands two cluster rows and the channel in its height, so the cluster is laid out again in an
outline of its own. Its size comes from the routed content of the row product's cluster at the floorplan
check's 54%, not from a guess (design review C2):

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - cells, taps, spares and macros inside the core of the routed row cluster
     - 3,231 um2
     - run base-2, floorplan check (54.14% of 5,968.2 um2)
   * - core at 54%
     - 5,983 um2
     - area over 0.54
   * - die height, a whole multiple of 2.16 um (row pairs and M4 pitches)
     - 118.800 um
     - 55 x 2.16 um, 440 rows, 2,475 M4 pitches
   * - core height with two margins of 1.08 um
     - 116.64 um
     -
   * - core width
     - 51.30 um
     - core area over core height
   * - die width with two margins, rounded up to the 0.432 um track grid
     - 53.568 um
     - 124 steps of 0.432 um
   * - die
     - 53.568 x 118.800 um, 6,363.9 um2
     - 36.1 um2 under the goal of at most 6,400 um2
   * - the same content over the new core of 5,996.2 um2
     - 53.9%
     - before layout

The routed column cluster measures 53.78% of its core of 5,996.2 um2, inside the floorplan check's window of
53.5% to 54.5% (run col-cluster-route-3, the third layout of ``runs/col-cluster-route-1.rst``), and the
sign-off reads its die at 6,363.9 um2 against the goal of at most 6,400 um2 (col-signoff-3). It has 14,153
cells after routing, 2.8% of them SLVT, setup +35.0 ps at SS from ``link_in[32]`` into ``link_q[26]`` and hold
+9.6 ps at FF from ``cfg_addr[5]`` into ``u_cfg.addr_q[5]`` (col-signoff-3).

The macros, keep-outs, pins and hold room are the row cluster's, read from the outline: both SRAMs
(``u_hist`` over ``u_coef``) mirrored against the west edge with their pin edges facing the datapath, every
signal pin on the east (spine) edge in the order of the row cluster's *Pins* with the clock pin at
mid-height, and the scan pins on M5 at the middle of the south edge, which faces the channel in every place of
the column tile. The floorplan check holds the column cluster to the row cluster's targets.

* Spares: sixteen groups east of the SRAM column and its hold room, two across and eight up on a pitch of
  18.2 x 14.6 um, 1.83% of the placed cells (col-cluster-route-2 and -3). A group is 6.8 um long and ends at
  its grid point, so half a step across must hold it: the first layout's fifteen groups three across put 13
  cells of five groups up to 0.72 um west of the spare area's edge at x = 16.0 um, and the spare check failed
  (col-cluster-route-1).
* The scan enable's tree (*Scan*): in the cluster's second layout an inverter that repair had put into the
  tree drove 34 scan enables, 37 pins over the slew limit, the worst at 0.3392 ns against 0.32 ns, and the
  sign-off's electrical check failed (col-signoff-2). With the route stage's repair of the tree, the third
  layout's repair found that one violation and added 2 buffers (col-cluster-route-3). The tile leaves that
  repair off: there it rebuffered 301 nets and the global route missed setup by 60.3 ps (col-top-route-3),
  and the tile's enable tree meets the slew limits without it.

.. image:: ../runs/dsp_cluster-col_route.png
   :width: 40%

Tile outline
~~~~~~~~~~~~

The tile is 190.08 x 285.12 um (54,195.6 um2), exactly 1:1.5, 3,520 sites across and 1,056 rows up. The row
tile turned upright would be 288.36 um tall, 6,007.5 pitches of M4, so in a column every second tile's west
pins would stand half a pitch off the SoC's M4 tracks, the fault that P9 found on M5 along the row tile's south
edge (design review C1). The height is therefore a whole multiple of 2.16 um, the least length that is a whole
number of row pairs (0.54 um) and of M4 pitches (0.048 um): 285.12 um is 132 of them, 5,940 M4 pitches and
also 4,455 M6 pitches. The width is then a whole number of sites at 1:1.5 within one site, and 190.08 um is
exact. The M4 grid runs on unbroken through a column, and the tiles of a column share their x, so the stream
pins on M5 meet their neighbour's tracks too.

.. list-table::
   :header-rows: 1

   * - across (west to east)
     - um
   * - west column
     - 6.480
   * - cluster
     - 53.568
   * - spine, x 60.048 to 136.296
     - 76.248
   * - cluster
     - 53.568
   * - margin at the east edge
     - 0.216
   * - width
     - 190.080

.. list-table::
   :header-rows: 1

   * - up (south to north)
     - um
   * - south strip (output FIFO)
     - 18.360
   * - south cluster row
     - 118.800
   * - channel
     - 10.824
   * - north cluster row
     - 118.800
   * - north strip (input FIFO)
     - 18.336
   * - height
     - 285.120

The west column holds only what the west pins need, the register port and the two reset synchronizers, and
carries the clock trunk. It shrinks from the row tile's 12.96 um to 6.48 um (15 steps of 0.432 um) (C2),
since the input FIFO moves to the north strip beside the sample input and the output FIFO to the south strip
beside the sample output. There is no east strip and no corridor: the SoC reaches every tile's register port
from beside the column. The clusters stand unmirrored on the 0.048 um grid and mirrored 0.024 um off it, as in
the row tile (the south row starts at 18.360 um and the east column at 136.296 um, which is also a whole
number of sites), so that every cluster pin lands on a top routing track.

Macros and channels
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_cluster1``
     - north-west, from (6.480, 147.984) um
     - R0
   * - ``u_cluster2``
     - north-east, from (136.296, 147.984) um
     - MY
   * - ``u_cluster0``
     - south-west, from (6.480, 18.360) um
     - MX
   * - ``u_cluster3``
     - south-east, from (136.296, 18.360) um
     - R180
   * - ``u_bank0`` to ``u_bank3``
     - west bank column, x = 64.048 um, 4 um from the clusters, north to south from y = 194.016, 147.984,
       95.136 and 49.104 um
     - MY
   * - ``u_bank4`` to ``u_bank7``
     - east bank column, x = 123.936 um, 4 um from the clusters, at the same heights
     - R0
   * - ``u_imem``
     - station column, north half, upright, from (91.962, 147.984) um, its footprint centred on the spine
     - R0

As in the row tile, every cluster's spine edge faces the spine, every link corner meets at the spine centre
(98.172, 142.572 um), every bank's pin edge faces the station column, and the 4 um gap between a bank column
and its clusters is where the top's wires drop to the cluster pins.

* **Bank columns and the passage** (design review C3). Each column stacks four upright banks of 42 um. A plain
  stack of four at the halos' spacing would close the passage where the channel meets the spine, since the
  banks block M1 to M4. The second and third bank of each column therefore stand apart by 10.848 um
  (y = 137.136 to 147.984 um), level with the channel (137.160 to 147.984 um) and as tall, and the other
  gaps are 4.032 um.
* **Instruction memory.** Upright in the station column's north half, level with the north clusters, beside
  the decompressor that it feeds every cycle. Its pins face west, and its read data, at the south end of its
  pin edge, face the clock hub and the channel. Its footprint (16.72 um of macro, 2.0 um of halo on each side,
  and the 0.3 um gap and 4.0 um hold strip in front of its pins) is centred on the spine, so the lanes beside
  it, between its halo or hold strip and the banks' hold strips, are about 6.95 um each.
* **Plain channels.** The two channels between the north and south clusters, x = 6.480 to 60.048 um and
  136.296 to 189.864 um, carry wires only. Their rows are cut at the channel edges and every cut row ends in
  an end cap, as in the row tile. Both channels are 10.824 um, under the limit of 12 um (floorplan check of
  the final tile in the own checks of col-signoff-3).
* **Hold strips.** A strip of 4 um at 40% density stands in front of each SRAM's pin edge, 0.3 um past its
  halo, as in the row tile.
* **Taps between the hold strips** (``flow/jinghu_dsp/col/taps.tcl``). In the station column's north half the
  hold strip in front of the west banks' pins (x = 74.708 to 78.708 um) and that in front of the instruction
  memory's pins (85.662 to 89.662 um) face each other across 6.95 um of row. The strips are partial blockages
  that the filler leaves empty, so the pieces of row between them held n-wells that reached neither end cap,
  and the tap pattern, a tap every 25 um, put no tap into so short a piece: the first routed tile
  (col-top-route-1) failed the sign-off's LVS on 149 n-wells without a tap, all at x = 82.188 um between
  y = 148 and 232 um (col-signoff-1). After the tap pattern the script puts a tap at the west end of every
  piece of row that no macro, halo or placement blockage covers, unless the piece holds one already: 458 taps
  in the second layout (col-top-route-2).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from the south or the west
     - centres (um)
     - pitch (um)
     - layer
   * - west, at the south-west corner
     - ``clk``, ``rst_n``
     - y 1.980, 2.316
     - 0.336
     - M4
   * - west, at the south strip's west end
     - ``scan_in[0]``, ``scan_in[1]``
     - y 8.028, 8.268
     - 0.240
     - M4
   * - west, at the channel's west mouth
     - ``scan_en``, ``scan_in[2]`` to ``[5]``, ``scan_out[0]`` to ``[7]``
     - y 132.012 to 134.892
     - 0.240
     - M4
   * - west, at the channel's west mouth, above the scan pins
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to
       ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - y 136.044 to 148.140
     - 0.144
     - M4
   * - west, at the north strip's west end
     - ``scan_in[6]``, ``scan_in[7]``
     - y 276.012, 276.252
     - 0.240
     - M4
   * - north, over the spine centre
     - ``s_in_valid``, ``s_in_ready``, ``s_in_data[0]`` to ``[31]``
     - x 95.724 to 100.476
     - 0.144
     - M5
   * - south, at the same x
     - ``s_out_valid``, ``s_out_ready``, ``s_out_data[0]`` to ``[31]``
     - x 95.724 to 100.476
     - 0.144
     - M5
   * - over the whole die
     - ``VDD``, ``VSS``, every M9 strap over its whole height (17 VDD, 18 VSS)
     - x 8.28 + 10.8\ *k* (VDD), 5.08 + 10.8\ *k* (VSS)
     - 10.8 for each net
     - M9

The positions are the pin centres in the routed tile's DEF (col-top-route-4). Every signal pin stands on a
track of its layer: the M4 pins at y = 0.012 + 0.048\ *k* um, the M5 pins at x = 0.012 + 0.048\ *k* um, every
third track for the buses and every fifth for the scan pins.

Every west pin is on M4, whose pitch divides the tile's height, so the pins stay on the SoC's tracks in every
tile of a column. The SoC's clock spine runs down the west side of the column, so ``clk`` and ``rst_n`` enter at
the south-west corner of the west edge. The register port stands at the channel's west mouth, through which it
reaches the spine. Each ``s_out`` pin stands at the x and on the layer of the ``s_in`` pin of the same name, so a
tile's output meets its south neighbour's input pin for pin.

The floorplan check holds the tile to these edges and layers, every pin on a track, each ``s_out`` pin to its
``s_in`` pin, ``clk`` and ``rst_n`` to the south-west corner, no corridor in the settings or the layout, and the
height to a whole number of M4 pitches; ``make check-floorplan-col-bad`` shows it failing on a tile
288.360 um tall with ``s_out_data[1]`` one track off ``s_in_data[1]``. On the final tile of col-top-route-4,
in the own checks of col-signoff-3, it passes: 5,940 M4 pitches, 34 ``s_out`` pins at the x and on the layer
of their ``s_in`` pins, no corridor, both channels 10.824 um.

Scan
~~~~

The top has eight chains, as in the row tile, but the chains are cut into bands from south to north
(``scan_band_axis y`` in ``flow/jinghu_dsp/col.tcl``, read by ``flow/scan_stitch.tcl``): each chain runs east
through the south half of its band and back west through the north half, in upright stripes, so that it
starts and ends near the west edge. After its share of the top's flops each chain runs through two chains of
one cluster, whose scan pins face the channel: chains 0 and 1 through ``u_cluster0``, 2 and 3 through
``u_cluster3``, 4 and 5 through ``u_cluster2``, and 6 and 7 through ``u_cluster1``. The row product's chains are
cut across the die as before.

The scan pins stand where the chains begin and end (design review C4): ``scan_in[1:0]`` at the south strip's
west end, where the two southern bands start, ``scan_in[7:6]`` at the north strip's, where the two northern
bands start, and ``scan_in[5:2]``, ``scan_en`` and every ``scan_out`` at the channel's west mouth, through which
the middle bands are reached and where every chain comes back from its cluster. The row tile once set scan pins
far from their chains' flops, and a wire round the south-west cluster through the channel missed setup in the
functional mode by 285 ps (run top-route-3). The register port's 167 flops form one run inside chain 3, behind
a lockup latch at each change of clock (col-top-route-1).

On the routed tile (col-top-route-4) the scan inputs have +302.4 ps of setup at SS and +15.9 ps of hold at FF
against their budget in the functional mode, and the scan outputs +107.3 ps and +74.4 ps (port slacks of the
tile's own ports in the own checks of col-signoff-3). Flat timing of the tile with the cluster in its four
places meets setup at SS by +48.1 ps in the functional mode and +195.4 ps in shift, and hold at FF by
+10.7 ps in both (col-signoff-3). The scan shift check runs all eight chains of the final netlist, 2,684
edges (col-signoff-3).

Clock
~~~~~

``flow/jinghu_dsp/cts.tcl``, with the trunk of ``flow/jinghu_dsp/col.tcl``, carries the core clock on hand-placed SLVT buffers (``BUFx16f_ASAP7_75t_SL``)
about 50 um apart: from the pin at the south-west corner of the west edge north up the west column,
through buffers at y = 2, 50 and 100 um, to the channel (y = 142.572 um), east along the channel to the hub at
the spine centre (98.172, 142.572 um), then west and east to a branch buffer 18.4 um from the centre line on
each side, and from each north and south to a leaf buffer at the height of the cluster clock pins, which drives
its pin over the bank on M5 and above. The channel has no rows, so the buffer that carries the trunk along it
stands in the passage between the west bank stacks (x = 68.368 um), 65 um from the last one in the west column.
The cluster clock pins stand on the clusters' spine edges at x = 60.048 and 136.296 um and y = 77.772 and
207.372 um, 64.8 um south and north of the hub (col-top-route-4), and every one sees the same buffers and the
same wire lengths from the hub. The instruction memory
stands on the spine's centre line north of the hub, where no buffer can stand, so the tree turns there as in
the row tile.

The top's own registers, clock gates and latches hang on a tap at the hub, from which the builder grows their
tree, balanced to the cluster pin delay plus the cluster's own insertion from its slow model. ``reg_clk`` has a
tree of its own in the west column. The column holds no core register but the reset synchronizers, so it has
no tap of its own, unlike the row tile's 1.0 GHz grade. The hand-placed buffers and the nets between them are
kept from repair.

The tree stage balanced the top's registers to 358.7 ps against the clusters' 362.5 ps by its own estimate
(col-top-route-4). Flat timing of the routed tile at SS gives these mean arrivals, read in a copy of the flat
timing check's session that prints each group's mean, run outside the repository (``runs/col-top-route-1.rst``):

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - mean (ps)
     - min (ps)
     - max (ps)
   * - top
     - 4,919
     - 324.0
     - 316.9
     - 336.0
   * - ``u_cluster0``
     - 3,598
     - 323.0
     - 311.5
     - 334.9
   * - ``u_cluster1``
     - 3,598
     - 325.6
     - 314.1
     - 337.6
   * - ``u_cluster2``
     - 3,598
     - 323.9
     - 312.4
     - 335.8
   * - ``u_cluster3``
     - 3,598
     - 321.8
     - 310.3
     - 333.7

The top's registers come 0.4 ps after the clusters' mean of 323.6 ps. The estimate reads the top's tree 34.7 ps
and the clusters' 38.9 ps slower than the routed tile, and so misreads the difference between them by 4.2 ps;
the tile has one tap for its own registers and sets no lead.

.. list-table::
   :header-rows: 1

   * - figure
     - column derivative, SS
     - column derivative, FF
     - row product, SS (handoff-3)
   * - latest clock insertion from the corner pin (limit 595 ps)
     - 365.0 ps
     - 247.5 ps
     - 378.4 ps
   * - skew of the mid arrivals over every sink of both levels (limit 100 ps)
     - 27.3 ps
     - not recorded
     - 39.1 ps
   * - spread from the earliest early to the latest late arrival, 5% derate (limit 100 ps)
     - 80.0 ps
     - 53.5 ps
     - 90.7 ps

The derivative's figures are the flat timing of the final layouts in the own checks of col-signoff-3, whose
logs the hand-off set of col-handoff-1 carries.

Unit regions
~~~~~~~~~~~~

Each top unit is held to the part of the die where its data flow wants it (``flow/jinghu_dsp/regions.tcl`` with the regions of ``flow/jinghu_dsp/col.tcl``),
so that only the planned buses cross the west channel: the register crossing's held fields and read data.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - units
   * - west column
     - x 1.08 to 6.48, the whole height inside the margins
     - ``u_reg_port`` and the two reset synchronizers
   * - spine
     - x 60.048 to 136.296, y 18.36 to 266.784
     - ``u_decompressor``, ``u_sequencer``, ``u_core_regs``, ``u_reg_bridge``, ``u_imem_gate``, ``u_shm``,
       ``u_cfg_router``, the bank clock gates
   * - south strip
     - x 6.48 to 189.00, y 1.08 to 18.36
     - ``u_stream_out``
   * - north strip
     - x 6.48 to 189.00, y 266.784 to 284.04
     - ``u_stream_in``

Registers join a region by their unit's name and logic cells by their cone, as in the row tile. Each region
covers bands of four rows and leaves every fifth row free for the buffers of ports, the clock tree and repair.
It leaves out the west channel's two mouths (the east half of the west column from 6 um below the channel to
6 um above it, and the spine's first 18 um from 4 um below to 4 um above) and a 12 um square at the clock hub,
where the trunk's buffers stand. The first placement put 436 cells in the west column's region, 17,430 in the
spine's, 639 in the south strip's and 611 in the north strip's (col-top-route-1).

Spares
~~~~~~

The tile's groups stand on a 30 um grid over the west column, the spine and both strips, and the channels are
left to their wires. The final tile holds 29 groups, 1.38% of its placed cells, and the cluster 16, 1.83%
(spare checks in col-signoff-3); the cluster's are described with its outline. The spare check reads the variant's
areas and pitch after the level's settings.

.. image:: ../runs/jinghu_dsp-col_spares.png
   :width: 60%

Channel traffic
~~~~~~~~~~~~~~~

``scripts/channel_traffic.tcl`` takes the channels from the variant's settings and stops on a database whose
die is not the settings' tile, which it would otherwise measure at the other variant's channels. It counts
the nets and edges as for the row tile (*Channel traffic* under *Top*). On the global-route guides of the
derivative's final tile (col-top-route-4, ``runs/col-top-route-1.rst``), beside the row product of release 1.2
(base-4):

.. list-table::
   :header-rows: 1

   * - channel
     - nets crossing, column / row
     - worst edge at the west mouth, column / row
     - worst edge at the east mouth, column / row
   * - west
     - 114 / 146
     - 12 of 28, 42.9% / 10 of 22, 45.5%
     - 4 of 8, 50.0% / 5 of 8, 62.5%
   * - east
     - 10 / 69
     - 5 of 8, 62.5% / 5 of 8, 62.5%
     - 0 of 10, 0.0% / 11 of 28, 39.3%

The west channel's east mouth is the passage between the second and third west banks (design review C3), and
its worst edge uses half of its capacity. The first two layouts had the same nets crossing, and in the first
the passage's worst edge used 5 of 8 (col-top-route-1 and -2). The sample streams no longer cross a channel:
the input FIFO's output runs south from the north strip and the output FIFO's input north from the south
strip, both inside the spine. The route stage's global route left no gcell edge over its adjusted capacity,
and the detailed route ended with 0 violations (col-top-route-4).

The seam and abutment checks of two derivative tiles stacked north to south, and what chip integration sees of
the derivative, are in *Column derivative* of :doc:`integration`.

Parity derivative
-----------------

Release 1.6 lays out the parity derivative, ``make VARIANT=par`` into ``build/par``: every data SRAM becomes
the kit's 256x34 macro, which keeps a parity bit for each 16-bit half, and the instruction memory gains a
parity macro, ``u_imem.u_parity`` (``fakeram_512x8``). Its settings are ``flow/dsp_cluster/par.tcl`` and
``flow/jinghu_dsp/par.tcl``, read after the level's own by the row product's scripts. Two settings carry what
the row product lacks: ``east_last_pins`` puts the cluster's ``perr`` after the configuration port, and
``station_macros`` places the parity macro in the station column, adds it to the power grid's SRAMs and the
hold strips, and gives its clock net a tree of its own. Everything not named here is as in the row product. The
records are ``runs/par-cluster-route-1.rst``, ``runs/par-top-route-1.rst`` and ``runs/par-top-route-2.rst``;
the layouts of release 1.6 were those of par-cluster-route-1 (settings of commit 4fd4ea8) and par-top-route-2
(commit 5356786, rebuilt byte for byte at 90f3faf). The sign-off of the derivative is not recorded here.

.. image:: ../runs/jinghu_dsp-par_route.png
   :width: 100%

Cluster outline
~~~~~~~~~~~~~~~

The height stays 90.72 um, as the spine's bank halves ask. The width comes from the netlist with the parity
checks, grown by what the row cluster grew from synthesis to routing, at the floorplan check's 54%:

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - routed row cluster: cells, taps, spares and macros inside the core
     - 3,231.0 um2
     - run base-2
   * - of which the two 256x32 macros (LEF, 8.36 x 42 um)
     - 702.2 um2
     -
   * - the rest, from 2,019.0 um2 of synthesized cells
     - 2,528.8 um2, 1.2525 times
     - run base-2
   * - the derivative's synthesized cells without macros (12,422 cells)
     - 2,070.8 um2
     - par-synth-1 (``make VARIANT=par synth`` at f70d220)
   * - the same grown 1.2525 times
     - 2,593.7 um2
     -
   * - two 256x34 macros (LEF, 8.93 x 42 um)
     - 750.1 um2
     -
   * - content
     - 3,343.8 um2
     -
   * - core at 54% over the core height of 88.56 um
     - 6,192.2 um2, 69.92 um wide
     -
   * - die with two margins of 1.08 um, rounded up on the 0.432 um grid
     - 72.144 um (167 steps)
     -
   * - die
     - 72.144 x 90.720 um, 6,544.9 um2
     - 105.1 um2 under the goal of at most 6,650 um2
   * - the content over the core of 6,197.8 um2
     - 53.95%
     - before layout
   * - routed cluster
     - 3,356 um2, 54.15%
     - par-cluster-route-1

Before the parity checks were in the RTL, the stub patch's cells with an allowance of 250 cells gave
3,340.0 um2 and the same width. The floorplan check passes the placed cluster at 51.98% of its core
(par-cluster-route-1). The SRAM column (both macros MY against the west edge) and its hold room end 0.57 um
further east, at 16.31 um; the pins are the row cluster's, with the new port ``perr`` (the cluster's
registered parity error) last in the east edge's order, after the configuration port. The fifteen spare
groups stand three across and five up as in the row cluster, from x = 16.6 um.

.. image:: ../runs/dsp_cluster-par_route.png
   :width: 40%

Tile columns
~~~~~~~~~~~~

The tile keeps the row tile's outline, pins and pin order, corridor and M9 straps, so that it abuts as the row
product's tile does. Each cluster is 2.592 um wider, and the spine gives the width up:

.. list-table::
   :header-rows: 1

   * - across (west to east)
     - parity derivative (um)
     - row tile (um)
   * - west column
     - 12.960
     - 12.960
   * - cluster
     - 72.144
     - 69.552
   * - spine
     - 115.992 (x 85.104 to 201.096)
     - 121.176
   * - cluster
     - 72.144
     - 69.552
   * - east strip
     - 15.120
     - 15.120
   * - width
     - 288.360
     - 288.360

The spine's centre stays at x = 143.100 um and the mirrored east clusters stand 0.024 um off the 0.048 um grid
as before. The banks are 0.57 um wider too, so the station column between the banks' pin edges is 6.32 um
narrower than the row tile's (5.184 um of spine and 2 x 0.57 um of bank), and each lane beside the instruction
memory 3.16 um narrower. The sign-off's frozen check holds the tile's pins, their order along each edge and its
die and core to the row product's final DEF, ``build/jinghu_dsp/backend/6_final.def``
(``signoff/jinghu_dsp-par.toml``). The grid writes 26 VDD and 27 VSS M9 straps as supply pins, as in the row
tile (par-top-route-2).

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left (um)
     - orientation
   * - ``u_cluster1``, ``u_cluster0``
     - (12.960, 101.040), (12.960, 0.024)
     - R0, MX
   * - ``u_cluster2``, ``u_cluster3``
     - (201.096, 101.040), (201.096, 0.024)
     - MY, R180
   * - ``u_bank0`` to ``u_bank3``
     - x 89.104, y 149.136, 103.104, 47.136, 1.104
     - MY
   * - ``u_bank4`` to ``u_bank7``
     - x 188.166, the same heights
     - R0
   * - ``u_imem.u_macro``
     - (136.890, 103.104)
     - R0
   * - ``u_imem.u_parity``
     - (143.640, 47.160)
     - MX

Places from the floorplan log of par-top-route-2. The instruction memory keeps the row tile's place in the
station column's north half. Its parity macro stands upright in the south half, its top level with the south
banks' top (y = 89.16 um), mirrored about its horizontal axis so that its pins face west like the instruction
memory's and its read data, at the north end of its pin edge, face the channel and the instruction memory's
read data, where the fetched word is checked.

* **Not beside the instruction memory** (design review M3). In the north half, beside the instruction
  memory, it would leave a lane of about 14 um for some 450 pins.
* **Off the grid by 0.024 um.** The kit's pins stand 0.012 um above the 0.048 um grid, so mirrored they land
  on the M4 tracks only with the bottom edge at 47.160 um; at 47.136 um the router found no access point for
  20 of its 28 pins.
* **Its x.** The macro is 4.18 um wide, and a macro at random can fall between two pairs of the M5 grid's
  straps (0.12 um every 5.4 um). At x = 143.640 um one VDD and one VSS strap (x = 147.12 to 147.43 um) cross
  its M4 supply bars. Its footprint with halo and hold strip spans x = 137.34 to 149.82 um, 0.48 um east of
  the spine centre.

Lanes
~~~~~

The lanes beside the two instruction-memory macros carry the station column's traffic between its west and
east halves. ``make VARIANT=par lane-usage`` and ``make lane-usage`` (``scripts/lane_usage.tcl``) read them from
the top's placed database: the place stage's global route is run again in a session of its own, at 4 threads, and
its congestion report must equal the stage's byte for byte (it does for both: 13 edges over the adjusted capacity
in the derivative, 4 in the row tile). The lanes come from the macros' placed boxes: beside each instruction-memory
macro from the bank column to the macro, as tall as the macro; the passage at the channel between the bank columns'
inner edges, from the south macros' tops to the north macros' bottoms; and, where a half of the column holds no
instruction-memory macro, as in the row tile's south half, that half between the bank columns. Each lane keeps the
gcells (0.57 um) wholly inside it. A cut across the lane at each gcell boundary counts the nets whose guides on the
layer run across it against the tracks that no supply shape, obstruction or macro covers there, less the place
stage's 25% adjustment. The table gives the mean over the cuts, M3 / M4, and in brackets the worst cut, of the
derivative's placement (par-top-route-1, as rebuilt at 90f3faf) and of the row product's placement in
``build/jinghu_dsp/layout``:

.. list-table::
   :header-rows: 1

   * - lane
     - parity derivative, M3 / M4
     - row tile, M3 / M4
     - first reading, derivative / row tile
   * - west of the instruction memory
     - 40.0% / 29.7% (73.9% / 41.7%)
     - 26.8% / 24.3% (62.2% / 32.1%)
     - 66% / 45%, 43% / 34%
   * - east of the instruction memory
     - 27.1% / 21.4% (63.3% / 26.2%)
     - 20.3% / 17.6% (66.5% / 22.6%)
     - 39% / 29%, 27% / 22%
   * - west of the parity macro
     - 37.1% / 27.1% (46.9% / 38.1%)
     - no parity macro: the south half as one lane, 19.6% / 23.9% (39.1% / 30.2%)
     - 62% / 39%, 48% / 42%
   * - east of the parity macro
     - 33.6% / 25.4% (48.0% / 34.6%)
     - (the same south half)
     - 50% / 35%, 48% / 44%
   * - the passage at the channel
     - 44.5% / 60.9% (52.4% / 86.9%)
     - 44.6% / 62.2% (51.5% / 89.9%)
     - 63% / 76%, 67% / 77%

The first reading, made at par-top-route-1 with a script outside the repository (2.16 um windows, tracks less 25%,
mean over the lane), is the one that the comment of ``flow/jinghu_dsp/par.tcl`` holds; that comment is a layout
input and stays as it is. The script reads lower shares, by a fifth to two fifths beside the macros and a fifth to
a third in the passage, and the derivative's lanes stand above the row tile's by less (west of the instruction
memory 1.49 times on M3 against 1.53). The first reading's lane bounds and its count in a window were not kept, so
the difference cannot be laid to one cause; the script's lanes run from macro box to macro box, halos and hold
strips included. The row tile has no lane beside a parity macro, and the script does not read it at the
derivative's places, as the first reading did.

.. list-table::
   :header-rows: 1

   * - global route
     - parity derivative
     - row tile
   * - place stage: tracks over the adjusted capacity
     - 13 on 13 gcell edges, 12 of them at x 136.2 to 137.9 um on the instruction memory's pin edge
       (par-top-route-1 and -2)
     - 4 on 4 (the row product's placement log)
   * - route stage: edges over the adjusted capacity
     - 1 beyond the reserve (par-top-route-1), 0 (par-top-route-2)
     - 0
   * - route stage: tightest area
     - 121% of what detailed routing can fill at (136.8, 118.6) um, the instruction memory's pin edge,
       0.8% of the die above 100% (par-top-route-2)
     - 122% at (136.8, 110.6) um, 0.5% of the die

The west lane is the one that fills: the fetch and hold registers and ``u_core_regs.imem_read_q`` are split
across both sides of the memory, and 41 of the 223 nets crossing its lower half are its read data going east
(read at the layout of par-top-route-1, not kept). Holding those units west would need a change of
``flow/jinghu_dsp/regions.tcl``, not tried. Moving the instruction memory east by 2.592 or 3.24 um put taps
under its hold strip and placement stopped (not recorded as runs).

Clock
~~~~~

The trunk and H-tree are the row tile's (``flow/jinghu_dsp/cts.tcl``); the buffer in the passage between
the west bank stacks keeps its place relative to the spine's west edge (x = 93.424 um), and the branch
buffers stand 0.228 um clear of the banks' hold strips as before, which the wider clusters and banks bring
to 38.538 um from the hub (row tile 41.7 um).

* **Instruction memory's clock.** Its clock gate drives both macros, whose clock pins stand about 140 um
  apart: the data macro's at its north end (y = 186.7 um), the parity macro's at its south end
  (y = 48.8 um). Left as one wire from the gate, as the row tile leaves the gate's single pin, the parity
  macro's pin saw 286.5 ps of slew at SS against the limit of 60 ps, latency 457 ps (par-top-route-1). The
  script now adds the gate's output net to the builder's nets, which gives it a tree of three buffers
  (par-top-route-2): both macros are clocked at 425 to 494 ps at SS, 77 ps after the top registers' mean, and
  the reads out of them keep over 400 ps of setup slack (read at the layout, outside the stage reports; the tree report
  gives 493.8 ps at the parity macro's pin).
* **West tap.** The 1.0 GHz grade's west tap (*West tap of the 1.0 GHz grade*) is taken in from the first
  layout, with its 26 ps lead: the west column's 305 core-clock sinks hang on a tap off the trunk where it
  turns east (par-top-route-2), so that no register of the column is the latest sink, as
  ``u_stream_in.entry_q`` was in the 900 MHz tile.

Flat timing of the routed tile with the cluster in its four places (``make VARIANT=par check-flat-timing`` on
par-cluster-route-1 and par-top-route-2) passes in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - parity derivative
     - row product (signoff-4)
   * - setup at SS, functional mode
     - +42.0 ps
     - +41.3 ps
   * - hold at FF, functional mode
     - +9.5 ps (SS +27.7 ps)
     - +2.3 ps
   * - latest clock insertion from the corner pin (limit 595 ps)
     - 366.5 ps at SS, 249.6 ps at FF
     - 378.4 ps at SS
   * - skew of the mid arrivals (limit 100 ps)
     - 13.3 ps at SS, 18.3 ps at FF
     - 39.1 ps at SS
   * - spread from the earliest early to the latest late arrival, 5% derate (limit 100 ps)
     - 66.4 ps at SS, 50.1 ps at FF
     - 90.7 ps at SS

The latest sink is ``u_cluster1/alu0_q[0]`` at both corners; the worst setup at SS is inside the clusters,
from ``alu_b_sel_e[1]`` into ``alu0_q[16]``.

Spares
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - share of the placed cells
     - run
   * - cluster
     - 15 (three across, five up, 17.3 x 17.7 um)
     - 225
     - 1.65%
     - par-cluster-route-1
   * - tile
     - 36 (the row tile's 30 um grid over the west column, the new spine and the east strip)
     - 540
     - 1.66%
     - par-top-route-2

Both spare checks and both floorplan checks pass on the placed levels (tile 65.44% of its core, channels
10.296 um).

.. image:: ../runs/jinghu_dsp-par_spares.png
   :width: 60%

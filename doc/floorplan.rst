Floorplan
=========

The tile is a 1.5:1 rectangle of 288.36 x 192.24 um (55,434 um2). Four copies of the hardened cluster sit in a
2 x 2 arrangement around a vertical spine and a horizontal channel. The west column holds the instruction
memory and the register port, the spine holds the eight shared banks and the station column between them, and
a strip on the east edge holds the output FIFO. The outline follows from the widths and heights of these
parts, not from total area, and each figure below names the run that gave it (see ``runs/README.rst``).

.. image:: ../runs/jinghu_dsp_place.png
   :width: 100%

Cluster
-------

The cluster is placed as one block four times. In its own (R0) frame the east edge faces the spine, the
south edge faces the channel and the south-east corner is the corner at the die centre.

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

We round the die up to 69.120 um, a multiple of 0.432 um so that the rows and the pin tracks of M4 and M5
fall on the same grid in every orientation. The cluster is 69.120 x 90.720 um (6,270.6 um2, against the goal
of at most 6,400 um2), and the routed cluster measures 54.32% (run signoff-2). The floorplan check holds
the routed cluster to 54% within half a point.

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

The link pins sit at the corner that meets the die centre in every orientation, and the shared-memory ports
follow them, nearest the central station. The clock pin is at the middle of the spine edge, so the four
cluster clock pins stand symmetrically about the die centre.

Datapath
~~~~~~~~

The clock-setting loop (result register, 6:1 mux, 32-bit adder) is left to the timing-driven placer. In run
cluster-place-1 the result registers ``alu0_q`` to ``alu2_q`` lie within a box of 28 x 30 um, and the loop
meets the 1.111 ns clock with 69.6 ps of setup slack at SS.

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - across (west to east)
     - um
   * - west column
     - 34.560
   * - cluster
     - 69.120
   * - spine
     - 97.560
   * - cluster
     - 69.120
   * - east strip
     - 18.000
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
138.24 um of the width, and the rest goes to the spine, the west column and the east strip. These are wider
than the top's own logic needs (1,906 um2 of cells at the first placement), because the banks fix the height
and the ratio fixes the width.

When the cluster narrowed from 72.576 to 69.120 um, the 6.912 um that it freed went to the spine, which grew
from 90.648 to 97.560 um. The bank columns moved outward with the clusters' spine edges, so the station column
between them is 6.9 um wider, and the die centre, the clock hub and the west column stayed where they were.
The spine is where the top routes most densely: the station column, and the two mouths of the west channel,
where every wire between the west column and the spine turns. With the freed width in the west column and the
east strip instead, which kept the spine and the cluster pins in place, global routing left overflow at both
mouths of the channel (run top-route-5, see ``runs/outline-54.rst``).

Mirrored clusters stand 0.024 um off the 0.048 um grid (the south row starts at 0.024 um and the east
column at 201.240 um), so that every cluster pin lands on a top routing track.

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
     - west column, upright, centred on the channel
     - MY

Every cluster's spine edge faces the spine and every link corner meets at the die centre, so each hop of the
link ring crosses either the channel or the spine once. Every bank's pin edge faces the station column. The
4 um gap between a bank column and its clusters is where the top's wires drop from M6 to the cluster pins on
M4, since the banks block M1 to M4.

* SRAM halos and hold-buffer strips are as in the cluster.
* The two channels between the north and south clusters carry wires only. The rows are cut at the channel
  edges and every cut row ends in an end cap, so no stage can place a cell there. A soft blockage was not
  enough, since repair and legalization ignore it. The widest channel is 10.296 um, under the limit of
  12 um.

Unit regions
~~~~~~~~~~~~

Over a cluster the top has only M7, which is vertical, so every net between the west column and the spine
runs through the west channel, and a net from the north end of the west column goes down to the channel and
back up. Each top unit is therefore held to the column where its data flow wants it
(``flow/jinghu_dsp/regions.tcl``), and only the planned buses cross the channel: the 101-bit fetch word,
the register access bus with its read data, and the input FIFO's output.

.. list-table::
   :header-rows: 1

   * - region
     - units
   * - west column
     - ``u_reg_port``, ``u_reg_bridge``, ``u_core_regs``, ``u_sequencer``, ``u_stream_in``,
       ``u_imem_gate`` and the reset synchronizers
   * - spine
     - ``u_decompressor``, ``u_shm``, ``u_cfg_router``, the bank clock gates
   * - east strip
     - ``u_stream_out``

Registers join a region by their unit's name. A logic cell joins it only when every register, macro and
port in its fan-in and fan-out lies in that region, so logic between two units, such as a read mux, stays
free and is placed beside its sources. A region is closed to all other cells, and the buffers of ports, the
clock tree and repair join none. Each region therefore covers bands of four rows and leaves every fifth
row free, and it leaves out the two mouths of the west channel and a 12 um square at the clock hub.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west, at the south-west corner
     - ``clk``, ``rst_n``
     - M4
   * - west, from 20 um
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - M4
   * - west, at the channel
     - ``s_in_valid``, ``s_in_ready``, ``s_in_data``
     - M4
   * - east, at the channel
     - ``s_out_valid``, ``s_out_ready``, ``s_out_data``
     - M4
   * - south, at the middle of the west column
     - ``scan_in[1:0]``
     - M5
   * - south, at the middle
     - ``scan_en``, ``scan_in[7:2]``, ``scan_out[7:0]``
     - M5

The chains take the flops in bands from the west, so the first two start in the west column. Their scan
inputs stand at its south edge, because from the middle of the die the wire would have to go round the
south-west cluster through the channel (285 ps of setup miss in the functional mode, run top-route-3).

Clock
-----

``clk`` enters at the south-west corner. The top trunk runs north up the west column to the channel and east
along the channel to the die centre (152.46, 95.89 um). From there an H-tree reaches the four cluster clock
pins, which stand at (103.68, 146.41), (201.24, 146.41), (103.68, 45.37) and (201.24, 45.37) um, 48.8 um
across and 50.5 um up or down from the centre in every case. Branches to the top's own register groups are
balanced to the cluster pin delay plus the cluster's own insertion. ``reg_clk`` has a small tree of its own
in the west column.

The trunk's buffers stand about 60 um apart. The channel has no rows, so the buffer that carries the trunk
along it stands in the passage between the west bank stacks (112.0, 95.89 um), 84 um from the last one in the
west column. Flat timing of both routed levels (run signoff-2) gives these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latest clock insertion from the corner pin (limit 595 ps)
     - 448.4 ps
     - 287.7 ps
   * - skew of the mid arrivals over every sink of both levels (limit 100 ps)
     - 24.5 ps
     - 16.6 ps
   * - spread from the earliest early to the latest late arrival, 5% derate
     - 89.4 ps
     - 56.1 ps

We judge the 100 ps target on the spread of the mid arrivals, the point halfway between a register's early
and late arrival. The 5% derate is a margin that every setup and hold check already applies to both clock
paths, and the derated spread counts it again on the trunk and H-tree that all registers share, about 400 ps
of the insertion, where no pair of registers sees a difference. A timer's skew report with derates and
without common-path credit shows the derated spread, so it is printed beside the target. No check holds it to
a limit, and in run signoff-2 it reads 89.4 ps at SS, below 100 ps as well.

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
       deck's spacing

Static IR drop is shared out as 1.0% inside the cluster and 2.0% in the top. The flow gives M8 and M9 the
extraction rules' resistance (8.4 and 8.9 mohm a square), which the platform leaves out, and the place stage
reports the static drop at 0.63 V with default activity. The cluster is fed over its M6 pins, the top from
16 um bumps every 50 um on M9.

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

The worst drop at placement was in the station column beside the channel, where the crossbar is densest.
That figure leaves out the clusters' own current, since their timing model carries no power. The sign-off
counts each cluster with the power of its own run, and reads 1.47% on the routed top when the supply enters
at the bumps. Fed only from the ends of the M9 straps at the north and south edges, which is what it
assumes without sources, it read 2.45% at the instruction memory.

Scan
----

The flow swaps every plain flop (DFFHQN) for the scan flop of the same drive (SDFH) after the floorplan. Both
keep the inverted state on QN, so the functional path is unchanged and every scan stage inverts. Flops with an
asynchronous clear, which are exactly the synchronizers, are left out of the chains.

After a first placement the chains are stitched by location. The core-clock flops are cut into equal bands
across the die, and each chain runs north through one half of its band and back south through the other, so
that it starts and ends near the scan pins. The cluster has four chains. The top has eight, and each runs
through its share of the top's flops and then two chains of one cluster. The register port's flops form one
run in the middle of a chain, behind a lockup latch (DLLx1) at each change of clock, so no chain starts or
ends on them. ``scan_en`` is buffered as a tree by the placement repair.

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
     - first placement, scan chains, timing-driven placement, repair, reports, static drop, the hand-off
       checks and a global route for congestion (``flow/place.tcl``)
   * - ``views-dsp_cluster``
     - the cluster's abstract and its SS, FF and TT timing models, one session a corner
   * - ``check-floorplan-<level>``
     - holds the placed DEF and the flow's settings to the targets below (``scripts/check_floorplan.tcl``)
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

The place stage stops on a constraint that matches nothing, an unconstrained endpoint, a macro that is not
fixed, lies outside the die or off the manufacturing grid or overlaps another, and a supply pin or grid that
is not connected. The floorplan check holds the cluster to 54% utilization, every macro to its master and
orientation, every port to its edge, the routing to M6 (cluster) or M7 (top), the channels to 12 um, and the
chains to their count, with every scan flop on a chain and enabled from ``scan_en``.

Both are seen to fail on bad inputs kept in ``tests/cases``: ``make check-floorplan-bad`` runs the floorplan
check on a hand-made cluster, and ``make check-place-bad`` runs the place stage on constraints with an
unmatched name and open endpoints, and its checks on a cluster with overlapping SRAMs and an open supply pin.
Each target passes only if every expected finding is reported.

Hand-off
~~~~~~~~

``make handoff`` takes the routed layouts from ``HANDOFF_BACKEND_<level>``, the cluster's views from
``HANDOFF_VIEWS`` and the flat timing logs from ``HANDOFF_FLAT_TIMING``, which default to the build folders, and
needs the run of each layout, for example ``HANDOFF_RUN_jinghu_dsp=top-route-5``. It takes a flat timing log
only if it passed and read this set's netlists and SPEF after they were written, so ``make check-flat-timing``
comes first. Each tile model is written in a session of its own, which links the cluster's model of the same
corner and fails on any other. The manifest lists every file with its sha256, run and commit, and names the
files of the repository whose content in the layout's stage stamps differs from that commit.

The read-back fails when a file cannot be read, when a model's pins differ from the abstract's signal pins,
when a path is not found, and when clock to output does not shorten from SS to TT to FF, which would show a
model that holds another corner's delays. ``make check-handoff-bad`` breaks a copy of the set with
``tests/cases/handoff_bad/break_views.sh``, cutting the cluster's SS model in half, taking a pin out of its
abstract and putting the top's FF model in place of TT, and passes only if the read-back reports exactly those
faults.

On the routed layouts of the release run (handoff-1, from signoff-2) every check passed:

.. list-table::
   :header-rows: 1

   * - level
     - abstract
     - path into the first register, setup at SS, TT, FF (ps)
     - clock to output at SS, TT, FF (ps)
   * - ``dsp_cluster``
     - 69.120 x 90.720 um, 343 signal and 2 supply pins, obstructions on 12 layers
     - ``link_in[0]``, 17.2, -7.4, -15.6
     - ``link_out[0]``, 256.5, 189.9, 153.5
   * - ``jinghu_dsp``
     - 288.360 x 192.240 um, 172 signal and 2 supply pins, obstructions on 15 layers
     - ``s_in_data[0]``, -151.2, -142.3, -131.8
     - ``s_out_data[0]``, 557.4, 410.9, 331.8

A model's setup at a pin counts from the clock at the block's pin, so the top's tree makes it negative. When
the tile's models were written, the router warned that a model leaves out exceptions given with ``-to``. In the
top's files those are the crossings between ``clk`` and ``reg_clk``, which run between registers inside the tile
and have no arc in the model.

Chip integration
================

``jinghu_dsp`` is a hard macro of 288.36 x 192.24 um. The SoC places the tiles in a row, all in R0, so that
samples pass from tile to tile on the stream ports of the west and east edges while every tile takes its own
core clock, register port, resets and scan. The core clock, its reset and the register port also stand on the
west edge, so the tiles of a row cannot simply abut (*What the SoC must route*).

The figures below come from run signoff-2. It built both levels in a clean clone of commit b191c69, at the RTL
frozen in commit 6699c7e, with ``make signoff SIGNOFF_ARGS=--record``, which signs off the cluster and then the
top as a whole and runs every own check on the final layouts (``make checks CHECK_STAGE=final``). It then built
the hand-off set with ``make handoff``. The flow is that of runs cluster-route-8 and top-route-11
(``runs/outline-54.rst``). Each figure names its run, and the earlier runs are listed in ``runs/README.rst``.
Ports, registers and protocols are in :doc:`interface` and :doc:`spec`, and the budgets are derived in
:doc:`constraints`.

Outline and neighbours
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die, origin at the south-west corner
     - 288.36 x 192.24 um (55,434.3 um2), 1.5:1
     - signoff-2
   * - placement grid
     - 5,340 sites of 0.054 um across, 712 rows of 0.27 um up
     - signoff-2
   * - cluster outline
     - 69.12 x 90.72 um (6,270.6 um2), four times
     - signoff-2
   * - cluster columns
     - x 34.56 to 103.68 um (west) and 201.24 to 270.36 um (east)
     - signoff-2
   * - west column, spine, east strip
     - 34.560 um, 97.560 um, 18.000 um
     - signoff-2
   * - edges that meet a neighbour
     - west and east, across a routing gap
     -
   * - edges that face the SoC
     - north (no pins) and south (scan pins)
     -

The cluster is 3.456 um narrower than in run signoff-1 (72.576 um), and the 6.912 um that the two cluster
columns freed went to the spine, which grew from 90.648 um. The west column, the east strip and the die stayed
as they were, and the cluster columns moved 3.456 um outward with their spine edges (*Top* in
:doc:`floorplan`).

Pins
~~~~

Every signal pin is a fixed shape against its edge, 0.084 x 0.024 um on M4 or 0.024 x 0.084 um on M5. The
positions below are the pin centres in the routed top DEF of signoff-2.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from the south or the west
     - centres (um)
     - pitch (um)
     - layer
   * - west
     - ``clk``, ``rst_n``
     - y 1.212, 1.500
     - 0.288
     - M4
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to
       ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - y 19.980 to 32.076
     - 0.144
     - M4
   * - west
     - ``s_in_valid``, ``s_in_ready``, ``s_in_data[0]`` to ``[31]``
     - y 93.612 to 98.364
     - 0.144
     - M4
   * - east
     - ``s_out_valid``, ``s_out_ready``, ``s_out_data[0]`` to ``[31]``
     - y 93.612 to 98.364
     - 0.144
     - M4
   * - south
     - ``scan_in[0]``, ``scan_in[1]``
     - x 17.292, 17.532
     - 0.240
     - M5
   * - south
     - ``scan_en``, ``scan_in[2]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - x 142.188 to 145.548
     - 0.240
     - M5
   * - north and south
     - ``VDD``, ``VSS`` at both ends of every M7 and M9 strap
     - see *Power*
     - 5.4 (M7) and 10.8 (M9) for each net
     - M7, M9
   * - west and east
     - ``VDD``, ``VSS`` at both ends of every M8 strap
     - see *Power*
     - 10.8 for each net
     - M8

The M4 pins sit on the M4 tracks, y = 0.012 + 0.048\ *k* um, every third track for the buses. The M5 pins
sit on the M5 tracks, x = 0.012 + 0.048\ *k* um, every fifth track. Within 0.5 um of the west and east edges
the routed DEF holds only the wires of the 155 ports on these edges and the M8 supply straps, which run
across the whole die.

Stream pins of neighbouring tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

They line up. In the routed top DEF of signoff-2 each of the 34 ``s_out`` pins on the east edge stands at the
same y, on the same layer and with the same shape as the ``s_in`` pin of the same name on the west edge.
``s_out_valid`` and ``s_in_valid`` stand at 93.612 um, ``s_out_ready`` and ``s_in_ready`` at 93.756 um, and
``s_out_data[k]`` and ``s_in_data[k]`` at 93.900 + 0.144\ *k* um. An output always faces an input. Two tiles in
R0 side by side therefore join their stream by straight M4 wires at these heights across the routing gap
between them (*What the SoC must route*). The SoC also routes the ``s_in`` port of the first tile and the
``s_out`` port of the last.

The budgets alone do not close the hop between two tiles. A tile promises its stream outputs 1,078 - 500 =
578 ps (or 628 ps for ``s_in_ready``) after its reference clock arrival, while its neighbour's input budget
allows 450 ps (or 500 ps for ``s_out_ready``), so the two budgets overlap by 128 ps. The routed tile's margins
cover this. Adding the slack of each side from signoff-2 and taking off the overlap gives the margins below,
for two tiles at the same corner whose corner pins see the same edge, with no wire between the pins. The wire
across the gap, the skew between the two corner pins and the variation between the two clock trees come off
them. We have not timed or checked two neighbouring tiles.

.. list-table::
   :header-rows: 1

   * - hop
     - setup at SS (ps)
     - hold at FF (ps)
     - run
   * - ``s_out_data``, ``s_out_valid`` into ``s_in_data``, ``s_in_valid``
     - at least 190.3 + 298.5 - 128 = 360.8
     - 58.2 + 28.9 + 8 = 95.1
     - signoff-2
   * - ``s_in_ready`` into ``s_out_ready``
     - 310.5 + 109.0 - 128 = 291.5
     - 120.3 + 39.8 + 8 = 168.1
     - signoff-2

What the SoC must route
~~~~~~~~~~~~~~~~~~~~~~~

``clk``, ``rst_n`` and the whole register port stand on the west edge, below the stream pins, and the east edge
has no pins at their heights. If the tiles abutted, these pins of every tile but the first would lie under the
west neighbour's east strip, which holds that tile's cells, wires and straps on M1 to M8, and the tile's own
abstract blocks M1 to M9 over its whole outline, so no wire could reach them. We tried to bring ``clk`` and
``rst_n`` in from the south edge at the corner instead (run top-route-10). That moved the start of the trunk
and left the east mouth of the west channel one track beyond the routing reserve, so both pins stay on the
west edge, and row P7 of :doc:`design_review` stays open.

The SoC therefore has to do the following for every tile but the first of a row.

* Leave a routing gap between the tile's west edge and its neighbour's east edge. We have not sized it. It
  has to hold the wires that reach the 87 pins of ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n`` and the
  register port, which stand between y = 1.212 and 32.076 um.
* Route ``clk`` and ``rst_n`` from the south edge of the row through the gap, and end each on M4 at its pin's
  y. Both pins are within 1.5 um of the tile's south edge.
* Route ``reg_clk``, ``reg_rst_n`` and the register port through the gap in the same way, on M4 at each
  pin's y.
* Join the stream pins across the gap with straight M4 wires. Each ``s_out`` pin of the west neighbour faces
  the ``s_in`` pin of the same name at the same y (*Stream pins of neighbouring tiles*).
* Time each stream hop with these wires, which the margins in *Stream pins of neighbouring tiles* leave out.

The first tile of a row takes the same pins from the SoC's routing at its west edge. A later tile could
instead abut its neighbour only if these pins moved off the west edge or its abstract left a way down to each
of them, and the tile offers neither today.

The tile's width is a whole number of M3 tracks (0.036 um) but not of the other vertical layers. A continued
track grid therefore falls 0.024 um off the M5 tracks of every second tile and 0.040 um off its M7 and M9
tracks, and the south-edge scan pins of every second tile lie half an M5 pitch off such a grid. The SoC's
router takes each tile's tracks from that tile.

Clock
-----

``clk`` enters at the pin at the south-west corner (0.042, 1.212 um), whose only load is the first trunk
buffer, a ``BUFx16f_ASAP7_75t_SL`` at (2.052, 2.160 um). The trunk runs north up the west column and east along
the channel to the hub at the die centre, and an H-tree reaches the four cluster clock pins. These stand on the
clusters' spine edges, at x = 103.68 and 201.24 um and y = 45.372 and 146.412 um (pin centres in the routed
DEF of signoff-2, *Clock* in :doc:`floorplan`). The top's own registers are balanced to the clusters'
registers. ``reg_clk`` enters at (0.042, 19.980 um) and has a tree of its own in the west column.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
     - run
   * - mean clock arrival of the top's registers (``clk``)
     - 416.2 ps
     - 318.5 ps
     - 265.4 ps
     -
     - signoff-2
   * - mean clock arrival of the register port (``reg_clk``)
     - 64.9 ps
     - 48.3 ps
     - 39.5 ps
     -
     - signoff-2
   * - clock at the buffers that drive the four cluster pins, early edge
     - 239.9 to 240.5 ps
     - not read
     - 151.5 to 151.9 ps
     -
     - signoff-2
   * - the same, late edge with the 5% derate
     - 278.8 to 279.5 ps
     - not read
     - 174.2 to 174.7 ps
     - 300 ps at SS
     - signoff-2
   * - latest insertion over the 19,311 clock sinks of both levels, late edge with the 5% derate
     - 448.4 ps
     - not read
     - 287.7 ps
     - 595 ps at SS
     - signoff-2
   * - earliest and latest mid arrival (midway between early and late)
     - 391.0, 415.5 ps
     - not read
     - 250.3, 266.9 ps
     -
     - signoff-2
   * - skew, spread of the mid arrivals over both levels
     - 24.5 ps
     - not read
     - 16.6 ps
     - 100 ps
     - signoff-2
   * - derated spread, earliest early to latest late arrival with the 5% derate
     - 89.4 ps
     - not read
     - 56.1 ps
     -
     - signoff-2
   * - skew of the top's own registers
     - 25.9 ps
     -
     -
     -
     - signoff-2
   * - clock slew at the registers
     -
     - 32.1 ps
     -
     - 60 ps
     - signoff-2

The flat timing of both levels, run by ``make checks``, reads the two final netlists and their SPEF at SS and FF
and gives the cluster pin arrivals (from its worst paths), the insertion, the mid arrivals and the two spreads
above. It does not run at TT. At SS the latest late arrival is at a register-file flop of ``u_cluster0``
(``g_rf[1].u_regfile.g_entry[0].word_q[16]``), the latest mid arrival at ``u_reg_bridge.wdata_q[7]`` in the west
column and the earliest at ``u_agu_coef.stride2_q[6]`` of ``u_cluster2``. The cluster pins see their clock a
wire after the buffer outputs in the table.

Two skew readings come from the same logs. The mid-arrival spread is 24.5 ps at SS and 16.6 ps at FF, and the
derated spread, from the earliest early to the latest late arrival with the 5% derate, is 89.4 ps at SS and
56.1 ps at FF. The 100 ps target is judged on the mid-arrival spread, the point halfway between a register's
early and late arrival (*Clock* in :doc:`floorplan`). The derated spread counts the 5% derate again on the
trunk and the H-tree that the registers share, where no pair of registers sees a difference, since every
setup and hold check already applies the derate to both of its clock paths. We give it beside the target
because a timer's skew report with derates and without common-path credit shows it, and in signoff-2 it stays
below 100 ps as well.

The tile's SDC creates ``clk`` and ``reg_clk`` at their pins with no source latency, drives every input, the
clocks included, from a ``BUFx2_ASAP7_75t_R``, and carries 33 ps of setup and 8 ps of hold uncertainty. It
therefore assumes an ideal edge at the corner pin, no slower than that buffer gives, with no more uncertainty
than these. The SoC sees the tile's registers one mean arrival behind the corner pin, so it either balances
its own registers that meet the tile to that arrival, or brings the tile's corner pin early by it. In shift
mode ``clk`` and ``reg_clk`` both run at 10 ns and in phase.

Port budgets
------------

Each port budget is the time outside the tile, counted from the reference register of the port's clock. The
sign-off helper's ``at_mean_arrival`` takes as reference the register whose clock arrival lies nearest the mean of
the tile's own registers (*Clocks and margins* in :doc:`constraints`), so the budgets count from the arrivals in
the table above. In signoff-2 the references at SS were ``u_cfg_router.port_rdata_q[17]`` for ``clk``
(416.2 ps) and ``u_reg_port.wdata_q[24]`` for ``reg_clk`` (64.9 ps). Every ``-min`` delay is 0, so an input must
not change before the reference arrival, and each output holds at least until it.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - outside, ``func``
     - outside, ``shift``
   * - sample input
     - ``s_in_valid``, ``s_in_data``
     - ``s_in_ready``
     - ``clk``
     - 450 ps
     - 450 ps
   * - sample output
     - ``s_out_ready``
     - ``s_out_valid``, ``s_out_data``
     - ``clk``
     - 500 ps
     - 500 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,200 ps
     - 2,200 ps
   * - scan
     - ``scan_in``
     - ``scan_out``
     - ``clk``
     - 500 ps
     - 3,000 ps
   * - resets
     - ``rst_n``, ``reg_rst_n``
     -
     - none
     - 1,111 ps and 5,000 ps from the pin
     - the same

The next table gives the slack that the tile leaves within each budget, worst over the ports of each group.

.. list-table::
   :header-rows: 1

   * - interface
     - input setup, SS (ps)
     - output setup, SS (ps)
     - input hold, FF (ps)
     - output hold, FF (ps)
     - run
   * - sample input
     - 298.5
     - 310.5
     - 28.9
     - 120.3
     - signoff-2
   * - sample output
     - 109.0
     - 190.3
     - 39.8
     - 58.2
     - signoff-2
   * - register port
     - 2,636.5
     - 2,477.6
     - 8.9
     - 56.5
     - signoff-2
   * - scan, ``func``
     - 262.1
     - 174.4
     - 10.8
     - 135.8
     - signoff-2

``s_out_ready`` has no pin register and drives the load enables of the output registers, which makes it the
tightest input and sets the top's worst setup slack. The 190.3 ps of the sample output is set by the path from
the core reset's synchronizer to ``s_out_valid``, and the ``s_out_data`` bits have 384.8 ps. The register
port's 2,477.6 ps is likewise the path from its reset synchronizer to ``reg_ack``. The path from the ``rst_n``
pin to ``s_out_valid`` has 150.1 ps against its bound. The ``rst_n`` pin reaches its synchronizer with
1,013.8 ps of recovery slack at SS. The port skew, the spread of the port registers' arrivals about the mean,
is 9.0 ps for ``clk`` and 1.2 ps for ``reg_clk`` at the worst corner, FF for both (all from signoff-2).

Register port
~~~~~~~~~~~~~

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``
has been high for one ``reg_clk`` cycle (*Register port* in :doc:`interface`). Words below 0x0010 are answered
in the ``reg_clk`` domain in the second cycle after the transfer begins. Every other target is in the core
domain and is reached through a four-phase handshake.

#. The port registers the transfer fields and raises its request, and holds both until the acknowledge
   returns.
#. The request enters the core through a two-stage synchronizer. The bridge makes the access and raises its
   acknowledge with the read data held beside it.
#. The acknowledge returns through a two-stage synchronizer. The port takes the read data, pulses ``reg_ack``
   and drops its request.
#. The bridge sees the request fall and drops the acknowledge. The port starts the next core transfer only
   once the synchronized acknowledge is low again.

A core transfer ends within 16 ``reg_clk`` cycles with ``clk`` at its functional period and the core out of
reset. The crossing is bounded, not cut. Paths from ``reg_clk`` registers to ``clk`` registers and back have
``set_max_delay 1111 -ignore_clock_latency`` and no hold check (*Exceptions* in :doc:`constraints`). The
sign-off finds 92 crossings in signoff-2 and accepts each by its listed scheme. They are 7 synchronized bits
(request, acknowledge, core ready and four status bits), 49 transfer field bits and 32 read data bits qualified
by them, and 4 reset paths. Outside, the port has 2.2 ns of the 5 ns ``reg_clk`` period on each side, in both
modes.

Resets
------

Both resets are active low, asserted asynchronously at the pin and released through a two-stage synchronizer
in their own domain (*Resets* in :doc:`interface`).

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - first access after it
   * - ``rst_n`` (core)
     - ``s_in_ready`` and ``s_out_valid`` fall at once, without a clock edge. The sequencer, stream FIFOs,
       stations, cluster pipelines and counters clear, and the clusters leave reset two ``clk`` edges after the
       top. SRAM and register-file contents stay, except that a write already presented when ``rst_n`` fell
       may or may not land and the ``IMEM`` staging clears. The register port keeps answering words below
       0x0010, and ``PORT_STATUS`` bit 0 shows the reset.
     - ``s_in_ready`` rises by the fourth ``clk`` edge and the first word offered then is taken. A core
       transfer that waited through the reset, or comes in the first ``reg_clk`` cycle after it, is carried
       out once the core is out of reset. The host writes whole instructions again.
   * - ``reg_rst_n`` (register port)
     - ``reg_ack`` falls at once. No transfer is acknowledged and ``reg_req`` is ignored. The core keeps
       running and streaming, and the program, FIFOs, ``STATUS`` and the pause level are kept. A transfer cut
       by the reset takes effect once or not at all.
     - A transfer requested in the first ``reg_clk`` cycle after release is served normally, once the
       synchronizer has released the port.

In a row a core reset of one tile alone reaches its neighbours at no defined time in their clock
cycle. Its ``s_out_valid`` falls into the east neighbour's ``s_in_valid`` pin register, and its ``s_in_ready``
falls into the west neighbour's ``s_out_ready``, which drives that tile's output registers and FIFO read side
directly. Either can be caught in the middle of an edge. The SoC should reset the cores of a row together, or
hold the neighbouring streams idle while one tile is reset.

Power
-----

The top's grid ends in M8 and M9 straps across the whole die, fed from bumps on M9 (*Power* in
:doc:`floorplan`). Below them are M7 straps of 0.544 um every 5.4 um, the clusters' M5 and M6 straps, and the
M1 and M2 rails.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch for each net
     - VSS centres
     - VDD centres
     - straps
     - run
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 5.08 + 10.8\ *k* um
     - y = 8.28 + 10.8\ *k* um
     - 18 VSS, 17 VDD
     - signoff-2
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - x = 5.08 + 10.8\ *k* um
     - x = 8.28 + 10.8\ *k* um
     - 27 VSS, 26 VDD
     - signoff-2

Between a VDD strap and the next VSS strap each layer leaves 6.0 um free. The tile has no signal wire on M8 or
M9. Its abstract, however, blocks M8 and M9 over the whole outline and gives the supply pins only at the ends of
the straps on the die edges (*Views*), so a router that reads it sees neither these free bands nor the M9
straps under the bumps inside the tile.

The drop analysis assumes 16 um bumps every 50 um on M9, on a grid of 6 x 4 sites centred on the die at
x = 19.18 + 50\ *i* and y = 21.12 + 50\ *j* um (``[power]`` in ``signoff/jinghu_dsp.toml``). Each site feeds
one point on the nearest M9 strap of each net, 24 points for VDD and 24 for VSS. The figures rest on that
pattern relative to the tile's own origin. Since 288.36 um is not a multiple of 50 um, one 50 um bump grid over
a row puts the pattern at another offset for each tile, and the drop has to be read again for the offsets the
SoC uses.

.. list-table::
   :header-rows: 1

   * - level
     - workload power, TT
     - of which macros
     - static drop, VDD
     - static drop, VSS
     - share
     - run
   * - ``dsp_cluster``
     - 8.92 mW
     - 6.65 mW
     - 0.223% (1.56 mV)
     - 0.220% (1.54 mV)
     - 1.0%
     - signoff-2
   * - ``jinghu_dsp``, clusters included
     - 78.0 mW
     - 69.6 mW
     - 1.324% (9.27 mV)
     - 1.255% (8.79 mV)
     - 2.0%
     - signoff-2

The power is that of the bench's ``test=workload`` at TT, with activity from a run without cell delays, so glitch
power is left out. The top counts each cluster with the 8.918 mW of its own run, as a macro. The cluster is fed
over its M6 pins, and its worst drop lies at ``u_coef`` on both nets. The top's worst drop lies at ``u_imem``
(VDD) and ``u_bank4`` (VSS). The two levels together come to 1.55% on VDD, within the 3% that the shares add up
to.

Scan
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - chains at the top
     - 8, each through a band of the top's flops and then two chains of one cluster
     - signoff-2
   * - stages, chains 0 to 7
     - 2,580, 2,413, 2,414, 2,413, 2,413, 2,414, 2,413, 2,414
     - signoff-2
   * - chains that invert
     - 1, 3, 4 and 6
     - signoff-2
   * - chains in a cluster, stages
     - 4, 899, 900, 899, 900
     - signoff-2
   * - shift clock
     - ``clk`` and ``reg_clk`` at 10 ns, in phase, 2,684 shift edges in the check
     - signoff-2
   * - lockup latches
     - 2 (``DLLx1_ASAP7_75t_R``)
     - signoff-2

``scan_en`` = 1 selects shift. It has no pin register, it is buffered as a tree by the placement repair, and
every clock gate opens on its test enable. The SDC holds it constant in each mode, so no path from it is
timed, and the SoC sets it well before the next edge of either clock. Each chain runs through 614 or 615 of
the top's flops and then the 1,799 stages of two cluster chains. The register port's 167 flops form one run
inside chain 0, behind a lockup latch at each change of clock, which makes chain 0 the longest (final netlist
of signoff-2). Each latch is clocked by the launching clock and is open while that clock is low. The chains
start and end on ``clk`` flops, and the reset synchronizers are not on them. Every stage inverts, because the
kit's SDFH has only a QN output. In shift the scan pins have 3,000 ps outside.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - in the tile
     - wire in the top (um)
   * - M1
     - vertical
     - cell rails
     - 0
   * - M2
     - horizontal
     - rails, signals
     - 61,873
   * - M3
     - vertical
     - signals
     - 93,559
   * - M4
     - horizontal
     - signals, west and east pins, SRAM pins
     - 98,987
   * - M5
     - vertical
     - signals, straps, south pins
     - 86,211
   * - M6
     - horizontal
     - signals, straps, the clusters' supply pins
     - 53,986
   * - M7
     - vertical
     - signals over the clusters, straps, supply pins at the north and south ends
     - 20,252
   * - M8
     - horizontal
     - supply straps, supply pins at the west and east ends
     - 0
   * - M9
     - vertical
     - supply straps, supply pins at the north and south ends
     - 0

The wire lengths are those of signoff-2. The top routes signals on M2 to M7 and its clocks on M4 to M7, and
the cluster on M2 to M6 with clocks on M4 to M6. The sign-off finds no net above M7. The free bands of M8 and
M9 between the tile's straps and the layers above are left to the SoC, but the tile's abstract blocks M8 and
M9 over the whole outline today (*Views*).

Partition budgets
-----------------

Every cluster port but ``clk`` and ``scan_en`` is registered on both sides of the boundary. The cluster keeps
300 ps of the period on each side and the top gets 778 ps outside (*Partition budget* in :doc:`constraints`).
The cluster's slack is against its own 778 ps budget. The top's slack is the full path into a cluster port
register, timed through the cluster's Liberty view.

.. list-table::
   :header-rows: 1

   * - interface
     - cluster, input setup SS / hold FF (ps)
     - cluster, output setup SS / hold FF (ps)
     - top into the cluster pins, setup SS / hold FF (ps)
     - run
   * - ``rst_n``, ``stall``, ``op_in``
     - 123.0 / 4.9
     -
     - 387.8 / 70.5
     - signoff-2
   * - link
     - 80.9 / 7.8
     - 157.3 / 47.9
     - 512.9 / 63.7 (cluster to cluster)
     - signoff-2
   * - shared memory
     - 63.5 / 8.0
     - 137.1 / 47.7
     - 620.6 / 68.4
     - signoff-2
   * - configuration
     - 107.1 / 8.5
     - 141.6 / 48.5
     - 368.7 / 83.6
     - signoff-2
   * - scan
     - 104.0 / 9.9
     - 126.7 / 53.4
     - 586.0 / 77.1
     - signoff-2

.. list-table::
   :header-rows: 1

   * - clock budget
     - limit at SS
     - measured at SS
     - run
   * - cluster pin to its latest register
     - 200 ps
     - 163.7 ps
     - signoff-2
   * - corner pin to the buffers that drive the cluster pins
     - 300 ps
     - 278.8 to 279.5 ps late, 239.9 to 240.5 ps early
     - signoff-2
   * - corner pin to the latest register of both levels
     - 595 ps
     - 448.4 ps
     - signoff-2
   * - mean arrival in the cluster, skew, port skew
     -
     - 152.3 ps, 21.7 ps, 9.8 ps
     - signoff-2

Latency
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - shared-bank read, from the ``agu_shm`` address register to ``shm_q``
     - at most 7 cycles, equal for every bank
     - 7 cycles for all 32 cluster and bank pairs
     - signoff-2
   * - link hop, from ``alu0_q`` to the next cluster's ``link_q``
     - at most 3 cycles
     - 2 cycles for every hop
     - signoff-2

Both are cycle counts from the RTL without contention. A bank conflict freezes the slot over extra edges and
leaves the count of advancing edges the same (:doc:`shared_memory`). The clock figures are under *Clock*.

Views
-----

``make handoff`` builds the set that chip integration takes, one folder a level in ``build/handoff/``, from the
routed layouts, the cluster's views and the flat timing logs of the same build. In signoff-2 it ran after the
sign-off and the own checks, and every file below is from that run.

.. list-table::
   :header-rows: 1

   * - view
     - ``dsp_cluster``
     - ``jinghu_dsp``
   * - GDS
     - ``dsp_cluster.gds``, SRAM cells empty
     - ``jinghu_dsp.gds``, with the cluster merged, SRAM cells empty
   * - abstract (LEF)
     - ``dsp_cluster.lef``, M1 to M6 blocked over the whole outline
     - ``jinghu_dsp.lef``, M1 to M9 blocked over the whole outline, supply pins only at the strap ends on the
       edges
   * - Liberty timing model
     - ``dsp_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``, from the routed cluster and its ``func`` SDC
     - ``jinghu_dsp_SS.lib``, ``_TT.lib``, ``_FF.lib``, from the routed tile and its stand-alone ``func`` SDC of
       the corner, with the cluster's model of the same corner
   * - netlist
     - ``dsp_cluster.v``
     - ``jinghu_dsp.v``
   * - SPEF
     - ``dsp_cluster_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``jinghu_dsp_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - stand-alone SDC
     - ``dsp_cluster.<mode>.<corner>.sdc``, ``func`` and ``shift`` at SS, TT and FF, 6 files
     - ``jinghu_dsp.<mode>.<corner>.sdc``, the same, 6 files
   * - checks of the set
     - ``readback.txt``, ``sdc_comparison.txt``
     - ``readback.txt``, ``sdc_comparison.txt``
   * - flat timing of both levels
     -
     - ``flat_timing_SS_func.log``, ``_SS_shift.log``, ``_FF_func.log``, ``_FF_shift.log``
   * - manifest
     - ``manifest.txt``
     - ``manifest.txt``

The manifest is generated by ``make handoff`` and gives every file of its folder with its sha256, the run and
the commit. In signoff-2 the cluster's folder holds 17 files besides its manifest and the tile's 21. Both
manifests name run signoff-2 and commit b191c69, find every repository file that the layouts' stage stamps name
as in that commit, and find no local change to the hand-off scripts.

The flow extracts each level with one set of rules for every corner, so the SPEF of SS, TT and FF hold the same
parasitics, and in signoff-2 the three files of each level are the same bytes. The netlists name the fillers
and taps, which have no Liberty view.

The SDC files in ``constraints/`` source the sign-off helper and find their reference registers on a built
clock tree, which integration does not have. The hand-off therefore writes one file for each mode and corner
(*Stand-alone constraints* in :doc:`constraints`). Each input delay becomes a number, the budget plus the
reference register's arrival at that corner. Each output delay keeps a ``-reference_pin`` to the register that
the helper picks, because a number would lose the clock path that the register shares with the launching
register. The output delays therefore name a pin of the final netlist, and a timer that sees the tile only
through its Liberty model has no such pin. At SS the top's written files name
``u_shm.u_return.keep[155]`` for ``clk``, at 378.3 ps early and 441.6 ps late, and
``u_reg_port.g_status_sync[0].u_status_sync.q`` for ``reg_clk``, at 59.4 and 72.5 ps. These are not the
sign-off's reference registers (*Port budgets*). The hand-off resolves the files in the router's own timing
session, whose clock arrivals differ from the sign-off's by a few ps (the flow's final report of the top gives
a mean ``clk`` arrival of 410.0 ps at SS, the sign-off 416.2 ps), so it picks other registers at every corner.

The hand-off checks its own set. The read-back (``readback.txt``) reads each abstract with the technology LEF
and each model in a wrapper, and finds a path into the first register and one out of the clock at every
corner. The SDC comparison (``sdc_comparison.txt``) times each routed level with the source and with the
written SDC of every mode and corner, and wants the worst setup, hold, input and output slacks to agree within
0.5 ps. In signoff-2 both read-backs passed, and the 72 figures of the comparison, six for each mode and corner
of each level, agreed within 0.001 ps. Both checks failed their broken inputs as expected.

.. list-table::
   :header-rows: 1

   * - level
     - abstract
     - path into the first register, setup at SS, TT, FF (ps)
     - clock to output at SS, TT, FF (ps)
     - run
   * - ``dsp_cluster``
     - 69.120 x 90.720 um, 343 signal and 2 supply pins, obstructions on 12 layers
     - ``link_in[0]``, 17.2, -7.4, -15.6
     - ``link_out[0]``, 256.5, 189.9, 153.5
     - signoff-2
   * - ``jinghu_dsp``
     - 288.360 x 192.240 um, 172 signal and 2 supply pins, obstructions on 15 layers
     - ``s_in_data[0]``, -151.2, -142.3, -131.8
     - ``s_out_data[0]``, 557.4, 410.9, 331.8
     - signoff-2

A model's setup at a pin counts from the clock at the block's pin, so the top's tree makes it negative.

Estimates
---------

The kit gives the SRAMs (``fakeram7_256x32``, ``fakeram_256x128``) a typical view only, which stands in at
every corner with a 10% derate, and an abstract with no layout. These figures are therefore estimates.

* Every timing path that starts or ends at an SRAM, at both levels and in the cluster's Liberty views.
* The power of both levels, whose macro share (6.65 of 8.92 mW in the cluster, 69.6 of 78.0 mW in the top)
  takes the SRAMs at 3 mW and 8 mW from the limits files.
* The static drop of both levels, which rests on that power.
* The GDS, in which the SRAM cells are empty, and DRC and LVS, which take the SRAMs as their LEF pins.

The worst setup and hold paths of both levels in signoff-2 (from ``shm_rd_valid`` and ``op_in[11]`` in the
cluster, from ``s_out_ready`` and ``reg_req`` in the top) and the clock insertion and skew do not pass through
an SRAM, and the cycle latencies and the geometry do not depend on the SRAM views.

Known limits
------------

Both levels passed their whole sign-off in signoff-2 (SIGNOFF PASS ``dsp_cluster`` and ``jinghu_dsp``), every own
check of ``make checks CHECK_STAGE=final`` passed and failed its bad case as expected, and ``make handoff``
passed its read-back and SDC comparison. The limits below remain.

* ``bench_pause_stopped`` (``signoff/pending``): the bench cannot see ``STATUS.stopped`` rising a few cycles
  early, so that part of the pause protocol rests on the Murphi model alone.
* The sign-off's DRC deck ran on 36 of the cluster's 70 windows and 116 of the top's 580 (signoff-2). The kit
  has no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no device, and at the top it
  did not look inside the cluster.
* ``clk``, ``rst_n`` and the register port stand on the west edge, so the tiles of a row cannot abut and the
  SoC has to leave a routing gap on the west of every tile but the first (*What the SoC must route*). Row P7
  of :doc:`design_review` is open.
* The tile's abstract blocks M1 to M9 over the whole outline and gives the supply only at the strap ends on
  the edges, so an SoC router that reads it can use neither the free bands of M8 and M9 nor the M9 straps
  under the bumps that the drop analysis assumes.
* Two neighbouring tiles have not been checked for DRC or timed together, and the stream hop's margins above
  are sums of each tile's slack without the wire across the gap.
* A core reset of one tile alone reaches its neighbours asynchronously (*Resets*).
* The drop is known only for the bump pattern at the tile's own origin.
* The output delays of the stand-alone SDC name registers of the final netlist, so a timer that sees the tile
  only through its Liberty model cannot read them.
* Power activity comes from a run without cell delays.
* The other open items of the design are in *Status* of the README.

Chip integration
================

``jinghu_dsp`` is a hard macro of 288.36 x 192.24 um. The SoC places the tiles in a row, all in R0, each
abutting its neighbours with its west and east edges, so that samples pass from tile to tile on the stream
ports while every tile takes its own core clock, register port, resets and scan. The figures below come from
the layouts that run signoff-1 signed off, the top of top-route-4 with the cluster of cluster-route-2, at the
RTL frozen in commit 6699c7e. Each figure names its run (``runs/README.rst``). Ports, registers and protocols
are in :doc:`interface` and :doc:`spec`, and the budgets are derived in :doc:`constraints`.

Outline and abutment
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die, origin at the south-west corner
     - 288.36 x 192.24 um (55,434.3 um2), 1.5:1
     - signoff-1
   * - placement grid
     - 5,340 sites of 0.054 um across, 712 rows of 0.27 um up
     - signoff-1
   * - cluster outline
     - 72.576 x 90.72 um, four times
     - signoff-1
   * - west column, east strip
     - 34.560 um, 18.000 um
     - signoff-1
   * - edges that abut a neighbour
     - west and east
     -
   * - edges that face the SoC
     - north (no pins) and south (scan pins)
     -

Pins
~~~~

Every signal pin is a fixed shape against its edge, 0.084 x 0.024 um on M4 or 0.024 x 0.084 um on M5. The
positions below are the pin centres in the routed top DEF of signoff-1.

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
     - ``VDD``, ``VSS`` at both ends of every M9 strap
     - see *Power*
     - 10.8 for each net
     - M9

The M4 pins sit on the M4 tracks, y = 0.012 + 0.048\ *k* um, every third track for the buses. The M5 pins
sit on the M5 tracks, x = 0.012 + 0.048\ *k* um, every fifth track. Within 0.5 um of the west and east edges
the routed DEF holds only the wires of these ports.

Stream pins of two abutting tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

They match. Each ``s_out`` pin on the east edge stands at the same y, on the same layer and with the same
shape as the ``s_in`` pin of the same name on the west edge. ``s_out_valid`` and ``s_in_valid`` stand at
93.612 um, ``s_out_ready`` and ``s_in_ready`` at 93.756 um, and ``s_out_data[k]`` and ``s_in_data[k]`` at
93.900 + 0.144\ *k* um. An output always meets an input. Two tiles in R0 that abut therefore join their
stream by the touching pin shapes, and the SoC routes only the ``s_in`` port of the first tile and the
``s_out`` port of the last.

The budgets alone do not close the abutted hop. A tile promises its stream outputs 1,078 - 500 = 578 ps (or
628 ps for ``s_in_ready``) after its reference clock arrival, while its neighbour's input budget allows 450 ps
(or 500 ps for ``s_out_ready``), so the two budgets overlap by 128 ps. The routed tile's margins cover this.
Adding the slack of each side from signoff-1 and taking off the overlap gives the margins below, for two
tiles at the same corner whose corner pins see the same edge. The skew between the two corner pins and the
variation between the two clock trees come off them. We have not timed or checked two abutted tiles.

.. list-table::
   :header-rows: 1

   * - hop
     - setup at SS (ps)
     - hold at FF (ps)
     - run
   * - ``s_out_data``, ``s_out_valid`` into ``s_in_data``, ``s_in_valid``
     - 367.1 + 274.9 - 128 = 514.0
     - 63.0 + 34.5 + 8 = 105.5
     - signoff-1
   * - ``s_in_ready`` into ``s_out_ready``
     - at least 193.1 + 63.6 - 128 = 128.7
     - 162.9 + 45.4 + 8 = 216.3
     - signoff-1

What the SoC must route
~~~~~~~~~~~~~~~~~~~~~~~

``clk``, ``rst_n`` and the whole register port stand on the west edge, below the stream pins, and the east edge
has no pins at their heights. In an abutted row these pins of every tile but the first face the neighbour's
east strip, which holds the neighbour's cells, wires and straps on M1 to M7. The SoC could then reach them
only from above, down through the tile's own M5 to M7, which an abstract blocked over the whole outline (as
the cluster's is) closes. The SoC therefore has to leave a routing gap between the tiles, across which the
stream pins still line up and straight M4 wires join them. Otherwise these pins have to move to the south
edge, or the tile's abstract has to leave a way down to each of them.

The tile's width is a whole number of M3 tracks (0.036 um) but not of the other vertical layers. A continued
track grid therefore falls 0.024 um off the M5 tracks of every second tile and 0.040 um off its M7 and M9
tracks, and the south-edge scan pins of every second tile lie half an M5 pitch off such a grid. The SoC's
router takes each tile's tracks from that tile.

Clock
-----

``clk`` enters at the south-west corner pin (0.042, 1.212 um), whose only load is the first trunk buffer, a
``BUFx16f_ASAP7_75t_SL`` beside the corner. The trunk runs north up the west column and east along the channel to
the die centre, and an H-tree reaches the four cluster clock pins (*Clock* in :doc:`floorplan`). The top's own
registers are balanced to the clusters' registers. ``reg_clk`` enters at (0.042, 19.980 um) and has a tree of its
own in the west column.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
     - run
   * - mean clock arrival of the top's registers (``clk``)
     - 461.6 ps
     - 350.4 ps
     - 289.8 ps
     -
     - signoff-1
   * - mean clock arrival of the register port (``reg_clk``)
     - 67.2 ps
     - 49.6 ps
     - 40.3 ps
     -
     - signoff-1
   * - clock at the cluster pins, early edge
     - 284 ps
     - not read
     - not read
     - 300 ps at SS
     - top-route-4
   * - latest insertion over the 19,311 register sinks of both levels, late edge with the 5% derate
     - 501.0 ps
     - not read
     - 314.0 ps
     - 595 ps at SS
     - flat-timing-1
   * - earliest and latest mid arrival (midway between early and late)
     - 420.2, 466.3 ps
     - not read
     - 264.4, 293.4 ps
     -
     - flat-timing-1
   * - skew, spread of the mid arrivals over both levels
     - 46.1 ps
     - not read
     - 29.1 ps
     - 100 ps
     - flat-timing-1
   * - skew, earliest early to latest late arrival with the 5% derate
     - not recorded
     - not read
     - not recorded
     -
     - next flat timing run
   * - skew of the top's own registers
     - 28.1 ps
     -
     -
     -
     - signoff-1
   * - clock slew at the registers
     -
     - 38.9 ps
     -
     - 60 ps
     - signoff-1

The latest register is ``u_shm.u_return.return_data[135]`` in the spine and the earliest a keep register of
``u_cluster3`` (flat-timing-1). The limit of 100 ps holds the spread of the mid arrivals. The derated reading
counts 5% of the whole insertion on both sides, with no credit for the shared trunk, and flat-timing-1 did
not record it.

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
the table above. In signoff-1 the references at SS were ``u_shm.u_return.station1_data[84]`` for ``clk``
(461.6 ps) and ``u_reg_port.scratch_q[27]`` for ``reg_clk`` (67.2 ps). Every ``-min`` delay is 0, so an input must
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
     - 274.9
     - 193.1
     - 34.5
     - 162.9
     - signoff-1
   * - sample output
     - 63.6
     - 367.1
     - 45.4
     - 63.0
     - signoff-1
   * - register port
     - 2,629.4
     - 2,558.7
     - 8.1
     - 60.7
     - signoff-1
   * - scan, ``func``
     - 235.1
     - 108.3
     - 23.0
     - 164.6
     - signoff-1

``s_out_ready`` has no pin register and drives the load enables of the output registers, which makes it the
tightest input. The 193.1 ps at ``s_in_ready`` is set by the path from the core reset's synchronizer. The path
from the ``rst_n`` pin to ``s_out_valid`` has 113.1 ps against its bound. The ``rst_n`` pin reaches its
synchronizer with 902.8 ps of recovery slack at SS. The port skew, the spread of the port registers' arrivals
about the mean, is 8.1 ps for ``clk`` and 1.7 ps for ``reg_clk`` at its worst corner (all from signoff-1).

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
sign-off finds 92 crossings in signoff-1 and accepts each by its listed scheme. They are 7 synchronized bits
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

In an abutted row a core reset of one tile alone reaches its neighbours at no defined time in their clock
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
     - signoff-1
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - x = 5.08 + 10.8\ *k* um
     - x = 8.28 + 10.8\ *k* um
     - 27 VSS, 26 VDD
     - signoff-1

Between a VDD strap and the next VSS strap each layer leaves 6.0 um free. The tile has no signal wire on M8 or
M9.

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
     - 8.89 mW
     - 6.65 mW
     - 0.22% (1.56 mV)
     - 0.23% (1.60 mV)
     - 1.0%
     - signoff-1
   * - ``jinghu_dsp``, clusters included
     - 77.8 mW
     - 69.5 mW
     - 1.47% (10.3 mV)
     - 1.43% (10.0 mV)
     - 2.0%
     - signoff-1

The power is that of the bench's ``test=workload`` at TT, with activity from a run without cell delays, so glitch
power is left out. The top counts each cluster with the 8.894 mW of its own run, as a macro. The cluster is fed
over its M6 pins, and its worst VDD drop lies at ``u_coef``. The top's worst drop lies at ``u_bank7`` (VDD) and
``u_bank4`` (VSS). The two levels together come to 1.70%, within the 3% that the shares add up to.

Scan
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - chains at the top
     - 8, each through a band of the top's flops and then two chains of one cluster
     - rtl-freeze
   * - stages, chains 0 to 7
     - 2,580, 2,413, 2,414, 2,413, 2,413, 2,414, 2,413, 2,414
     - rtl-freeze
   * - chains that invert
     - 1, 3, 4 and 6
     - rtl-freeze
   * - chains in a cluster, stages
     - 4, 899, 900, 899, 900
     - rtl-freeze
   * - shift clock
     - ``clk`` and ``reg_clk`` at 10 ns, in phase
     - scan-shift-1
   * - lockup latches
     - 2 (``DLLx1_ASAP7_75t_R``)
     - signoff-1

``scan_en`` = 1 selects shift. It has no pin register, it is buffered as a tree by the placement repair, and
every clock gate opens on its test enable. The SDC holds it constant in each mode, so no path from it is
timed, and the SoC sets it well before the next edge of either clock. Each chain runs through 614 or 615 of
the top's flops and then the 1,799 stages of two cluster chains. The register port's 167 flops form one run
inside chain 0, behind a lockup latch at each change of clock, which makes chain 0 the longest (final netlist
of signoff-1). Each latch is clocked by the launching clock and is open while that clock is low. The chains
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
     - 60,838
   * - M3
     - vertical
     - signals
     - 98,940
   * - M4
     - horizontal
     - signals, west and east pins, SRAM pins
     - 103,305
   * - M5
     - vertical
     - signals, straps, south pins
     - 92,023
   * - M6
     - horizontal
     - signals, straps, the clusters' supply pins
     - 54,471
   * - M7
     - vertical
     - signals over the clusters, straps
     - 21,237
   * - M8
     - horizontal
     - supply straps only
     - 0
   * - M9
     - vertical
     - supply straps and supply pins only
     - 0

The wire lengths are those of signoff-1. The top routes signals on M2 to M7 and its clocks on M4 to M7, and
the cluster on M2 to M6 with clocks on M4 to M6. The sign-off finds no net above M7. The SoC has the free
bands of M8 and M9 between the tile's straps, and the layers above for its bumps.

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
     - 107.4 / 8.5
     -
     - 325.2 / 73.6
     - signoff-1
   * - link
     - 74.9 / 7.9
     - 135.1 / 47.7
     - 300.8 / 66.0 (cluster to cluster)
     - signoff-1
   * - shared memory
     - 77.2 / 8.6
     - 125.9 / 43.6
     - 617.5 / 70.5
     - signoff-1
   * - configuration
     - 122.1 / 12.9
     - 129.6 / 53.1
     - 280.5 / 91.9
     - signoff-1
   * - scan
     - 124.9 / 14.6
     - 99.8 / 61.4
     - 546.7 / 83.4
     - signoff-1

.. list-table::
   :header-rows: 1

   * - clock budget
     - limit at SS
     - measured at SS
     - run
   * - cluster pin to its latest register
     - 200 ps
     - 171 ps
     - cluster-route-2
   * - corner pin to the cluster pins
     - 300 ps
     - 284 ps (early edge)
     - top-route-4
   * - corner pin to the latest register of both levels
     - 595 ps
     - 501.0 ps
     - flat-timing-1
   * - mean arrival in the cluster, skew, port skew
     -
     - 148.0 ps, 26.9 ps, 19.3 ps
     - signoff-1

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
     - bank-latency-1, rtl-freeze
   * - link hop, from ``alu0_q`` to the next cluster's ``link_q``
     - at most 3 cycles
     - 2 cycles for every hop
     - bank-latency-1, rtl-freeze

Both are cycle counts from the RTL without contention. A bank conflict freezes the slot over extra edges and
leaves the count of advancing edges the same (:doc:`shared_memory`). The clock figures are under *Clock*.

Views
-----

``make handoff`` copies the views below into ``build/handoff/<level>/``. It has not been run on the layouts of
signoff-1. The flow extracts each level with one set of rules for every corner, so the SPEF of SS, TT and FF
hold the same parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - ``dsp_cluster``
     - ``jinghu_dsp``
     - in ``make handoff``
   * - GDS
     - yes, SRAM cells empty
     - yes, with the cluster merged, SRAM cells empty
     - yes
   * - abstract (LEF)
     - yes, M1 to M6 blocked over the whole outline
     - none
     - cluster only
   * - Liberty timing model
     - SS, TT, FF, from the routed cluster and its ``func`` SDC
     - none
     - cluster only
   * - netlist
     - yes
     - yes
     - yes
   * - SPEF
     - SS, TT, FF written
     - SS, TT, FF written
     - SS and FF
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``shift``
     - yes, as in ``constraints/``
   * - flat timing report of both levels
     -
     - SS and FF, ``func`` and ``shift``, in ``build/checks/flat_timing/``
     - no

The hand-off set that the SoC needs also holds a Liberty view of the tile at SS, TT and FF, the tile's LEF, SDC
that stand alone and the flat timing report. The hand-off target builds none of these yet. The SDC files in
``constraints/`` source the sign-off helper and find their reference registers on a built clock tree, so outside
this flow they need the reference arrivals written in as numbers. The netlists name the fillers and taps, which
have no Liberty view.

Estimates
---------

The kit gives the SRAMs (``fakeram7_256x32``, ``fakeram_256x128``) a typical view only, which stands in at
every corner with a 10% derate, and an abstract with no layout. These figures are therefore estimates.

* Every timing path that starts or ends at an SRAM, at both levels and in the cluster's Liberty views.
* The power of both levels, whose macro share (6.65 of 8.89 mW in the cluster, 69.5 of 77.8 mW in the top)
  takes the SRAMs at 3 mW and 8 mW from the limits files.
* The static drop of both levels, which rests on that power.
* The GDS, in which the SRAM cells are empty, and DRC and LVS, which take the SRAMs as their LEF pins.

The worst setup and hold paths of signoff-1 and the clock insertion and skew do not pass through an SRAM, and
the cycle latencies and the geometry do not depend on the SRAM views.

Known limits
------------

* ``bench_pause_stopped`` (``signoff/pending``): the bench cannot see ``STATUS.stopped`` rising a few cycles
  early, so that part of the pause protocol rests on the Murphi model alone.
* The sign-off's DRC deck ran on 36 of the cluster's 80 windows and 116 of the top's 580 (signoff-1). The kit
  has no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no device, and at the top it
  did not look inside the cluster.
* In an abutted row the SoC cannot reach ``clk``, ``rst_n`` or the register port of any tile but the first
  (*What the SoC must route*).
* Two abutted tiles have not been checked for DRC or timed together, and the stream hop's margins above are
  sums of each tile's slack.
* A core reset of one tile alone reaches its neighbours asynchronously (*Resets*).
* The derated skew reading of both levels is not yet recorded.
* The drop is known only for the bump pattern at the tile's own origin.
* The tile's Liberty and LEF, stand-alone SDC and the flat timing report are not part of the hand-off yet.
* Power activity comes from a run without cell delays.
* The other open items of the design are in *Status* of the README.

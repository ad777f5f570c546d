Design review
=============

The architecture plan was reviewed before any design work by readers who had no part in it and worked only
from the requirements and the plan. Every finding came with a concrete failing case, and the plan was changed
as the table says. No requirement was eased. A second reading of the changed plan found five more cases (R1
to R5), and specifying the ports and registers brought up rows P1 to P6. The closure at the 54% outline and
the hand-off to chip integration brought up P7 and P8. The top floorplan, pin plan and abstract of release 1.1
(:doc:`floorplan`) changed the architecture, so the changed plan was read in the same way before the layout
work, and its findings are rows Q1 to Q5. Rows P9 and P10 came up while the abutment check was written. The
plan of the 1.0 GHz speed grade of release 1.3 was read in the same way, and its findings are rows G1 to G3.
The plan of the column derivative of release 1.4, the same RTL at 900 MHz laid out for tiles stacked north to
south, was read in the same way, and its findings are rows C1 to C5. The plan of revision 3 of the row
product, the metal-only ECO of release 1.5 that adds a clip flag to every cluster, was read in the same way,
and its findings are rows F1 to F8. The plan of the parity derivative of release 1.6, the row product with parity
in every SRAM, an error log at each level and the clip flag in its RTL, laid out again in the row tile's outline,
was read in the same way, and its findings are rows M1 to M4.

The last column names the test or run that covers each row and its result. The models are those described in
:doc:`shared_memory`, and the layout and check runs are recorded in ``runs/``. The bench runs are those of the
top-level testbench (``tb/README.rst``). All twelve pass at every level of the four products on the RTL of
release 1.7 in its release run signoff-10, whose gate simulation also passes them on the synthesized and final
netlists, and the bench caught 29 of 30 drawn mutants and 20 of 20 control mutants at each level. Where a row
says that a test passes on the RTL, that run is meant.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Slot A has R0 and R1 on bank 3 and the next slot B has R2 and R3 on bank 5. With the freeze placed a
       fixed two edges after evaluation, B's extra edge falls while B is still in the bank-side station, and
       R3 is lost or late. A slot held in the central station over a freeze is counted twice or not at all.
     - serious
     - Each slot carries its conflict count through the stations and keeps it while frozen. The controller
       keeps the frozen edges still owed and places a slot's edges right after that slot's own bank edge. A
       held slot is counted once.
     - ``test=conflicts`` (conflict_b2b) passes on the RTL, and fails when a held slot's frozen edges are
       taken from the central station. The stall-pipeline model (``make model``) runs without error, and the
       fixed freeze of the plan gives its counterexample (*Model checking* in :doc:`shared_memory`).
   * - D2
     - The stall register is set at edge 3 and the local copies at edge 4, so the first gated edge is 5, one
       after the bank edge. The bank-side station has already loaded the next slot, and the deferred request
       of the conflicting slot is held nowhere.
     - serious
     - A deferral register per port in the bank-side station, served during frozen edges (about 440 flops,
       counted in the top's size).
     - ``test=conflicts`` (conflict_all, all ten ports on one bank) passes on the RTL. The message model,
       which covers three ports only, runs without error, and the plan without deferral registers gives its
       counterexample.
   * - D3
     - With ``s_out_ready`` low and the output FIFO one short of full, a slot judged not full overflows it when
       earlier RO reads land. On the input, WI writes in two slots in a row with one word in the FIFO pop an
       empty FIFO, and every later sample lands one address off.
     - serious
     - Stream causes are judged when the WI or RO operation issues, against credits that count the accesses
       in flight. WI data leaves the FIFO when its request is formed. The output FIFO holds the RO reads in
       flight plus the stall latency.
     - ``test=streams`` (input gaps, ``s_out_ready`` low for 120 of every 200 cycles) passes on the RTL. The
       stall-pipeline model checks that no FIFO underflows or overflows and runs without error.
   * - D4
     - A program write over the register port lands on a fetch or replaces an instruction held in a frozen
       cycle. Pattern, loop and local-memory writes mid-loop do the same, a core cycle early or late across
       the crossing. Holding back ``reg_ack`` instead blocks the write that would stop the sequencer.
     - serious
     - These writes, and shared-bank access, take effect only while the tile is stopped. Otherwise the
       transfer completes without effect and sets ``STATUS.error``.
     - ``test=regs`` (each protected target written while the program runs) passes on the RTL, and fails
       with the pattern writes left unprotected.
   * - D5
     - A stop mid-loop leaves shared reads, multiplies and link words landing with no consumer, and the next
       operations read stale operands. A stop while frozen on an empty input FIFO leaves W and WI writes that
       land after the host's bank writes.
     - serious
     - Pause is a stall cause taken at a slot boundary. ``stopped`` is reported only when the stall holds and
       the bank stage has nothing deferred or waiting, and the host reaches the banks only then.
     - ``test=pause`` (pauses mid-loop compared with an uninterrupted run, and a reload after a stop taken
       on an empty input FIFO) passes on the RTL. The stall-pipeline model, which includes pauses with host
       accesses while stopped, runs without error. The bench cannot see ``stopped`` rise before the freeze
       and the bank stage are complete, so that part rests on the model alone (``bench_pause_stopped`` in
       ``signoff/pending``).
   * - D6
     - Nothing drives ``shm_wr_data``, so cluster 3's finished sum stays in ``alu0_q`` and the output stream
       is idle. ``u_hist`` can only be written over ``cfg_*``, and keeping the filter history there needs 24
       reads and 8 writes per 24-cycle frame on one port.
     - serious
     - 5:1 muxes also feed the shared-memory and local write data. Streaming history lives in a register
       file's circular window (24 of 32 entries), refilled from the shared return.
     - ``test=workload``, ``test=iir``, ``test=eq`` and ``test=paths`` pass on the RTL, word by word
       against the reference model.
   * - D7
     - With ``s_out_ready`` captured at the pin, ready of cycle *t* reaches the tile at edge *t+1*, too late to
       load the next word. The output repeats a word or drops valid every other cycle, and the equalizer's
       one word per cycle falls to half.
     - serious
     - ``s_out_ready`` drives the load enable of the ``s_out`` registers directly. The input keeps registered
       pins and a two-entry skid buffer.
     - ``test=eq`` (full rate, then random ``s_out_ready``) passes on the RTL, and fails with a registered
       ``s_out_ready``. The top's whole sign-off top-route-4 meets the 500 ps output budget in ``func`` mode
       (``slack`` and ``sdc`` pass).
   * - D8
     - The 265 x 177 um outline came from total area and the ratio. With the bank row upright (8.36 x 42 um
       macros) the spine is at least 46 um tall, the clusters become 122 x 65.5 um, and 20.7 um is left for
       the west column, the channel and the output strip, less than ``u_imem`` (16.72 x 84 um) needs with its
       halos.
     - serious
     - The outline is derived from widths and heights with halos stated, and only then locked as
       ``die_area_um2``.
     - the outline in :doc:`floorplan` is derived from widths and heights, and the floorplan check passes on
       run top-place-4. The top's goal figure is ``bench_mac_per_cycle`` (``designs/jinghu_dsp.json``), so
       the outline is not locked as ``die_area_um2``.
   * - D9
     - Over the clusters the top has only vertical M7, so at least 800 west-east top nets had to cross an
       upright bank row with about 913 horizontal tracks, 88% full before the grid's vias.
     - serious
     - A vertical spine with two columns of four banks facing a central station column, a horizontal plain
       channel between the north and south pairs, and the decompressor in the spine so that only the 128-bit
       instruction word crosses the channel.
     - run top-route-2 overflowed by 2,403 tracks in the west channel, because the placer split units across
       it. With the channel rows cut and each unit held to its column, run top-route-3 routes the whole
       netlist with no overflow and no router violation, and its congestion and crossing counts are in its
       record. The top's whole sign-off top-route-4 passes ``routing`` and ``drc``.
   * - D10
     - With the program counter held on a frozen edge, ``u_imem`` still reads, its output moves from
       instruction *P-1* to *P*, and *P-1* is lost while *P* issues twice. Dropping the macro enable instead
       gives X in the kit model.
     - minor
     - ``u_imem``, ``u_hist`` and ``u_coef`` are clocked through ``clock_gate`` cells that the local stall copy
       closes, and each read is captured on the next edge.
     - ``test=conflicts``, ``test=streams`` and ``test=pause``, which stall inside loops, pass on the RTL.
   * - D11
     - The kit's SRAM models OR each write into the old word and drive X after an idle edge, so every second
       pass over a circular buffer fails.
     - minor
     - The project simulates the macros with its own model of the same module and pins, with a plain write
       and read data valid only in the cycle after a read.
     - ``test=workload``, which rewrites its buffers, passes on the RTL, and on the cluster's synthesized
       and final netlists in run cluster-route-2, and on the top's synthesized and final netlists in run
       top-route-4 (``gatesim``).
   * - D12
     - The clusters leave reset two edges after the top. A transfer that waited through a core reset can
       reach a cluster port register still in reset, a one-cycle ``cfg_req`` is lost, and ``reg_ack`` never
       comes.
     - minor
     - ``cfg_req`` is a level held until ``cfg_ack``.
     - ``test=core_reset`` (a cluster write in the first ``reg_clk`` cycle after the reset) passes on the
       RTL.
   * - D13
     - A synchronously reset ``s_in_ready`` stays high until the next edge after ``rst_n`` falls, so a word is
       taken into a FIFO that is in reset.
     - minor
     - Each reset pin reaches only a two-stage synchronizer of its own clock. The synchronizer's output clears
       the ``s_in_ready``, ``s_out_valid`` and ``reg_ack`` registers at the next edge, the third with the pin
       low, and the logic behind each port enters reset one edge later, so a word or acknowledge at any edge
       up to that one is a normal transfer (*Resets* in :doc:`interface`). The outputs change only at clock
       edges, so a neighbour in a row never sees one fall inside a cycle. ``STATUS`` takes ``done`` and
       ``running`` from registers beside ``stopped``, so every value read is that of one core edge.
     - the bench's reset tests in ``test=core_reset`` (``rst_n`` at five points of the cycle with words offered
       and taken at both streams) and ``test=reg_reset`` (``reg_rst_n`` with a transfer waiting, an acknowledge
       due and ``reg_ack`` high), and its ``STATUS`` test over 189 program ends in ``test=regs``: they fail on
       the RTL of 34482b4 and pass on the mended RTL (``runs/reset-status-bench-1.rst``), and pass at every
       level of the four products in signoff-10. The crossing check of the sign-off passes the synchronizers.
   * - D14
     - A scan flop at the ``scan_en`` pin loads chain data during shift, so the rest of the tile sees
       ``scan_en`` change under it.
     - minor
     - ``clk`` and ``scan_en`` are exempt from the pin-register rule.
     - the shift simulation passes through every chain on the placed and routed netlists of both levels
       (runs scan-shift-1 and top-route-3).
   * - D15
     - Cluster 0 seeding its sum from ``link_in`` adds cluster 3's running sum, which arrives outside a seed
       cycle, into the next sample.
     - minor
     - An accumulation can start from zero.
     - ``test=workload`` passes on the RTL against the reference model.
   * - D16
     - Frames lengthened by stalls were still counted as 24 cycles, and "sample" was not defined for 32-bit
       I/Q words, so the throughput figures could not show a shortfall.
     - minor
     - The figures divide by elapsed ``clk`` cycles, stalls included. A sample is one 16-bit value and a
       channel one real sequence, the zero-coefficient slot is stated, and the multiplier takes either half of
       its operand.
     - ``test=workload`` passes with ``mac_per_cycle`` 4 and ``cycles_per_sample`` 3, and ``test=streams``
       gives the lower ``stalled_mac_per_cycle`` of 2.719, in the top's bench check and in run
       cluster-route-2.
   * - D17
     - Two link hops crossed the spine through strips with no tracks planned, and the link had no top
       register to time against.
     - minor
     - Link pins sit at each cluster's corner nearest the die centre, and the link is stated as the one
       cluster-to-cluster flop-to-flop path.
     - run bank-latency-1 measures 2 cycles on every link hop in RTL. Flat timing of both levels with
       extracted parasitics (flat-timing-1) meets setup and hold on every path, the link hops included.
       (``flat_timing`` in ``signoff/pending``).
   * - R1
     - A register-port access during a pause clocks an SRAM and replaces read data that the frozen pipeline
       still needs, in ``u_coef``, in ``u_imem``, or in a shared bank whose read is waiting for return station
       1. The program resumes on the host's word.
     - serious
     - Hold registers keep pending read data, and the macros are clocked for configuration accesses while the
       tile is stopped.
     - ``test=pause`` (reads of used words and writes of spare words during mid-loop pauses) passes on the
       RTL, for ``u_coef`` and ``u_imem`` too. For the shared banks, both models run without error and the
       plan without keep registers gives a counterexample in each.
   * - R2
     - The input stalls while its FIFO holds no more words than the WI writes in flight, so the last word of a
       burst never satisfies it and the tile hangs until a word arrives that no operation needs.
     - serious
     - The latched input cause is released when the FIFO holds at least as many words as the issued WI
       operations whose words have not left it, and no WI request formed before the freeze takes effect.
     - ``test=pause`` (a stop on an empty input FIFO) and ``test=streams`` pass on the RTL. The
       stall-pipeline model runs without error, and the plan's input rule gives its liveness counterexample.
   * - R3
     - A register-port read of a memory that the running program owns had no defined result, and a read that
       waited for the port could keep the pause write from being issued.
     - serious
     - Reads of single-port arrays while the tile is not stopped return 0 and set the sticky error.
     - ``test=regs`` (each array read while the program runs) passes on the RTL, and fails with the
       shared-memory reads left unprotected.
   * - R4
     - A synchronous reset does not reach registers whose clock the stall has closed, so a core reset during
       a freeze leaves operations in flight.
     - serious
     - The clock gates that the stall controls are forced open during reset, and reset clears every
       operation in flight.
     - ``test=core_reset`` (resets during a pause, an output stall and conflict freezes) passes on the RTL.
       Run reset-x-1 resets the top from an all-unknown state, the stall included, and leaves no control
       output unknown on the RTL and the synthesized, placed and routed netlists of both levels
       (top-route-3). The models leave reset out.
   * - R5
     - The top's IR-drop analysis had no load for the four clusters, so it checked the top grid against the
       top's own cells and macros only.
     - serious
     - The top's analysis carries each cluster's own workload power, SRAMs included, which the sign-off
       command takes from the cluster's own run by default.
     - the top's whole sign-off top-route-4 reads a static drop of 1.47% (share 2.0%) with 77.8 mW, of
       which 69.5 mW is macro power: each cluster's own workload power from its whole run (8.89 mW, SRAMs
       included) and the top's SRAMs. The cluster's own drop is 0.23% (share 1.0%).
   * - P1
     - The host sees ``reg_ack`` at edge *e* and lowers ``reg_req``, but the pin register captured
       ``reg_req`` still high at *e*. A port that acts on every registered request starts the same transfer
       again and acknowledges it, and the host takes that acknowledge as the answer to its next request.
     - minor
     - The port ignores the registered request in the cycle after its ``reg_ack``, and a request held past
       that cycle is a new transfer, as :doc:`interface` states.
     - ``test=regs`` (single and back-to-back transfers in both domains) passes on the RTL.
   * - P2
     - Read as "the pause has been reported", ``STATUS.stopped`` is 0 while the tile is idle or done, so a host
       that checks it before loading a program waits forever.
     - minor
     - ``stopped`` is 1 whenever the tile is stopped in the sense of the access rules (idle, done, or paused
       with the pause reported).
     - ``test=regs``, and ``STATUS`` reads during pauses in ``test=pause``, pass on the RTL.
   * - P3
     - The pause is a level set by every ``CTRL`` write. A host that pauses, loads, and clears an error with a
       write of 4 also clears the pause, the tile resumes, and the rest of the load is rejected.
     - minor
     - No change to the register, which keeps the pause one level the host always knows. :doc:`interface`
       states that every ``CTRL`` write sets it.
     - ``test=pause`` (a clear of the error with the pause kept) passes on the RTL.
   * - P4
     - The host writes words 0 to 2 of an instruction and then word 3, and ``rst_n`` falls while word 3
       crosses. The waiting transfer is carried out after the reset on a cleared staging register, and the
       instruction keeps zeros in bits 95:0. A start caught the same way starts the program after the reset.
     - minor
     - None in the hardware, because transfers that wait through a core reset must complete after it.
       :doc:`interface` states the outcome, and the host writes whole instructions again after a core reset.
     - ``test=core_reset`` (an ``IMEM`` load cut by the reset) passes on the RTL.
   * - P5
     - ``STATUS`` changes from running (0x1) to stopped and done (0x6), and ``PORT_STATUS`` bits 4:1 pass four
       separate synchronizers, so a read at that moment can show 0x0 or 0x7.
     - minor
     - None in the hardware, because these bits are only a view from the port's side. :doc:`interface`
       states that they can mix and that decisions come from ``STATUS``.
     - ``test=core_reset`` (the port's own words read during the reset) passes on the RTL.
   * - P6
     - A scan chain that passes from ``reg_clk`` flops to ``clk`` flops in shift mode launches from the small
       ``reg_clk`` tree well before the capturing ``clk`` edge, which can arrive up to the core insertion delay
       later, and shift fails hold.
     - minor
     - The ``reg_clk`` flops form one run in the middle of one chain, with a lockup latch at each change of
       clock.
     - run top-place-1 failed on a chain that crossed clocks (``scan_in[0]`` into a ``reg_clk`` flop,
       -567.8 ps), and runs top-place-2 and top-place-3 place the run behind lockup latches. Run
       scan-shift-1 shifts all eight chains of the top's placed netlist through them with the two clocks in
       phase. Shift-mode hold on the routed top is met in the whole sign-off top-route-4 and in flat timing
       (flat-timing-1, 30.6 ps at SS and 8.2 ps at FF).
   * - P7
     - In a row of abutted tiles the west edge meets the neighbour's east strip, so a pin on the west edge can
       be reached only on the first tile of the row. The core clock and its reset entered on the west edge at
       the south-west corner, and the register port and the sample input on the west edge.
     - major
     - Closed in release 1.1. The top is laid out again from its data flow (:doc:`floorplan`), which leaves the
       west channel room. ``clk`` and ``rst_n`` enter on the south edge at the corner. The register port stays
       on the west edge, low, and each tile keeps a corridor in its east strip through which the SoC reaches
       its east neighbour's register pins on M4 and M5. The abstract leaves the corridor open. The sample
       input meets the neighbour's sample output pin for pin. Feedthrough ports were not chosen, since they
       would change the frozen RTL.
     - abutment check (``make check-abutment``) on the hand-off views of run signoff-3 (``runs/handoff-2.rst``):
       two tiles at zero gap route with no violation, and the stream hop has 400.9 ps of setup at SS and
       76.3 ps of hold at FF; ``make check-abutment-bad`` fails a register pin moved behind the neighbour's
       strip. Release 1.0's tries are in ``runs/outline-54.rst`` (top-route-10).
   * - P8
     - Under the router the SDC's mean clock arrival counted the SRAM clock pins as registers, since the kit's
       SRAM views do not mark the cell as a macro, and took one of them as the port reference, 13 ps before
       the mean at FF. Hold repair padded every input port path for it, and the cluster lost 48 ps of setup.
     - minor
     - The flow reads copies of the SRAM views marked as macros (``flow/layout.mk``).
     - run cluster-route-5 (+20.4 ps of setup at sign-off) against cluster-route-8 (+63.5 ps), recorded in
       ``runs/outline-54.rst``.
   * - Q1
     - The plan gives pin positions off the routing tracks. M4 and M5 tracks lie at 0.012 + 0.048k um, and a
       register pin at y = 3.000, the stream pins at 93.600, ``clk`` at x = 2.0 and ``rst_n`` at 2.3 all
       fall between tracks, so a wire of the SoC reaches them off their centres or the layout differs from
       the plan that the corridor and the abutment checks read.
     - minor
     - The pins are placed by ``place_pin``, which puts each on the nearest track of its layer. The
       documents give the positions from the routed DEF (:doc:`integration`), and the floorplan check holds
       every signal pin's centre on a track of its layer.
     - floorplan check of run top-route-13 (``runs/abutted-row.rst``)
   * - Q2
     - The plan says the corridor is 21 um clear of the sample output pins. It ends at y = 17.28 um and
       ``s_out`` starts at 93.6 um, 76.3 um above it.
     - minor
     - Corrected in :doc:`floorplan`.
     - the corridor check reads the real box (floorplan check of run top-route-13)
   * - Q3
     - The corridor is blocked to the tile's router on M4 and M5 only, yet the abstract is said to leave it
       open on M1 to M6. The tile's router can still run M3 or M6 wires through the corridor, and the abstract
       then shows them.
     - minor
     - The corridor is blocked to the tile on M3 to M6. It holds no rows, so M1 and M2 carry only the rail
       of the row above it, along its north edge. The SoC routes in it on M4 and M5.
     - floorplan check of run top-route-13, which finds no tile shape on M4 or M5 in the corridor, and the
       abutment check, which reports obstructions of the abstract inside it
   * - Q4
     - The instruction memory's body was centred on the spine, but its footprint counts the hold-buffer
       strip in front of its west pin edge, so the lanes beside it were 28.0 and 32.3 um wide, and the narrower
       west lane carries its 267 pins and the two north-west banks' 150.
     - minor
     - The memory moves 2.15 um east, so both lanes are 30.15 um wide.
     - placement of run top-route-13 (``runs/abutted-row.rst``)
   * - Q5
     - The M8 and M9 straps (1.6 um every 10.8 um from an offset of 4.0 um) do not fit the outline in whole
       pairs. The last M9 VSS strap would end 1.24 um past the east edge and the last M8 VSS strap 0.16 um
       past the north edge.
     - minor
     - None in the grid. The grid generator leaves out a strap that does not fit the core, so every M8 and
       M9 strap and every supply pin lies inside the outline (26 VDD and 27 VSS straps on M9). The sign-off's
       bumps stand on straps that exist, and :doc:`integration` lists the straps as built.
     - read-back of the abstract (``make check-handoff``) and the power check of the whole sign-off
   * - P9
     - The tile is 288.36 um wide, 6,007.5 pitches of M5. In an abutted row every second tile has its
       south-edge M5 pins half a pitch off the row's M5 tracks, and the router found no access point on
       ``clk`` and ``rst_n`` of the east tile.
     - major
     - The pins on the south edge (``clk``, ``rst_n`` and the scan ports) are on M3, whose 0.036 um pitch
       divides the width (8,010 pitches), so they stay on the row's tracks in every tile.
     - abutment check (``make check-abutment``) on the hand-off views of run signoff-3
   * - P10
     - An abstract with obstructions only where the tile has shapes, grown by one spacing, leaves gaps between
       the tile's wires. In a row the router reached a register pin moved up the west edge to y = 60 um
       through the west neighbour's east strip, between that tile's wires, so an SoC router could run its
       nets among a tile's wires on every layer.
     - minor
     - The abstract closes M1 to M7 over the whole outline but for the corridor on M3 to M6. M8 keeps its
       straps' shapes and M9 has the straps as pins, so the bands between the straps stay open
       (``flow/tile_views.tcl``, :doc:`integration`).
     - ``make check-abutment-bad`` on the hand-off views of run signoff-3 fails on the moved pin alone
       (``runs/abutted-row.rst``, ``runs/handoff-2.rst``)
   * - G1
     - The partition budget is a typed number. Both cluster SDCs give the top 778 ps outside each port
       (1111 - 33 - 300). Kept with ``clk`` at 1.000 ns, that leaves the cluster 189 ps instead of 300, and its
       inputs fail by up to 60.9 ps (the shared-memory inputs, which have +50.1 ps in 1.2). Closing them by
       shortening the path from pin to register would cost about 36 ps of hold at FF, where those inputs have
       18.3 ps.
     - serious
     - The constraints compute the outside delay from the period, ``clk_period - 33 - 300``: 667 ps at
       1.000 ns, and the cluster keeps its 300 ps. The plan lists the budget among the figures that follow the
       grade (*Speed grades and the clk period* in :doc:`constraints`), and the grade's cluster sign-off
       configuration gives the same 0.667 ns.
     - the grade's cluster input and output slacks per interface, beside 1.2's of signoff-4, in *Partition
       budgets* of :doc:`integration`: ``scripts/port_slacks.tcl`` on the routed layouts of
       1ghz-cluster-route-1 and 1ghz-top-route-2 gives the inputs at least +58.4 ps of setup at SS and
       +6.8 ps of hold at FF (shared memory +60.6 / +10.8 ps) and the outputs at least +86.6 / +42.4 ps. The
       sign-off 1ghz-signoff-1 passes ``dsp_cluster-1ghz`` against the 0.667 ns budget (setup +51.0 ps at
       SS, hold +6.7 ps at FF); it gives no slack per interface.
   * - G2
     - The critical loop can close by threshold voltage and sizing only. The ALU's result register through
       the 6:1 operand mux and the adder back into a result register is one cycle by the specification:
       useful skew cancels around a loop, and a pipeline stage would change a cycle count. Flat timing of 1.2
       (+41.3 ps at 1.111 ns, signoff-4) leaves the worst path at about -70 ps at 1.000 ns. The 900 MHz
       cluster is 89% RVT and 2.8% SLVT (base-2) against the SLVT cap of 28%.
     - serious
     - The plan names the loop and closes it by threshold voltage and sizing (``flow/vt_policy.tcl``, set for
       the grade's cluster in ``flow/dsp_cluster/1ghz.tcl``). The first run at 1.000 ns takes the loop's
       cones to SLVT before timing-driven placement and measures the loop before anything else.
     - run 1ghz-cluster-place-1: with its cones on SLVT (2,975 cells, 24.2%) the loop has +113.1 ps of setup
       at SS on the first placement, and +82.8 ps after repair has given back all but 2.9% SLVT. Run
       1ghz-cluster-route-1: the routed loop has +47.9 ps, the cluster 3.5% SLVT. Flat timing of the grade
       (1ghz-top-route-2): setup +35.5 ps at SS, inside the cluster from ``shm_q[19]`` to ``alu2_q``, not on
       the loop. Sign-off 1ghz-signoff-1: cluster setup +51.0 ps at SS.
   * - G3
     - The skew budget has 9.3 ps left and the plan spent it twice. The derated spread is 90.7 of 100 ps
       (handoff-3). Moving the cluster clock pins 0.432 um in 1.2 took it from 77.2 to 90.7 ps, and the plan
       allowed both a new cluster outline and useful skew.
     - minor
     - The grade keeps the cluster outline, its clock pin and the top's hand-placed trunk and H-tree. It pulls
       in the latest sink, ``u_stream_in.entry_q`` in the west column, first, with a clock tap of its own
       (*Clock* in :doc:`floorplan`), and uses no more deliberate skew than the measured headroom. It uses
       none.
     - flat timing of the grade (1ghz-top-route-2): insertion 373.2 ps, skew 35.9 ps and derated spread
       88.1 ps at SS, the latest arrival at ``u_shm.u_bank_stage.deferral_data[98]``, and flat hold +5.8 ps
       at FF. The tap's first try (1ghz-top-route-1) left the column latest, at 94.1 ps.
   * - C1
     - A 1:1.5 tile of 192.24 x 288.36 um, the row tile turned upright, is 6,007.5 pitches of M4 tall, the
       layer of the west pins. In a column every second tile's west pins would stand half a pitch off the
       SoC's M4 tracks, the fault of row P9 on the other axis.
     - serious
     - The height is a whole multiple of 2.16 um, the least length that is a whole number of row pairs and of
       M4 pitches, and the width a whole number of sites at 1:1.5 within one site: 190.08 x 285.12 um, 5,940
       M4 and 4,455 M6 pitches tall (``flow/jinghu_dsp/col.tcl``, *Column derivative* in :doc:`floorplan`).
       The floorplan check holds the derivative's tile to a whole number of pitches of its west pins' layers.
     - floorplan check of the final tile of col-top-route-4 in the own checks of col-signoff-3: 5,940 M4
       pitches, 34 ``s_out`` pins at the x and on the layer of their ``s_in`` pins; ``make
       check-floorplan-col-bad`` fails a tile 288.360 um tall. Abutment check of two tiles stacked north to
       south in col-handoff-1: all 104 west pins of each tile routed from the column's west boundary on their
       M4 tracks, 242 nets with 0 violations after detailed route and in its DRC check.
   * - C2
     - The plan guessed the cluster's outline for the column tile instead of deriving it from the routed
       content. A guessed outline misses the floorplan check's window of 54%: the row cluster's first outline,
       taken from the placed cells, measured 51.3% routed (signoff-1). Nor did the plan size the west column
       by what the west pins need.
     - serious
     - The outline is derived from the routed content of the row cluster at 54%: 3,231 um2 in run base-2 need a
       core of 5,983 um2, which at a height of 118.80 um (55 x 2.16 um) gives 53.568 x 118.800 um,
       6,363.9 um2, 36.1 um2 under the goal of at most 6,400 um2 (``flow/dsp_cluster/col.tcl``). The west
       column holds only the register port and the reset synchronizers and shrinks to 6.48 um.
     - floorplan check of the routed column cluster col-cluster-route-3: 53.78% of its core of 5,996.2 um2,
       inside 53.5% to 54.5%. Sign-off col-signoff-3 passes ``dsp_cluster-col`` with a die of 6,363.9 um2
       against the goal of 6,400 um2 and ``jinghu_dsp-col`` with 54,195.6 um2 against 55,435 um2.
   * - C3
     - A bank column that stacks its four banks at the halos' spacing closes the passage where the west
       channel meets the spine, since the banks block M1 to M4.
     - minor
     - The second and third bank of each column stand 10.848 um apart, level with the channel of 10.824 um,
       and the other gaps stay at 4.032 um (``bank_rows`` in ``flow/jinghu_dsp/col.tcl``). The clock trunk's buffer
       along the channel stands in the west passage.
     - channel traffic on the global route of the derivative's tile, col-top-route-4: 114 nets across the
       west channel, whose worst edge in the passage at its east mouth uses 4 of 8 tracks (50.0%), and no
       gcell edge over its adjusted capacity (``runs/col-top-route-1.rst``).
   * - C4
     - Scan pins on the west edge far from the flops where the chains begin and end need long wires. In the
       row tile a scan input far from its chain's first flop was wired round the south-west cluster through
       the channel and missed setup in the functional mode by 285 ps (run top-route-3).
     - minor
     - The chains are cut into bands from south to north (``scan_band_axis y``, ``flow/scan_stitch.tcl``), so
       that each starts and ends near the west edge, and the scan pins stand where they do: ``scan_in[1:0]``
       at the south strip's west end, ``scan_in[7:6]`` at the north strip's, and ``scan_in[5:2]``,
       ``scan_en`` and every ``scan_out`` at the channel's west mouth.
     - port slacks of the tile's own ports on col-top-route-4 (own checks of col-signoff-3): scan inputs
       +302.4 ps of setup at SS and +15.9 ps of hold at FF, scan outputs +107.3 and +74.4 ps
       (:doc:`integration`). Flat timing of both levels in col-signoff-3: ``func`` setup +48.1 ps at SS and
       hold +10.7 ps at FF, ``shift`` setup +195.4 ps at SS and hold +10.7 ps at FF; the scan shift passes
       through all eight chains of the final netlist.
   * - C5
     - The tile's height, 285.12 um, is not a multiple of the 50 um bump pitch, so one bump grid over a column
       puts each tile's bumps at another offset, and a drop read at one offset does not hold for the others.
     - minor
     - The integration guide states where the grid's supply pins are, every M9 strap over its whole length
       from the south edge to the north edge, and with which supply points the drop was read: a 4 x 6 grid of
       50 um centred on the die (``[power]`` in ``signoff/jinghu_dsp-col.toml``). It states that each tile of a
       column sees its own offset and that the drop has to be read again for the SoC's.
     - *Supply of the column tile* in :doc:`integration`; the sign-off col-signoff-3 reads the top's drop at
       1.397% from those 48 points (share 2.0%).
   * - F1
     - The top starts a cluster transfer only for the configuration array and the configuration registers
       below 0x270, so a host read of 0x4270 after a clip returns 0 from the top and never reaches the flag.
     - serious
     - The top's configuration-register decode gains 0x270 in the top's change list (a spare OAI21 ORs the
       0x270 term into the decode net, whose two loads are the transfer start and the write protection), so a
       read is served while the program runs and a write is refused then, as for every configuration register
       (``eco/clip_flag/jinghu_dsp.changes``, *Clip flag* in :doc:`spec`).
     - bench ``test=regs`` on the patched RTL and in gate simulation of the ECO'd top's final netlist
       (``jinghu_dsp-rev3`` in rev3-signoff-1): reads of ``CLIP`` in every cluster while running, and a write
       while running refused with ``STATUS.error``. ``equiv`` and ``rtl`` prove the ECO'd top equal to the
       patched RTL, 5,109 registers.
   * - F2
     - Flops on the ALUs' gated clocks lose clears while frozen or idle, keep a last clipping ``adds`` and set
       the flag again after every clear, and a bare OR of the clamp selects sets the flag for an idle ALU whose
       function field still holds ``adds``.
     - serious
     - Every new flop is on the ungated ``clk``, on the nearest leaf net that clocks registers, and each ALU's
       clamp select is ANDed with that ALU's clock-gate enable (the net that drives the gate's ``ENA``).
     - ``test=regs``: a clamping operation held in E over 36 frozen edges, and idle ALUs holding a clamping
       operation, never set the flag; ``clocks`` in rev3-signoff-1: 3,604 clock pins, all on ``clk``;
       ``equiv`` proves each clip register's next state. Leaf sinks and slew before and after in
       ``runs/rev3-eco-1.rst``.
   * - F3
     - A clear by write, about 30 core edges after the read, wipes every clip in between while samples stream.
     - serious
     - The read that returns the flag clears it on its completing edge, and a clip registered on that edge sets
       it again, so every clip between two reads is reported by exactly one read. A register-port reset that
       cuts a read in flight loses that one report, which :doc:`interface` states.
     - ``test=regs``: the release of a clamping step swept one ``clk`` edge per trial across each ``reg_clk``
       phase, so one trial puts the clip on the read's own edge, and the next read returns it; the
       reference model follows the same edges (``model/tests/test_clip.py`` in the patch).
   * - F4
     - A spare flop's asynchronous reset gives the register an asynchronous reset that the RTL lacks, and the
       sign-off's ``equiv`` compares each register's reset.
     - serious
     - Each used spare flop's ``RESETN`` leaves its group's low tie for the group's high tie, and the flag's
       synchronous reset is built into ``D`` by the AOI21 that forms it (*A functional ECO with flip-flops* in
       :doc:`eco`).
     - ``equiv`` and ``rtl`` of ``dsp_cluster-rev3`` in rev3-signoff-1: 3,602 of 3,602 registers' resets and
       sets and 3,604 of 3,604 next states proved. The four-state reset check reads ``CLIP`` of every
       cluster after reset as 0; ``make check-reset-x-clip-bad`` fails a ``CLIP`` read of a register without
       reset.
   * - F5
     - Delay flops with no RTL counterpart are extra state that ``equiv`` and the bench's RTL checks reject,
       and a flag set "one cycle late" without the RTL saying so differs from the specification.
     - serious
     - The design patch writes the three clip registers and the flag, exactly the flops that the ECO builds,
       and the specification says that the flag is set one edge after the clipping result lands.
     - ``equiv`` and ``rtl`` pass at both levels of rev3-signoff-1, with the pairing of spare flops and RTL
       registers given in :doc:`eco`; bench and gate simulation pass on both levels.
   * - F6
     - The ECO stage starts from the base's routed database and writes one folder, so revision 3 in the same
       folder would replace revision 2 under revision 2's sign-off, and revision 3's ``ID`` would need a spare
       gate.
     - minor
     - Revision 3 builds into ``build/<level>/rev3`` from revision 2's routed databases (``flow/eco.mk``), and
       ``ID`` bit 0 is turned on by moving back the two pins that revision 2 moved, with no spare gate.
     - revision 2's, the grade's and the column derivative's layouts and netlists byte for byte as in
       signoff-6 after the last change to the make files, in the release run signoff-8, which signs off all
       eight configurations; ``ID`` reads 0x4A480003 in ``test=regs`` on the ECO'd top's netlist.
   * - F7
     - ``cfg_rdata`` is a register inside the cluster, so the read term must go to its ``D`` input under its reset
       and enable, and the path that is timed is internal.
     - minor
     - The read term is ORed into the ``D`` of ``cfg_rdata[0]``'s register, where the base's ``D`` is 0 on a read
       of 0x270 and under reset. The port budget of 778 ps is unchanged.
     - ``cfg_rdata[0]`` ``D``: setup +88.2 ps at SS (148.5 before), hold +46.5 ps at FF (45.6 before)
       (``runs/rev3-eco-1.rst``); port slacks of the ECO'd cluster against the 778 ps budget, configuration
       outputs +118.0 ps at SS (own checks of rev3-signoff-1).
   * - F8
     - The locked bench cannot pass quite unchanged (its ``ID`` value, and 0x270 read as unmapped), and mutants
       are drawn at random, so the new logic may draw none.
     - minor
     - The patch names each forced change, and the flag test runs in ``test=regs``, since the bench's twelve
       runs are taken.
     - the locked bench on the patched RTL fails only its ``ID`` checks; the default draw puts no mutant in the
       new logic (29 of 30 and 20 of 20 at each level in rev3-signoff-1); the draws of seeds 1, 6 and 7 put five
       mutants there, and ``test=regs`` catches all five.
   * - M1
     - With one inject bit for the lowest and one for the highest slice of an instruction, parity bits 1 to 6
       are always formed from the data, so no test can make an error in slices 1 to 6, and a log that reports
       slice 3 as slice 2 goes unseen.
     - minor
     - ``PERR_CTRL`` has one inject bit for each stored parity bit of its level: bits 2:1 for the halves of a
       32-bit word and, at the top, bits 15:8 for the eight slices of an instruction (*Error log* in
       :doc:`spec`).
     - ``test=regs`` on the derivative injects an error in every half of every cluster SRAM and bank and in
       every slice 0 to 7 of ``IMEM``, each found by a register-port read and by a program read or fetch, with
       the memory, word and half or slice of ``PERR`` compared; it passes in the bench of both levels of
       par-signoff-1 and signoff-9, and drawn mutants of the parity logic are listed in par-mutants-1.
   * - M2
     - ``fir11`` reads cluster 0's shared words 800 to 810, which neither ``WI`` nor its setup writes, so with
       checking on the workload run reads unknown parity and cannot end with no error, and that run also
       gives the throughput and the power.
     - minor
     - The derivative's bench writes every word that the program reads, all 2048 shared words, the 256
       instructions and every local SRAM word included, before it turns checking on, a change that the
       function forces and that the patch names.
     - ``test=workload`` on the derivative runs with checking on at every level and reads ``PERR`` as 0 at the
       top and in each cluster at its end, with the row product's cycle count (2,486 cycles) and power
       taken on it: 8.646 mW for the cluster and 80.24 mW for the tile at TT (par-signoff-1).
   * - M3
     - With the wider clusters and banks, each lane beside ``u_imem`` is about 26.6 um wide, and the parity
       macro beside it with its halos and pin strip would leave about 14 um for about 450 pins, where a 28 um
       lane with 417 pins was already rejected for the row tile.
     - minor
     - ``u_imem.u_parity`` stands in the south half of the station column with its pins toward the channel,
       and the lanes' global-route usage is read at the first top placement.
     - the derivative's first top placement par-top-route-1 (:doc:`floorplan`): 13 tracks over on 13 edges,
       12 on the instruction memory's west pin edge, no lane closed; the global route of par-top-route-2 has
       no edge over and its tightest area is 121% (the row tile's 122% at the same place), and the tile
       routes with 0 violations.
   * - M4
     - Forwarding 0x271 makes a write to ``PERR`` while running set ``STATUS.error``, as for ``CLIP``, while the
       plan said it completes without effect, and the top's own 0x0032 and 0x0033 had no rule.
     - minor
     - A write to ``PERR`` never takes effect at either level and sets ``STATUS.error`` while the tile is not
       stopped. ``PERR_CTRL`` at both levels takes writes only while the tile is stopped and refuses them
       otherwise (*Access rules* in :doc:`spec`).
     - ``test=regs`` on the derivative writes both registers of the top and of a cluster while stopped
       (``PERR_CTRL`` takes the write, ``PERR`` does not) and while the program runs (no effect, ``STATUS.error``
       set); it passes in the bench of both levels of par-signoff-1.

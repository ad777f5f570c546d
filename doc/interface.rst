Ports and registers
===================

``jinghu_dsp`` meets the rest of the SoC at four interfaces. Samples enter on a 32-bit I/Q stream at the west
edge and leave on a second one at the east edge, both in the ``clk`` domain. A request/acknowledge register port
in its own ``reg_clk`` domain, also on the west edge, loads programs and patterns and controls the sequencer.
The scan ports sit on the south edge. Everything a testbench or an integrator can observe at these pins is
described here, with the outcome wherever two requests can meet on one address or resource. The operation
word, latencies, instruction word, register map and access rules are in :doc:`spec`, and the shared-memory
pipeline with its stall protocol is in :doc:`shared_memory`. We cite those documents rather than repeat them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - pin register
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - no
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``, asynchronous
     - ``sync_2ff`` (``u_rst_sync``)
     - core reset, active low
   * - ``s_in_valid``
     - in
     - 1
     - ``clk``
     - yes
     - an input word is offered
   * - ``s_in_data``
     - in
     - 32
     - ``clk``
     - yes
     - input word, I in bits 31:16, Q in bits 15:0
   * - ``s_in_ready``
     - out
     - 1
     - ``clk``
     - yes, cleared by the synchronized ``rst_n``
     - the tile takes the offered word
   * - ``s_out_valid``
     - out
     - 1
     - ``clk``
     - yes, cleared by the synchronized ``rst_n``
     - an output word is offered
   * - ``s_out_data``
     - out
     - 32
     - ``clk``
     - yes
     - output word, I in bits 31:16, Q in bits 15:0
   * - ``s_out_ready``
     - in
     - 1
     - ``clk``
     - no
     - the sink takes the offered word
   * - ``reg_clk``
     - in
     - 1
     -
     - no
     - register-port clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``, asynchronous
     - ``sync_2ff`` (``u_reg_rst_sync``)
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - yes
     - a transfer is requested, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - yes
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - yes
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - yes
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - yes, cleared by the synchronized ``reg_rst_n``
     - the transfer is complete, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - yes
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - no
     - 1 selects scan shift
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``reg_clk`` in shift
     - first flop of each chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``reg_clk`` in shift
     - last flop of each chain
     - scan chain outputs

Every stream and register-port pin is captured or driven by a register right at the pin, except
``s_out_ready``, which drives the load enable of the ``s_out`` registers directly so that the output can move
one word every cycle. No output follows an input combinationally, and each reset pin reaches only its
synchronizer, so every output changes only at an edge of its own clock.

The external budgets of every port, in both modes, are in *Top budgets* of :doc:`constraints`.

Sample streams
--------------

Both streams use the same handshake. A word moves on a rising ``clk`` edge at which valid and ready are both
high. Each word carries two 16-bit samples, I in bits 31:16 and Q in bits 15:0. The program moves words
between the stream FIFOs and shared memory with its WI and RO operations (see *Shared memory and streams* in
:doc:`spec`).

Input
~~~~~

* The tile takes a word at exactly the edges where ``s_in_valid`` and ``s_in_ready`` are both high. It places
  no rule on the source beyond that, so the source may withdraw or change a word at any edge where
  ``s_in_ready`` was low.
* ``s_in_ready`` comes from a register and never depends on ``s_in_valid`` in the same cycle. A two-entry skid
  buffer behind the pin registers takes the words that arrive before a falling ready reaches the source, so
  every word taken is kept.
* The input FIFO holds eight words and the output FIFO ten. ``s_in_ready`` is low during a core reset, and
  after every edge at which the words taken before it and not yet passed to shared memory, plus one if
  ``s_in_ready`` was high at that edge, number eight or more, so with seven words held and none arriving it is
  high in every second cycle. It rises again by the second edge after a WI operation takes a word. With no WI
  operation the tile takes exactly eight words.
* The input FIFO keeps accepting words while the tile is idle, done or paused.
* Words are kept in arrival order, and each WI operation takes the oldest.

Output
~~~~~~

* ``s_out_valid`` and ``s_out_data`` come from registers that load the next word from the output FIFO on
  every edge where ``s_out_ready`` is high or ``s_out_valid`` is low. After a transfer the next word, if there
  is one, is offered in the following cycle.
* While ``s_out_valid`` is high and ``s_out_ready`` is low, ``s_out_valid`` and ``s_out_data`` hold.
* The sink may raise ``s_out_ready`` before ``s_out_valid`` and may lower it at any edge.
* Words leave in the issue order of their RO operations. The FIFO keeps delivering while the tile is paused,
  done or idle.

Empty and full
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - condition
     - at the ports
     - in the program
   * - input FIFO full
     - ``s_in_ready`` low until a WI operation takes a word
     - WI operations go on
   * - input FIFO without a word for an issued WI
     - ``s_in_ready`` high
     - the tile stalls until the FIFO holds a word for every issued WI still waiting, and then resumes
   * - output FIFO full
     - ``s_out_valid`` high, the word held until the sink takes it
     - an RO that finds no room for itself and the RO reads in flight stalls the tile until the sink makes room
   * - output FIFO empty
     - ``s_out_valid`` low
     - RO operations go on

A stalled tile never waits for a word or for room beyond what its issued WI and RO operations need, so the
last word of a burst always releases it. The words written to shared memory and the words delivered at
``s_out`` are the same as in a run without stream stalls, and only their timing differs. The credit rules that
place the frozen edges are in :doc:`shared_memory`.

``CTRL.start`` does not flush either FIFO. Words left in the input FIFO when a program ends are taken by the
next program's WI operations, and the output FIFO keeps draining after ``done``. Only a core reset empties the
FIFOs. When ``STATUS.done`` rises, every RO word of the program is in the output FIFO or already delivered.

Register port
-------------

Transfers
~~~~~~~~~

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it sees
``reg_ack`` high. ``reg_ack`` is high for exactly one ``reg_clk`` cycle, and the transfer ends at the edge that
closes that cycle. In the ``reg_ack`` cycle ``reg_rdata`` holds the read data of a read and 0 after a write.
If ``reg_req`` is still high in the next cycle, that cycle begins a new transfer with the fields then on the
port, so transfers can follow back to back. ``reg_rdata`` carries no meaning while ``reg_ack`` is low.

.. list-table::
   :header-rows: 1

   * - addresses
     - targets
     - ``reg_ack``
   * - 0x0000 to 0x000F
     - ``ID``, ``PORT_STATUS``, ``SCRATCH``, unmapped words, all in the ``reg_clk`` domain
     - in the second cycle after the one in which the transfer begins
   * - 0x0010 to 0xFFFF
     - core-domain registers, memories and unmapped words
     - within 16 ``reg_clk`` cycles of the cycle in which the transfer begins, with ``clk`` running at its
       functional period and the core out of reset

Transfers are served one at a time in the order issued, and each takes effect in the core before its
``reg_ack``. A read after a write sees the write, and a ``STATUS`` read after any transfer sees the error bit
that transfer set. A read of a register that the running program changes (``PC``, ``STATUS``, the counters)
returns its value at one core edge during the transfer, and so does a read of ``CLIP``.

Registers
~~~~~~~~~

The register map, the cluster configuration map and the access rules are in *Register port* and *Access rules*
of :doc:`spec`. The map leaves the following points open, and they are settled here.

.. list-table::
   :header-rows: 1

   * - register
     - behaviour
   * - every RW register
     - reads back the written bits in its own width, higher bits 0. The widths are those of the map, 8 bits for
       ``LOOPk_START`` and ``LOOPk_END``, those of the windows below, and 32 bits for the rest.
   * - read-only registers, unmapped words
     - a write completes without effect and does not set ``STATUS.error``, except a write to ``CLIP`` while
       the tile is not stopped
   * - ``ID``
     - the RTL sets the revision in bits 7:0, so that software can tell apart designs of one product with
       different registers. The frozen RTL in ``rtl/`` is revision 1, and the clip flag's patch
       (``eco/clip_flag/design.patch``) makes it revision 3, which adds ``CLIP``. The parity derivative, which
       applies that patch and its own (``variants/par/design.patch``), is product 0x01, revision 1. The
       1.0 GHz grade and the column derivative both read 0x4A480001, so software cannot tell them apart by
       ``ID``. Revision 2 (0x4A480002), a metal-only ECO of release 1.2 that changed ``ID`` alone, is no longer
       built.
   * - ``CLIP`` (cluster address 0x270)
     - present only on the 900 MHz row product (``ID`` 0x4A480003) and the parity derivative. On the 1.0 GHz
       grade and the column derivative 0x270 stays unmapped in every cluster, so it reads 0, and a write
       completes without effect and without ``STATUS.error`` whether or not the tile is stopped. Where
       present, each cluster has its own flag, and a read clears only the flag that it returns. A read is
       served at any time and returns the flag as it stood before the read's completing edge in the cluster
       (*Clip flag* in :doc:`spec`). A write never takes effect, and while the tile is not stopped it sets
       ``STATUS.error``.
   * - ``PERR``, ``PERR_CTRL`` (cluster addresses 0x271 and 0x272, top 0x0032 and 0x0033)
     - present only on the parity derivative. On every other product the four words are unmapped: they read
       0, and a write completes without effect and without ``STATUS.error``. On the derivative each cluster
       and the top have their own pair, and a read of ``PERR`` clears only the log that it returns. Reads of
       both are served at any time. A write to ``PERR_CTRL`` takes effect only while the tile is stopped and
       is otherwise refused with ``STATUS.error``. A write to ``PERR`` never takes effect, and while the tile
       is not stopped it sets ``STATUS.error`` (*Error log* in :doc:`spec`).
   * - ``CTRL``
     - reads as 0. Every write sets the pause level to its bit 1, so a write made only to start or to clear the
       error carries the pause level the host wants. A start written while the sequencer is neither idle nor
       done is ignored and sets no error.
   * - ``STATUS``
     - ``running`` is 1 from a start until ``done``, pauses included. ``stopped`` is 1 while the tile is
       stopped in the sense of the access rules (idle, done, or paused with the pause reported). ``done`` is
       1 from the end of the program until the next start. ``error`` stays 1 until a ``CTRL`` write with bit
       2 set. ``perr`` (bit 4, parity derivative only) is 1 while any level's ``PERR`` holds a sticky bit, a
       cluster's with two edges of delay, and falls after the reads that clear them.
   * - ``PORT_STATUS``
     - bit 0 rises within three ``reg_clk`` edges after the core enters reset (*Resets*) and falls within
       three ``reg_clk`` edges after the clusters have left reset. Bits 4:1 follow ``STATUS`` with the same lag,
       so during a core reset they show its reset value. Each bit is synchronized on its own, so a read close to
       a change can show some bits old and some new, and the host takes decisions from ``STATUS``.
   * - ``STALL_COUNT``, ``CONFLICT_COUNT``
     - cleared by a start, count only while ``running`` is 1, and saturate at 0xFFFFFFFF
   * - ``IMEM`` words 0 to 2
     - go to one staging register shared by all instructions. A write of word 3 of instruction *a* writes the
       staged words with it. The staged words are kept after a write of word 3. Reads return the stored
       instruction, never the staging. Staging writes follow the access rules like any ``IMEM`` write, and a core
       reset clears the staging.
   * - ``rf0``, ``rf1`` windows
     - ``BASE`` and ``PTR`` keep bits 4:0 of the written value. ``LEN`` keeps bits 4:0 with 0 standing for
       32, and reads back as 1 to 32.

After a core reset every core-domain register reads 0, except ``STATUS`` (``stopped`` is 1) and the window
lengths, which read 32. After a register-port reset ``SCRATCH`` reads 0. Neither reset changes the contents of
the register files, ``IMEM``, ``SHM`` or the local SRAMs, with the exception given under *Core reset* below;
after power-up they are unknown until written.

Tile states, pause and resume
-----------------------------

The access rules depend on whether the tile is stopped, and ``STATUS.stopped`` tells the host. After reset the
tile is idle and stopped. A start makes it run, and it is stopped again when it is done or when a pause has been
reported.

* A ``CTRL`` write with bit 1 set makes pause a stall cause. The core takes it at a slot boundary soon after
  the write arrives, and the host cannot choose which. The ``reg_ack`` of the write does not wait for the
  pause, so the host polls ``STATUS`` until ``stopped`` is 1.
* ``stopped`` is reported once the stall holds and the bank stage has nothing deferred or waiting, as described
  in :doc:`shared_memory`. From then on every register-port access is served as while idle.
* A ``CTRL`` write with bit 1 clear resumes a paused tile. ``stopped`` reads 0 from the next transfer on, and
  writes to protected targets are rejected until the tile stops again.
* A run that is paused and resumed leaves the same shared memory, local memories and register files, and
  delivers the same words at ``s_out``, as an uninterrupted run. Only the timing and ``STALL_COUNT`` differ.
* A pause during a conflict freeze or a stream stall is reported once the deferred requests are served and the
  stall holds, without waiting for the stream stall to end. A WI still waiting for a word keeps waiting after
  the resume.
* A pause cleared before ``stopped`` is reported has no effect on the results.
* A pause level set while idle or done applies to the next start. The program then stops at a slot boundary
  close to its first instruction, and may issue a few slots before it does.

While the tile is paused, a register-port access to a word that the program does not touch in the slots
around the pause does not change the program's results. For a word that it does touch, the host's access is
ordered, in each memory, after every access that had reached the SRAM before the freeze and before every
access that had not. The register files follow the same order, with a program read taking its entry on the
edge that ends its R stage and a program write on the edge that ends its W stage. Read data that the frozen
pipeline had already taken is kept in hold registers and is not replaced. A write during a pause to a
pattern, loop or ``VARIANT`` register, or to an instruction, that the program still uses takes effect at a
slot that is not defined.

Where requests meet
-------------------

This table lists every place where two requests can meet on one address or resource, with the outcome. Where
the rule already stands in :doc:`spec`, the section is named.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - several shared-memory requests to one bank in one slot
     - served over frozen edges, invisibly to the program. The slot owes one frozen edge for every request to
       its busiest bank after the first, and every request counts, several to one word included. These edges
       add to ``STALL_COUNT`` and ``CONFLICT_COUNT``. In a run without stream stalls or pauses the two counts
       are equal.
   * - read and write of one shared word in one slot, with or without a conflict
     - the read returns the old word (*Shared memory and streams* in :doc:`spec`). A cluster write in
       operation *k* meets the read of operation *k+3*. WI and RO meet the cluster reads of their own
       instruction and the cluster writes of the instruction three before it.
   * - two or more writes of one shared word in one slot
     - the last in port order W0, W1, W2, W3, WI wins (same section)
   * - two reads of one shared word in one slot
     - both return the same word
   * - read and write of one register-file entry in one slot
     - the read returns the old word (*Register files* in :doc:`spec`). A write in operation *k* meets the read
       of operation *k+2*.
   * - local SRAM read and write in one operation
     - the write only (*Operation word* in :doc:`spec`). The ``hist`` or ``coef`` operand register keeps its
       value, and the address stream advances once.
   * - program and configuration access to one local SRAM, ``IMEM`` or shared bank
     - never in one slot, because a configuration access takes effect only while the tile is stopped
   * - register-port write to a protected target while the tile is not stopped
     - completes with ``reg_ack`` and no effect, and sets ``STATUS.error`` (*Access rules* in :doc:`spec`)
   * - register-port read of ``IMEM``, ``SHM``, a local SRAM or a register-file entry while the tile is not
       stopped
     - returns 0 and sets ``STATUS.error`` (same section)
   * - register-port read of any other register while running
     - served, with the value at one core edge during the transfer
   * - ``CTRL`` write at any time
     - always served. It waits only while the core is in reset.
   * - several stall causes at once (conflict, stream, pause)
     - the tile stays frozen until every cause has cleared, and each frozen edge counts once in
       ``STALL_COUNT``. The results do not change.
   * - register-port transfer that meets the tile becoming stopped
     - judged at one core edge. It either takes effect or is rejected with ``STATUS.error``, and both
       outcomes are allowed.
   * - pause that meets the end of the program
     - either the program reaches ``done`` and the pause level is kept for the next start, or the tile stops
       before the end and finishes after the resume. ``STATUS`` shows which.
   * - register-port access during a pause to a word the program uses
     - ordered as described under *Tile states, pause and resume*
   * - a clip and a read of ``CLIP`` on one edge of a cluster, the clip's result written on the edge before
       the read completes
     - the set wins. The read returns the flag without that clip, and the flag is 1 after that edge, so the
       next read reports the clip (*Clip flag* in :doc:`spec`). A clip whose result is written on the
       completing edge itself sets the flag on the edge after and is reported by the next read as well.
   * - clips of several ALUs on one edge, or several clips between two reads of ``CLIP``
     - one flag. The next read returns 1 and clears it, and later reads return 0 until the next clip.
   * - a core reset and a clip not yet reported
     - the reset wins. ``CLIP`` reads 0 after the reset, and the clip is not reported.
   * - a register-port reset and a read of ``CLIP`` in flight
     - that one report can be lost (*Register-port reset*)
   * - parity derivative: errors in two reads found on one edge (two memories, or both halves of one word)
     - every one sets its sticky bit. On an empty log the first in the fixed order (memory index, then half
       or slice) gives the first-error fields (*Error log* in :doc:`spec`).
   * - parity derivative: an error found on the completing edge of a read of ``PERR``
     - the error wins. The read returns the log without it, and the log holds it after that edge, so the next
       read reports it. An error found on an earlier edge is returned by this read.
   * - parity derivative: an error in a shared read served over a conflict freeze, or in any read held over
       frozen edges
     - checked and logged once, with the word of that read
   * - parity derivative: a write to ``PERR`` or ``PERR_CTRL`` while the tile is not stopped
     - completes without effect and sets ``STATUS.error``, at either level
   * - parity derivative: a bad instruction fetched but not issued (the word after the halt instruction)
     - not checked and not logged
   * - parity derivative: a core reset and an error logged but not yet read
     - the reset wins. ``PERR``, ``PERR_CTRL``, the ``perr`` ports and ``STATUS.perr`` read 0 after it, and
       checking is off.
   * - parity derivative: a register-port reset and a read of ``PERR`` in flight
     - that one report can be lost, as for ``CLIP`` (*Register-port reset*)

Resets
------

Each domain can be reset alone. Asserting both resets together gives both behaviours described below.

Each reset pin passes, in both directions, a two-stage synchronizer of its own clock (``u_rst_sync`` for
``rst_n``, ``u_reg_rst_sync`` for ``reg_rst_n``, *Clocks, resets and modes* in :doc:`spec`). Let *e1* be the
first edge of that clock that samples the pin low. The handshake outputs of the domain (``s_in_ready`` and
``s_out_valid`` for ``rst_n``, ``reg_ack`` for ``reg_rst_n``) come straight from registers, which the
synchronizer's output clears at *e3*, and stay low until the logic behind them has left reset. That logic
enters reset one edge later, at *e4*. Both happen one edge later when the first stage's sample at *e1*
resolves late. A word taken or delivered, or a transfer acknowledged, at *e1*, *e2* or *e3* is therefore a
normal transfer, and no edge shows ready, valid or an acknowledge from logic in reset. On release the logic
leaves reset at the third edge that samples the pin high. The clocks must run during a reset. Each reset pin
must be held low for at least five edges of its own clock. A shorter pulse is not allowed. After power-up the
outputs are not defined before *e3*.

Core reset
~~~~~~~~~~

While ``rst_n`` is low and ``reg_rst_n`` is high:

* ``s_in_ready`` and ``s_out_valid`` are low after *e3* (*Resets*) until the core has left reset. A word taken
  at *e3* or before is lost with the other words in the input FIFO.
* The clock gates that the stall controls are forced open, so every in-flight operation is cleared whatever the
  stall state was. The sequencer returns to idle, the stream FIFOs empty, and the stations, deferral registers,
  cluster pipelines and counters clear. The pause level clears. The source registers (A0 to A2, M, H, C, S and
  L) are unknown after a core reset until an operation writes them.
* A write that the program presents to an SRAM before the core enters reset may or may not land. Every other
  word keeps its contents.
* The register port keeps answering ``ID``, ``PORT_STATUS``, ``SCRATCH`` and the other words below 0x0010.
  ``PORT_STATUS`` bit 0 shows the reset.
* A transfer to a core-domain target waits with ``reg_ack`` low and completes after the core has left reset.
  It acts on the state after the reset, so a read returns the reset value.
* A core-domain transfer already under way when ``rst_n`` falls either completes before the reset takes hold
  or is carried out after the core leaves reset, and which of the two happens is not defined. Because the
  ``IMEM`` staging register is cleared, the host writes whole instructions again after a core reset.

Register-port reset
~~~~~~~~~~~~~~~~~~~

While ``reg_rst_n`` is low and ``rst_n`` is high:

* ``reg_ack`` is low after *e3* (*Resets*) until the port has left reset, and ``reg_req`` is ignored while the
  port is in reset.
* The core keeps running and streaming. The program, the stream FIFOs, ``STATUS`` and the pause level are not
  affected.
* A transfer cut by the reset takes effect once or not at all, and the host repeats it if it needs it. The
  handshake to the core returns to idle on its own, so the next transfer completes.
* A read of ``CLIP`` that the reset cuts after it took effect in the core has cleared the flag on its
  completing edge in the cluster, but its answer never reaches the host, so that one report is lost. A read
  cut before it took effect leaves the flag for the next read. The host cannot tell the two apart. A read of
  ``PERR`` on the parity derivative behaves the same way at either level.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

* After ``rst_n`` rises, ``s_in_ready`` rises at the latest on the fourth ``clk`` edge, and the first word
  offered at an edge where it is high is taken.
* A core-domain transfer issued in the first ``reg_clk`` cycle after ``rst_n`` rises, or one that waited through
  the reset, is carried out once the core has left reset and is acknowledged within 16 ``reg_clk`` cycles of the
  second ``reg_clk`` edge after ``rst_n`` rises. The clusters leave reset two ``clk`` edges after the top, and a
  configuration access that reaches a cluster still in reset completes because ``cfg_req`` is held until
  ``cfg_ack``.
* After ``reg_rst_n`` rises, a transfer requested in the first ``reg_clk`` cycle is served normally, once the
  port's synchronizer has released its reset. A transfer held through the reset or requested in the first two
  cycles after it is acknowledged within 16 ``reg_clk`` cycles of the third ``reg_clk`` edge after
  ``reg_rst_n`` rises.

Scan
----

* ``scan_en`` = 1 selects shift. ``scan_en`` has no pin register, every scan flop shifts, and every clock gate
  is held open by its test enable.
* In shift mode ``clk`` and ``reg_clk`` are both driven with the shift period, in phase.
* There are eight chains. Each starts and ends on ``clk`` flops, runs through a band of the top's own flops
  and then through two of the four chains of one cluster, so chains 2\ *K* and 2\ *K* + 1 end in
  ``u_clusterK``. The layout flow stitches and orders them and writes the order with the netlist, from which
  the scan shift simulation takes it.
* The ``reg_clk`` flops form one run in the middle of one chain, with a lockup latch at each change of clock,
  because the two clock trees are not balanced against each other.
* The reset synchronizers are not on the chains, and shift does not depend on ``rst_n`` or ``reg_rst_n``.
* During shift the stream and register-port outputs carry no meaning and the SRAM contents may change. A core
  reset and a register-port reset come before functional use.

Shared memory and stall
=======================

The shared memory is eight banks of 256x32 (``u_bank0`` to ``u_bank7``), 2048 words, low-order interleaved:
bank = address bits 2:0, row = bits 10:3. Ten ports reach it: the reads R0 to R3 and writes W0 to W3 of the
four clusters, the input stream write WI and the output stream read RO. Each bank serves one access per edge.
``shm_system`` holds the stations, the per-port deferral and keep registers, the return path, the WI and RO
address generators and the stall controller (``stall_ctrl``). The banks and their clock gates are instantiated
by ``jinghu_dsp`` itself, so that their names sit directly under the top, and ``shm_system`` drives their pins.

Pipeline
--------

Every access takes the same path, whichever bank and cluster it uses. Edges count advancing edges from the
cluster's ``agu_shm`` address register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - where
     - work
   * - 0
     - ``agu_shm`` address; WI and RO operation bits in D
     - cluster; spine
     - the stall controller counts the slot's WI and RO operations from here on
   * - 1
     - cluster request port register; WI and RO request stage with their pattern addresses
     - cluster edge; spine
     -
   * - 2
     - central request station, with the number of requests per bank
     - spine centre
     - the busiest bank gives the slot's owed count (requests on it minus one)
   * - 3
     - bank-side station, with the owed count; the WI word leaves the input FIFO
     - spine centre
     - each bank picks its first request in service order
   * - 4
     - SRAM captures address and data; losing requests enter the deferral registers
     - bank
     -
   * - 5
     - return station 1
     - spine centre
     - read data from the macro output or from the keep register
   * - 6
     - return station 2
     - spine, at the cluster edge
     -
   * - 7
     - cluster ``shm_rd_data`` port register; RO word pushed into the output FIFO
     - cluster; east strip
     -

Service order within a slot is R0, R1, R2, R3, RO, W0, W1, W2, W3, WI. Reads therefore return the word as it
was before the slot, and the last writer in port order wins. A slot is served completely before the next slot
reaches the banks, so slots are served in program order.

The stations are plain register stages. The per-bank counts are registered at edge 2 and the maximum over the
banks is taken in the following cycle, which keeps the long wires from the clusters out of the counting logic.
The grant of each bank and its address and data multiplexers are formed from the bank-side station in the cycle
before edge 4, and the same grant opens the bank's clock gate. A bank with nothing to serve is not clocked.

Stall and freeze
----------------

The stall register ``stall_q`` is set on edge *s*. Every destination group registers it into its local copy on
*s+1*, and the local copies hold every scheduled register from edge *s+2* on. So the controller decides on edge
*k* whether edge *k+2* is frozen, knowing already whether *k* and *k+1* are. The spine keeps its own local copy
(``frozen_q``), and its stations load through an enable from it.

Four causes set ``stall_q``:

.. list-table::
   :header-rows: 1

   * - cause
     - stall while
   * - bank conflict
     - frozen edges are owed to the slot that has just reached, or is about to reach, its banks
   * - input
     - the input FIFO holds fewer words than the WI operations in D, stage 1 and the central station
   * - output
     - the output FIFO has fewer free entries than the RO reads from D up to return station 2
   * - pause
     - ``CTRL.pause`` is set

Conflict freezes
~~~~~~~~~~~~~~~~

A slot's owed count travels with it through the central and bank-side stations and is held while frozen. The
controller keeps one count of frozen edges still owed (``owed_q``). On each edge:

* If ``stall_q`` is low, the next edge advances, so the slot that will then sit in the bank-side station
  reaches its banks on the edge after. That slot is the bank-side one while the local copy is set, else the
  central one. If its owed count *n* is not zero, ``stall_q`` is set and ``owed_q`` becomes *n* - 1.
* If ``stall_q`` is high, it stays set while ``owed_q`` is not zero, and ``owed_q`` counts down.

A slot's frozen edges thus follow its own bank edge directly, however many frozen edges came before, and a slot
held in a station is counted only at the edge where it is about to reach its banks. The other causes can only add
frozen edges, and any frozen edge serves deferred requests.

Bank stage on frozen edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the bank edge, each request that loses its bank is copied into its port's deferral register (bank, row and,
for writes, data). On each frozen edge every bank serves its first valid deferral register in service order.
An advancing edge always finds the deferral registers empty, which the stall-pipeline model checks.

A read's word is on its macro output only until the next edge. On every frozen edge that follows a read, the
word is moved into the port's keep register, whether or not the macro is clocked again. On the next advancing
edge return station 1 takes each read port's word from the macro output if the read was served on the edge
just before, and from the keep register otherwise. All returns of one slot therefore leave together, and the
latency stays 7 advancing edges.

Stream credits
~~~~~~~~~~~~~~

The WI word leaves the input FIFO on the edge that moves its request into the bank-side station (edge 3). The
input cause counts a WI operation from the slot where it is in D, so a stall decided then freezes edge 3 of that
slot at the latest, and no WI ever pops an empty FIFO. The cause clears as soon as the FIFO holds as many words
as the counted WI operations.

An RO read is counted from D until its word is pushed into the output FIFO at edge 7, up to seven reads. The
output cause compares that count with the free entries, so a push always finds room. The FIFOs must be deep
enough for every access that the freeze can hold in flight, or the tile waits forever for a word or an entry
that the frozen pipeline itself would provide:

.. list-table::
   :header-rows: 1

   * - FIFO
     - minimum depth
     - reason
   * - input
     - 3
     - WI operations counted in D, stage 1 and the central station
   * - output
     - 7
     - RO reads from D to return station 2

The output FIFO needs a few more entries than 7 to sustain one word per cycle, because the output cause
counts reads that have not yet left the pipeline.

Pause, stop and host access
---------------------------

A pause is a stall cause like the others, so the tile freezes on a slot boundary with every schedule intact.
``bank_quiet`` is high when no deferral register is valid and no read word is waiting on a macro output. The
top reports ``stopped`` once the pause holds, ``stall_q`` and the local copy are set and ``bank_quiet`` is high,
and only then does it pass register-port accesses to the banks (``host_req``).

A host access uses a bank on an edge where the program uses none. The read word is captured on the next edge
into ``host_rdata`` and ``host_ack`` pulses for one cycle. Because every pending program read has already been
moved into its keep register, a host access during a pause cannot change what the program reads back.

A host access during a pause is ordered after every request whose slot has passed its bank edge and before
every request still in the central or bank-side station (and in the clusters). A write that the program issued
before the pause but that is still in a station lands after the host's writes to the same word.

Reset
-----

Every valid bit, the owed count, ``stall_q``, the local copy, the host state and the counters clear on the
synchronous reset, whatever the stall state, because reset takes priority over the load enable of each station.
Data fields are not reset. A reset therefore drops every access in flight: no return, pop or push follows it.
The bank clock gates are opened only by a grant or a host access, so the banks are not clocked in reset.
Words already written stay in the banks.

Counters
--------

.. list-table::
   :header-rows: 1

   * - register
     - counts
   * - ``STALL_COUNT``
     - frozen edges while the sequencer is running, pause included, saturating
   * - ``CONFLICT_COUNT``
     - owed counts of the slots that reached their banks, saturating

Both clear when a program starts.

Model checking
--------------

We checked the protocol with two Murphi models in ``model/murphi`` before writing the RTL. ``make -C model/murphi``
builds and runs both with rumur (C compiled with ``-O2 -mcx16``, two threads). ``make -C model/murphi
counterexamples`` runs each rule of the plan before review as a switch in the same models and requires an error.
Idle fields are undefined in both models.

``shm_messages.m`` follows the request and return messages of each slot with their data: ports R0, R1 and W0,
two banks of one word with two values, three slots of requests. A read port accepts only the return of its
oldest outstanding read, with the word that a slot-atomic reference memory gives. Pauses with host reads and
writes of a bank fall between any two slots. It checks ownership (each macro output belongs to one reader,
each deferral register to one request), data, order and that every return finds its port waiting.

``shm_stall.m`` follows the stall pipeline edge by edge with the same equations as the RTL: the WI and RO
operations in D and stage 1, the central and bank-side stations with owed counts, the deferral registers, the
read tracking and keep registers, both return stations for RO, the stall register and its local copy, the owed
count, both stream credits, the pause and host accesses while stopped. Ports are R0, RO and WI on two banks,
three slots of requests, input and output FIFOs of three entries, a source that delivers no word before its WI
operation is in D, and a sink that may stop at any time. It checks that no request is left in a deferral
register at an advancing edge, that each bank serves in service order, that every return leaves with its word,
that no FIFO underflows or overflows, that no frozen edge owed to a conflict finds nothing to serve, and, as a
liveness property, that the program can always drain.

.. list-table:: Results (``make -C model/murphi``, two threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``shm_messages``
     - 3,951,264
     - 32,249,888
     - 202 s
     - no error
   * - ``shm_stall``
     - 2,380,564
     - 7,245,312
     - 167 s
     - no error

What the models leave out:

* Cluster ports beyond R0, R1, W0 (messages) or R0 (stall), more than two banks, and more than three slots. The
  all-ports-on-one-bank case is covered at three ports. Ten ports at once are left to the bench.
* Return station 2 for cluster reads, which is a plain register stage, and the addresses within a bank.
* The address patterns, the counters and the register port.
* Reset, which the models do not exercise; the RTL clears every valid bit on reset.
* Timing of the clock gates. The models assume every frozen edge holds every scheduled register.

Counterexamples and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - switch or case
     - model
     - error
     - decision
   * - first run with output FIFO of 2 entries and 3 RO slots
     - ``shm_stall``
     - liveness violated: three RO reads frozen in flight, FIFO empty, output cause never clears
     - output FIFO at least 7 entries; the input FIFO likewise at least 3
   * - ``PLAN_NO_DEFERRAL``
     - ``shm_messages``
     - deferred request overwritten by the next slot
     - deferral register per port
   * - ``PLAN_NO_KEEP``
     - ``shm_messages``, ``shm_stall``
     - read data lost from the bank output after a host access while paused
     - keep registers capture on every frozen edge that follows a read
   * - ``PLAN_FIXED_FREEZE``
     - ``shm_stall``
     - frozen edge with nothing deferred: a slot held by an input stall is counted on entry and its freeze lands
       before its bank edge
     - owed count decided when the slot is about to reach its banks
   * - ``PLAN_INPUT_RULE``
     - ``shm_stall``
     - liveness violated: the FIFO holds the one word that the one pending WI needs, and the rule "no more
       words than WI in flight" never releases
     - stall only while the FIFO holds fewer words than the counted WI operations

Tests from the models
~~~~~~~~~~~~~~~~~~~~~

Each counterexample gives one bench test. Slots are counted from the first slot of the test.

#. Back-to-back conflicts. R0 and R1 read bank 3 in even slots, R2 and R3 read bank 5 in odd slots, for 50
   slots; then the same with W0 and W1 writing. Every return arrives 7 slots after its request with the word
   before the slot, and ``CONFLICT_COUNT`` equals the number of slots.
#. A conflict slot held by an input stall. With the input FIFO empty, WI operations in slots 0 and 1, and in
   slot 1 also R0 on the WI address's bank. The first word arrives at once and the second 5 cycles later.
   ``CONFLICT_COUNT`` rises by exactly 1, R0 returns the word before the slot and the WI word is written.
#. All ten ports on one bank. WI and RO patterns with stride 8 from a word of bank 6, every cluster reading
   and writing bank 6, in 20 consecutive slots. Each slot adds 9 to ``CONFLICT_COUNT``, reads return the words
   before the slot and the WI word is left in memory.
#. End of an input burst. The input FIFO is empty, a WI operation issues, and ``s_in_valid`` rises for exactly
   one word 10 cycles later and never again. The WI completes and the tile leaves the stall. Repeat with two and
   three WI operations in consecutive slots.
#. Output FIFO full. RO in every slot with ``s_out_ready`` low until the output FIFO is full, then high. No word
   is lost, repeated or reordered.
#. Host access over a pending read. R0 reads a word of bank 0 with ``CTRL.pause`` written so that the slot's
   bank edge is the last advancing edge. While stopped, the host writes and reads another word of bank 0. After
   resume, R0 returns the word it read before the pause.
#. Deferred write. R1 reads bank 1 in slot 0; R1 and W0 use bank 0 in slot 1, followed by empty slots. The
   write lands, and R1 returns the old word of bank 0.
#. Reset. ``rst_n`` asserted during a pause with deferred requests, and again during an input stall. After
   reset no return, pop or push appears, ``stall_q`` is low, and a shared-memory access in the first cycle
   after reset completes.

RTL checks run
--------------

A private unit bench (not part of the repository) ran ``shm_system`` with its eight banks in Verilator against a
slot-atomic reference, 2,018 slots in all, every return checked for word and latency: random traffic with
conflicts and stream stalls, test 1 with reads only, test 3, random forms of tests 4 and 6, and test 8 during a
pause only. It passed. With the keep registers disabled, with the conflict decision taken from the central
station alone, and with the plan's input rule, it failed. Tests 2, 5 and 7 and the write variant of test 1 were
not run there. The top testbench is the project's record of these tests.

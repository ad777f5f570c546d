jinghu-dsp specification
========================

jinghu-dsp is one DSP tile of the radio-unit baseband SoC. It runs modulo-scheduled loops (recursive filters,
channel filters, equalizers) over interleaved channels on four identical execution clusters. A loop sequencer
fetches one 128-bit instruction per cycle from its own SRAM, a decompressor turns it into one operation per
cluster, and a banked shared memory behind a ten-port crossbar connects the clusters to the sample streams.
The organization follows *ACT: A Coprocessor for Data Context Switching* (section 2 and figure 2), and the
retimed filter mapping follows its section 4.

The tile is built in ASAP7 at 900 MHz as one hardened cluster partition, ``dsp_cluster``, placed four times
(``u_cluster0`` to ``u_cluster3``) under the top ``jinghu_dsp``. Floorplan and clocking are described in
:doc:`floorplan`, the shared-memory pipeline and its stall protocol in :doc:`shared_memory`, and everything seen
at the ports and registers in :doc:`interface`.

The plan estimated about 27,000 cells for each cluster and about 125,000 for the tile. The first synthesis
(run synth-1) gave 12,048 cells for the cluster and 20,549 for the top's own logic, 68,741 in all, with the
register files at their largest accepted depth of 32 entries, so the estimate was high by a factor of about
2.2. The corrected plan is therefore about 12,000 cells for each cluster and about 69,000 for the tile.
Nothing was added to reach the first estimate and nothing was cut to meet the second.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - notes
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - core clock, enters at the south-west corner
   * - ``reg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - register port, asynchronous to ``clk``

The modes are ``func`` and ``shift`` (``scan_en`` = 1). In ``func`` mode ``clk`` may run slower than its
functional period but not slower than ``reg_clk``, and only the register port's 16-cycle bound needs the
functional period.

Both resets are active low, and each pin is held low for at least the shortest reset that *Resets* in
:doc:`interface` gives. Each pin reaches only a two-stage synchronizer (``sync_2ff``) of its own clock,
which samples it in both directions and has no asynchronous clear. The synchronizer's output clears the
domain's handshake output registers, and the logic behind them takes that output ORed with a copy of it one
edge later, so it enters reset one edge after the outputs clear and leaves it as the synchronizer releases
(*Resets* in :doc:`interface`). The logic takes its reset synchronously, because the scan flops of the kit
have no asynchronous one, so the clocks must run during a reset. The synchronizers and the copies are left out
of the scan chains.

* ``rst_n`` resets the core domain. The clusters take their ``rst_n`` from a top register, so they leave reset
  two ``clk`` edges after the top.
* ``reg_rst_n`` resets the register port logic in the ``reg_clk`` domain only.
* While either reset is active, every clock gate that the stall controls is forced open, so that every
  scheduled register sees clocked reset edges whatever the stall state was.

A reset of one domain alone is described in :doc:`interface`.

Cluster
-------

Each cluster has three 32-bit ALUs with result registers ``alu0_q`` to ``alu2_q``, one three-stage 16x16
multiply-shift unit with result register ``mul_q``, two 32-entry register files (``rf0``, ``rf1``), two
single-port 256x32 SRAMs (``u_hist`` for sample history and spilled state, ``u_coef`` for coefficients and
channel state), and three address generators (``agu_hist``, ``agu_coef``, ``agu_shm``).

Cluster ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top register
   * - ``op_in``
     - in
     - 97
     - operation for this slot (see below)
   * - ``stall``
     - in
     - 1
     - freeze every scheduled register on the following edges
   * - ``link_in``, ``link_out``
     - in, out
     - 33
     - bit 32 valid, bits 31:0 word, from and to the next cluster
   * - ``shm_rd_req``, ``shm_rd_addr``
     - out
     - 1, 11
     - shared-memory read request
   * - ``shm_wr_req``, ``shm_wr_addr``, ``shm_wr_data``
     - out
     - 1, 11, 32
     - shared-memory write request
   * - ``shm_rd_data``, ``shm_rd_valid``
     - in
     - 32, 1
     - shared-memory read return
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - configuration access, ``cfg_req`` held until ``cfg_ack``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - configuration acknowledge and read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``perr``
     - out
     - 1
     - parity derivative only: any sticky bit of the cluster's ``PERR`` (*Error log*)

Every cluster port except ``clk`` and ``scan_en`` is registered inside the cluster. ``stall`` is registered
into the cluster's local stall copy, which closes the cluster's clock gates on the following edge.

Pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~

An operation enters the cluster's op port register on edge *d* and then passes four stages, each one slot
(one advancing ``clk`` edge) long.

.. list-table::
   :header-rows: 1

   * - stage
     - slot
     - work
   * - D
     - *d*
     - decode, register-file index and circular-window arithmetic, local SRAM access (the macro captures
       address, data and enable on edge *d+1*), shared read request into the port register on *d+1*
   * - R
     - *d+1*
     - register-file read and local SRAM read data, captured in the operand registers on *d+2*
   * - E
     - *d+2*
     - 6:1 operand muxes and units; ALU results in ``alu*_q`` on *d+3*, multiplier stages on *d+3*, *d+4*,
       ``mul_q`` on *d+5*
   * - W
     - *d+3*
     - 5:1 muxes read the source registers; register-file write, ``link_out``, local write-data register
       and shared write request are captured on *d+4*

A stall freezes every one of these registers on the same edges, so the schedule below counts slots, not
cycles. In this table, operation *k* is the *k*-th operation issued to the cluster, and the value is available
to operation *j* at the earliest *j* given.

.. list-table::
   :header-rows: 1

   * - producer in operation *k*
     - seen by operation *j* as
     - earliest *j*
   * - ALU result
     - ``alu*_q`` at its E stage
     - *k+1*
   * - multiply result
     - ``mul_q`` at its E stage
     - *k+3*
   * - register-file write (W)
     - register-file read
     - *k+3*
   * - local SRAM read (D)
     - ``hist`` or ``coef`` source at its E stage
     - *k* itself
   * - register-file read (D)
     - ``rf0`` or ``rf1`` source at its E stage
     - *k* itself
   * - local write-data register (W)
     - local SRAM write (D)
     - *k+4*
   * - ``link_out`` (W)
     - ``link`` source in the next cluster
     - *k+3*
   * - shared-memory write (W)
     - shared-memory read (D)
     - *k+4*
   * - shared-memory read (D)
     - ``shm`` source at its E stage
     - *k+5*

Each source register keeps its value until it is next written. ``alu*_q`` and ``mul_q`` are written only by an
operation whose unit enable is set. The ``hist`` and ``coef`` operand registers are written only in the slot
after a read of that SRAM, ``shm`` only when ``shm_rd_valid`` is high, and ``link`` only when the incoming
valid bit is high. The register-file operand registers are written by every operation. The W-stage muxes see
the source registers as they stand in slot *d+3*, so an ALU result is written back by the operation that made
it, and a multiply result two operations later.

Operation word
~~~~~~~~~~~~~~

``op_in`` is 97 bits. All-zero is a no-operation.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0, 14:11, 25:22
     - ``aluN_op``
     - ALU operation of ALU0, ALU1, ALU2
   * - 6:4, 17:15, 28:26
     - ``aluN_a``
     - operand A select
   * - 9:7, 20:18, 31:29
     - ``aluN_b``
     - operand B select
   * - 10, 21, 32
     - ``aluN_en``
     - write ``aluN_q``
   * - 35:33, 38:36
     - ``mul_a``, ``mul_b``
     - multiplier operand selects
   * - 39, 40
     - ``mul_a_hi``, ``mul_b_hi``
     - use bits 31:16 (1) or 15:0 (0) of the operand
   * - 44:41
     - ``mul_shift``
     - arithmetic right shift of the 32-bit product, 0 to 15
   * - 45
     - ``mul_en``
     - start a multiply (``mul_q`` is written three slots later)
   * - 50:46, 67:63
     - ``rfN_raddr``
     - read index
   * - 51, 68
     - ``rfN_rcirc``
     - read index is relative to the circular window
   * - 56:52, 73:69
     - ``rfN_waddr``
     - write index
   * - 57, 74
     - ``rfN_wcirc``
     - write index is relative to the circular window
   * - 60:58, 77:75
     - ``rfN_wsel``
     - write-data select (5:1)
   * - 61, 78
     - ``rfN_we``
     - write enable
   * - 62, 79
     - ``rfN_rot``
     - advance the window pointer after this operation's D stage
   * - 80, 81
     - ``hist_rd``, ``hist_wr``
     - read or write ``u_hist`` at the ``agu_hist`` address
   * - 82, 83
     - ``coef_rd``, ``coef_wr``
     - read or write ``u_coef`` at the ``agu_coef`` address
   * - 86:84, 87
     - ``lwd_sel``, ``lwd_ld``
     - load the local write-data register (5:1)
   * - 90:88, 91
     - ``link_sel``, ``link_valid``
     - ``link_out`` word select (5:1) and valid bit
   * - 92
     - ``shm_rd``
     - shared-memory read at the ``agu_shm`` read address
   * - 93, 96:94
     - ``shm_wr``, ``shm_wsel``
     - shared-memory write at the ``agu_shm`` write address, data select (5:1)

Setting both ``hist_rd`` and ``hist_wr`` (or both ``coef`` bits) performs the write only. Each SRAM has one port,
so a configuration access and an operation never use it in the same slot (configuration writes take effect only
while the tile is stopped).

Operand sources
~~~~~~~~~~~~~~~

The ten sources are the register-file read registers (RF0, RF1), the result registers (A0, A1, A2 for
``alu0_q`` to ``alu2_q``, M for ``mul_q``), the local SRAM read registers (H for ``u_hist``, C for ``u_coef``),
the shared-memory return (S) and the link input (L). Each 6:1 mux selects with a 3-bit code from its own list.
Codes 6 and 7 give zero, so an accumulation can start from zero.

.. list-table:: Level 0 (6:1) source lists
   :header-rows: 1

   * - input
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ALU0 A
     - RF0
     - A0
     - A1
     - M
     - L
     - S
   * - ALU0 B
     - RF1
     - A0
     - A2
     - M
     - C
     - H
   * - ALU1 A
     - RF0
     - A1
     - A2
     - M
     - L
     - H
   * - ALU1 B
     - RF1
     - A1
     - A0
     - M
     - S
     - C
   * - ALU2 A
     - RF0
     - A2
     - A0
     - M
     - L
     - C
   * - ALU2 B
     - RF1
     - A2
     - A1
     - M
     - S
     - H
   * - MUL A
     - RF0
     - RF1
     - H
     - S
     - L
     - A0
   * - MUL B
     - C
     - RF1
     - RF0
     - S
     - A1
     - A2

The 5:1 muxes select with a 3-bit code; codes 5 to 7 give zero.

.. list-table:: Level 1 (5:1) source lists
   :header-rows: 1

   * - target
     - 0
     - 1
     - 2
     - 3
     - 4
   * - RF0 write
     - A0
     - A1
     - M
     - S
     - L
   * - RF1 write
     - A1
     - A2
     - M
     - S
     - H
   * - ``link_out``
     - A0
     - A1
     - A2
     - M
     - L
   * - shared write data
     - A0
     - A1
     - A2
     - M
     - RF0
   * - local write data
     - A0
     - A2
     - M
     - S
     - RF1

ALU operations
~~~~~~~~~~~~~~

Operands are 32-bit two's complement. ``sat16(x)`` clamps *x* to -32768 to 32767, and ``sat32`` clamps the
exact sum to the 32-bit range.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - result
   * - 0
     - ``pass``
     - A
   * - 1
     - ``add``
     - A + B (modulo 2^32)
   * - 2
     - ``sub``
     - A - B (modulo 2^32)
   * - 3
     - ``and``
     - A & B
   * - 4
     - ``or``
     - A | B
   * - 5
     - ``xor``
     - A ^ B
   * - 6
     - ``shl``
     - A << B[4:0]
   * - 7
     - ``shr``
     - A >> B[4:0], logical
   * - 8
     - ``sra``
     - A >> B[4:0], arithmetic
   * - 9
     - ``min``
     - signed minimum
   * - 10
     - ``max``
     - signed maximum
   * - 11
     - ``slt``
     - 1 if A < B (signed), else 0
   * - 12
     - ``adds``
     - sat32(A + B)
   * - 13
     - ``subs``
     - sat32(A - B)
   * - 14
     - ``sat16``
     - sat16(A)
   * - 15
     - ``pack``
     - {sat16(A)[15:0], sat16(B)[15:0]}

Multiply-shift unit
~~~~~~~~~~~~~~~~~~~

The unit multiplies two signed 16-bit values, each taken from bits 31:16 or 15:0 of its 32-bit operand, and
shifts the 32-bit product right arithmetically by ``mul_shift``. The product of -32768 and -32768 is 2^30 and
fits. ``mul_q`` receives the result in slot *d+5*, so three operations later.

Register files
~~~~~~~~~~~~~~

Each register file has 32 entries of 32 bits, one read and one write port. The circular window of a file is
set by ``BASE`` (0 to 31), ``LEN`` (1 to 32) and a rotating pointer ``PTR`` (0 to ``LEN``-1). Each keeps
bits 4:0 of the written value, and a written ``LEN`` of 0 stands for 32. A flat index is
used as it is. A circular offset *o* is turned into an entry in the D stage, with the pointer as it stands in
that slot::

    i = PTR + o
    if i >= LEN: i = i - LEN
    entry = (BASE + i) mod 32

The offset should be below ``LEN``; the formula above is the result in every case. ``rfN_rot`` advances the
pointer (``PTR`` + 1, or 0 where that is ``LEN`` or more) on the edge that ends the D stage, so the next operation
sees the new pointer. A read and a write of the same entry in one slot read the old word. Writing ``BASE``,
``LEN`` or ``PTR`` over the configuration port sets the window and the pointer.

Address generators
~~~~~~~~~~~~~~~~~~

A cluster has four address streams: ``agu_hist``, ``agu_coef``, and the read and write streams of
``agu_shm``. The top has two more, WI and RO. Each stream follows a two-level pattern set by ``BASE``,
``STRIDE1``, ``COUNT1``, ``STRIDE2`` and ``COUNT2``::

    address = BASE + i * STRIDE1 + j * STRIDE2     (i < COUNT1, j < COUNT2)

The address is taken modulo the memory size (256 words for the local SRAMs, 2048 for shared memory), and the
strides are two's complement in the address width. The stream starts at *i* = *j* = 0. Each access advances
*i*; when *i* reaches ``COUNT1`` it returns to 0 and *j* advances; when *j* reaches ``COUNT2`` both return to 0.
A count of 0 acts as 1. Writing any pattern register restarts its stream at ``BASE``.

Link
~~~~

``link_out`` of ``u_clusterK`` feeds ``link_in`` of ``u_cluster((K+1) mod 4)``. The word leaves the sender's
out-port register and is captured by the receiver's in-port register, which loads only when bit 32 is high,
so the ``link`` source keeps the last valid word.

Local SRAMs
~~~~~~~~~~~

``u_hist`` and ``u_coef`` are clocked through ``clock_gate`` cells that only an access opens, and that the
local stall copy keeps closed on frozen edges. A read is captured in the operand register on the edge after
it. When a freeze falls between a read and that edge, the read data is kept in a hold register, so that a
configuration access while the tile is stopped cannot replace it.

Clip flag
~~~~~~~~~

The 900 MHz row product and the parity derivative give each cluster a sticky flag, bit 0 ``clipped`` of
``CLIP`` at configuration address 0x270, so that firmware can see whether a filter's gains saturate. Firmware
reads it once per block of samples, at host address 0x4000 + 0x1000K + 0x270 for cluster *K*. The flag comes
from a patch to the frozen RTL (``eco/clip_flag/design.patch``), and its registers are ordinary scan flops. The
1.0 GHz grade and the column derivative do not have it (*Registers* in :doc:`interface`).

An ALU clips on an edge where its clock gate is open and the operation that it completes is an ``adds`` or
``subs`` whose exact result lies outside the 32-bit range, so that ``sat32`` clamps it to 0x7FFFFFFF or
0x80000000. A result that reaches
a limit without a clamp (an ``adds`` of 0x7FFFFFFE and 1) is not a clip. The gate of ALU N is open on an
advancing edge that ends the E stage of an operation with ``aluN_en`` set, which is the edge that writes
``aluN_q``. Each ALU's clip is registered on the ungated ``clk`` on that edge, and the flag is set from the
three clip registers on the next ``clk`` edge, whether that edge advances or is frozen. Two cases therefore
never set the flag:

* an idle ALU (``aluN_en`` clear), even when its operation field holds ``adds`` or ``subs`` with operands that
  would clamp, because nothing is written;
* a frozen edge. An operation held in E over frozen edges is counted once, on the advancing edge that writes
  its result.

The other operations that limit or wrap are not counted. ``sat16`` and ``pack`` were left out of the flag's
first version, a metal-only change of release 1.5 whose spare cells could not build the 17-bit sign compare
on each operand that tells their clamp, and the flag keeps that definition. ``add`` and ``sub`` wrap modulo
2^32 by definition, and the multiply-shift unit cannot overflow.

A core reset clears the flag, and so does the read of ``CLIP`` that returns it. A read completes on the
``clk`` edge on which the cluster loads ``cfg_rdata`` and raises ``cfg_ack``, and it returns the flag as it
stood before that edge. On every ``clk`` edge the cluster updates the flag as follows::

    if cluster_in_reset:
        clipped = 0
    else:
        clipped = clip_on_previous_edge or (clipped and not clip_read_completes)

``clip_on_previous_edge`` is 1 when any of the three ALUs clipped on the edge before, so a set on the
clearing edge wins. For a clip on edge *e*, the edge that writes the clamped result:

.. list-table::
   :header-rows: 1

   * - read of ``CLIP`` completes on
     - the read returns
     - flag after that edge
   * - *e* or earlier
     - the flag without this clip
     - not changed by this clip, which sets it on *e* + 1
   * - *e* + 1
     - the flag without this clip
     - 1, set by this clip
   * - *e* + 2 or later, the first such read
     - 1
     - 0, unless an ALU clipped on the edge before it

Every clip between two reads is therefore reported by exactly one read. A core reset discards every clip not
yet reported, including one that lands while the cluster is in reset, and ``CLIP`` reads 0 after it.

Bits 31:1 read 0. The top forwards 0x270 to the cluster with its other configuration registers, so a read is
served while the program runs, and a write is ignored or refused as *Access rules* gives.

Top
---

Instruction word and decompression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_imem`` holds 256 instructions of 128 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 96:0
     - ``op``
     - operation broadcast to all four clusters
   * - 98:97
     - ``variant``
     - per-cluster variant, 0 to 3
   * - 99
     - ``wi``
     - write the next input-FIFO word to shared memory at the WI address
   * - 100
     - ``ro``
     - read shared memory at the RO address into the output FIFO
   * - 101
     - ``halt``
     - last instruction of the program
   * - 127:102
     - reserved
     - written as 0, ignored

The decompressor gives cluster *K* the operation ``op XOR VARIANT[K][variant]``. ``VARIANT[K][0]`` is zero;
entries 1 to 3 of each cluster are 97-bit registers loaded over the register port. A program thus runs one
schedule on all four clusters and still lets, for example, cluster 0 start its sum from zero while the others
start from ``link``. Decoded operations reach every cluster's op port register on the same edge.

WI and RO requests of an instruction enter the central request station on the same edge as the shared reads
of the same instruction's cluster operations (edge 2 of the shared-memory pipeline).

Sequencer and loops
~~~~~~~~~~~~~~~~~~~

The sequencer fetches one instruction per slot. It has three hardware loops, each with ``START``, ``END`` (8 bits)
and ``COUNT`` (16 bits); a count of 0 disables the loop. When the instruction at address *pc* is fetched, the next
address is::

    next = (pc + 1) mod 256
    for k in 0, 1, 2:                  # loop 0 is the innermost
        if COUNT[k] != 0 and pc == END[k]:
            if REMAINING[k] != 0:
                REMAINING[k] -= 1
                next = START[k]
                stop
            REMAINING[k] = COUNT[k] - 1

``REMAINING[k]`` is loaded with ``COUNT[k]`` - 1 when the program starts, so the body of loop *k* runs
``COUNT[k]`` times each time it is entered.

The sequencer is idle after reset. Writing 1 to ``CTRL.start`` while idle or done starts the program at
``PC_START`` and reloads the loop counters. The address streams go on from where the last program left them. The
instruction with ``halt`` set is the last one issued; after it the sequencer issues no-operations, and ``done``
rises 16 slots after the halt instruction reached the clusters, once every result has landed. ``CTRL.pause`` = 1
is a stall cause taken at a slot boundary; the tile reports ``stopped`` once the stall holds and the bank stage
has nothing deferred or waiting. ``CTRL.pause`` = 0 resumes. The tile is *stopped* when it is idle, done, or
paused with ``stopped`` reported.

Shared memory and streams
~~~~~~~~~~~~~~~~~~~~~~~~~

Eight banks ``u_bank0`` to ``u_bank7`` of 256x32 hold 2048 words, low-order interleaved: bank = address bits 2:0,
row = bits 10:3. There are ten ports: R0 to R3 and W0 to W3 (a read and a write port per cluster), WI (input
stream writes) and RO (output stream reads). Latency from a cluster's shared address register to data at its
operand muxes is 7 slots for every bank and every cluster. Within one slot a bank serves reads before writes,
and writes in port order W0, W1, W2, W3, WI, so reads return the old word and the last writer wins. Several
requests to one bank in one slot are served over frozen edges, invisibly to the program.
:doc:`shared_memory` gives the pipeline, the conflict freeze and the stream credits.

``s_in_data`` and ``s_out_data`` carry I in bits 31:16 and Q in bits 15:0. Each WI operation takes one word
from the input FIFO in arrival order, and each RO operation delivers one word to the output FIFO in issue
order. A WI with no word available, or an RO with no room, stalls the tile until the word or the room is
there; the program's results do not change.

Parity derivative
-----------------

The parity derivative (``ID`` 0x4A480101) is the 900 MHz row product for SoCs that must detect soft errors in
the tile's memories. Every data SRAM stores a parity bit for each 16-bit half of its word, the instruction
memory one for each 16-bit slice of its instruction, and each level logs the errors that its reads find. It
carries the row product's clip flag, and it is laid out from its own RTL in the row tile's outline, with the
row tile's pins, pin order, corridor and straps, so an SoC can put it in any slot of a row. Timing,
modes, port budgets and every cycle count are those of the row product.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - row product
     - parity derivative
   * - ``u_hist``, ``u_coef`` in each cluster, ``u_bank0`` to ``u_bank7``
     - ``fakeram7_256x32`` behind ``sram_256x32``
     - ``fakeram7_256x34`` behind ``sram_256x32p``. Bit 32 is the even parity of bits 15:0 (Q), bit 33 that
       of bits 31:16 (I).
   * - ``u_imem``
     - ``fakeram_256x128`` behind ``sram_256x128``
     - ``fakeram_256x128`` (``u_imem.u_macro``) and ``fakeram_512x8`` (``u_imem.u_parity``, words 0 to 255,
       address bit 8 at 0) behind ``sram_256x128p``. Bit *k* of the parity word is the even parity of
       instruction bits 16\ *k*\ +15:16\ *k* (slice *k*).

The kit has no 256-word macro of 136 bits, so the eight parity bits of an instruction sit in a macro of their
own. Even parity means that a half or slice and its parity bit together hold an even number of ones. The tile
has 18 macros instead of 17.

The parity is formed inside the wrapper from the word that is written, by the program or by the register
port, in front of the macro's data pins. The row product's routed layouts of release 1.5 left at least
194.2 ps of setup slack at the slow corner into every SRAM's data pins (run par-timing-1), which a 16-input
XOR tree fits in, so no write takes a cycle more than in the row product.

Checked reads
~~~~~~~~~~~~~

With checking on at a level, every read whose data that level uses is checked against its stored parity:

* in a cluster, the ``hist`` and ``coef`` operand loads of the program, and configuration reads of the local
  SRAMs (0x000 to 0x1FF);
* at the top, the shared reads R0 to R3 and the output stream's RO, register-port reads of ``SHM``, every
  instruction that issues, and register-port reads of ``IMEM``. An instruction is checked in all eight slices,
  whichever word of it a register-port read returns.

The check is made on the registered read data beside its use, with the stored parity bits registered next to
it. The data go on unchanged, and every cycle count stays as in the row product: bank access is 7 slots for
every bank, and the pipeline latencies are those of *Pipeline and latencies*. An error is logged in ``PERR`` on the ``clk``
edge after the one that registers the read data. A read that is served over frozen edges, held in a hold register or delayed by a conflict
freeze, is checked once. A fetch whose instruction does not issue, such as the word fetched after the halt
instruction, is not checked. Nothing is corrected.

Checking is off after a core reset, because the memories are unknown after power-up and a read of a word never
written would log an error. Firmware writes every word that a program will read, then sets
``PERR_CTRL.check`` at the top and in each cluster. A read of a word never written since power-up, with
checking on, may log an error.

Error log
~~~~~~~~~

Each level has ``PERR`` (cluster configuration address 0x271, top core register 0x0032) and ``PERR_CTRL``
(0x272 and 0x0033).

.. list-table:: ``PERR``, read only, cleared by the read that returns it
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - one sticky bit for each memory. In a cluster bit 0 ``hist`` and bit 1 ``coef``. At the top bit 0
       ``IMEM`` and bit 1 + *b* for ``u_bank``\ *b*.
   * - 15:12
     - memory of the first error, as the index of its sticky bit
   * - 18:16
     - half of the first error (0 for Q, bits 15:0, and 1 for I, bits 31:16), or its slice (0 to 7) in ``IMEM``
   * - 31:24
     - word of the first error within its memory: the SRAM address in a cluster, the row of the bank (shared
       address 8 x row + bank) or the instruction address
   * - others
     - 0

The first-error fields hold the first error logged since ``PERR`` was last cleared, and read 0 while no sticky
bit is set. Errors found on one edge are taken in a fixed order, by memory index and then by half or slice,
so on an empty log the first of them in that order gives the fields, and every one of them sets its sticky
bit. Where two reads of one memory find an error in the same half or slice on one edge, the read that comes
first in the order operand load, configuration read (in a cluster) or fetch, R0 to R3, RO, register-port read
(at the top) gives the fields.

A read of ``PERR`` completes on the ``clk`` edge on which its level loads the read data (in a cluster, the edge
that loads ``cfg_rdata`` and raises ``cfg_ack``). It returns ``PERR`` as it stood before that edge and clears
it on that edge, while an error found on the same edge is logged after it. On every ``clk`` edge::

    if core_reset:
        PERR = 0
    else:
        PERR = log(0 if perr_read_completes else PERR, errors_found_on_this_edge)

Every error found between two reads is therefore reported by exactly one read.

.. list-table:: ``PERR_CTRL``, read and write, 0 after a core reset
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``check``: reads of this level's memories are checked
   * - 1
     - ``inject_q``: a register-port write to this level's 32-bit memories stores bit 32 inverted
   * - 2
     - ``inject_i``: the same for bit 33
   * - 15:8
     - top only, ``inject_slice``: a register-port write of an instruction (the write of word 3) stores parity
       bit *k* inverted for each set bit 8 + *k*
   * - others
     - 0

The inject bits give one bit for each stored parity bit of the level, so firmware and the testbench can make an
error in any half or slice of any word and see it found. Program writes always store correct parity.

Each cluster drives the output port ``perr``, the OR of its sticky bits registered on the edge after they are
set. The top registers the four ports, and ``STATUS`` bit 4 ``perr`` is the OR of the top's sticky bits and the
four registered ports. The tile has no new pin, so firmware polls ``STATUS`` once per block of samples, as it
reads ``CLIP``, and reads the ``PERR`` of the level that reports.

A core reset clears ``PERR``, ``PERR_CTRL`` and the ``perr`` ports. Memory contents keep their parity through
either reset, as in the row product. A register-port reset that cuts a read of ``PERR`` in flight loses that one
report, as for ``CLIP``.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's own limits are the 900 MHz row product's, except for the macro power in the static drop and
the outline goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - power of ``fakeram7_256x34``
     - 3.2 mW
     - the 3 mW of the 256x32 macro scaled by 34/32 (3.19 mW) and rounded up
   * - power of ``fakeram_256x128``
     - 8.0 mW
     - as in the row product
   * - power of ``fakeram_512x8``
     - 2.0 mW
     - the line through the row product's two macro figures, 1.33 mW plus 0.052 mW for each bit of word,
       gives 1.75 mW at 256 words; rounded up to 2.0 mW for the macro's doubled bit lines
   * - cluster outline
     - at most 6,650 um\ :sup:`2`
     - the cluster's content at 54% utilization with the row cluster's height of 90.72 um kept: each SRAM is
       0.57 um wider and the cluster gains about 250 cells, which gives a width of about 72.1 um
       (about 6,540 um\ :sup:`2`), with room for the width's 0.432 um grid
   * - tile outline
     - at most 55,435 um\ :sup:`2`
     - the row tile's 288.36 x 192.24 um (55,434.3 um\ :sup:`2`), kept exactly

Register port
-------------

A transfer is held on ``reg_req`` with its fields until ``reg_ack`` is high for one ``reg_clk`` cycle, with
``reg_rdata`` valid in that cycle. ``reg_addr`` is a word address. The ``reg_clk`` domain answers its own
registers directly; every other target is in the core domain and is reached through a four-phase handshake.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x0000
     - ``ID``
     - R
     - 0x4A48 in bits 31:16, the product in bits 15:8 and its revision in bits 7:0: 0x4A480003 on the
       900 MHz row product, 0x4A480001 on the 1.0 GHz grade and the column derivative, and 0x4A480101 on the
       parity derivative (*Registers* in :doc:`interface`).
   * - 0x0001
     - ``PORT_STATUS``
     - R
     - bit 0 core in reset; bits 4:1 copies of ``STATUS`` bits 3:0 (synchronized, may lag)
   * - 0x0002
     - ``SCRATCH``
     - RW
     - free 32-bit register in the ``reg_clk`` domain
   * - 0x0010
     - ``CTRL``
     - W
     - bit 0 start, bit 1 pause (level), bit 2 clear error
   * - 0x0011
     - ``STATUS``
     - R
     - bit 0 running, bit 1 stopped, bit 2 done, bit 3 error (sticky), bit 4 ``perr`` (parity derivative
       only, 0 on the other products)
   * - 0x0012
     - ``PC_START``
     - RW
     - 8 bits
   * - 0x0013
     - ``PC``
     - R
     - address of the last instruction issued
   * - 0x0014 + 4k
     - ``LOOPk_START``
     - RW
     - k = 0, 1, 2
   * - 0x0015 + 4k
     - ``LOOPk_END``
     - RW
     -
   * - 0x0016 + 4k
     - ``LOOPk_COUNT``
     - RW
     - 16 bits
   * - 0x0020 to 0x0024
     - ``WI_BASE``, ``WI_STRIDE1``, ``WI_COUNT1``, ``WI_STRIDE2``, ``WI_COUNT2``
     - RW
     - WI pattern (11, 11, 8, 11, 8 bits)
   * - 0x0028 to 0x002C
     - ``RO_*``
     - RW
     - RO pattern, same layout
   * - 0x0030
     - ``STALL_COUNT``
     - R
     - frozen edges since start (saturating 32-bit)
   * - 0x0031
     - ``CONFLICT_COUNT``
     - R
     - frozen edges owed to bank conflicts since start
   * - 0x0032
     - ``PERR``
     - R
     - parity derivative only: the top's error log, cleared by the read that returns it (*Error log*)
   * - 0x0033
     - ``PERR_CTRL``
     - RW
     - parity derivative only: checking and injection at the top (*Error log*)
   * - 0x0100 + 16K + 4V + w
     - ``VARIANT``
     - RW
     - word *w* (0 to 3) of entry *V* (1 to 3) of cluster *K*; word 3 holds bit 96 only
   * - 0x1000 + 4a + w
     - ``IMEM``
     - RW
     - word *w* of instruction *a*; writes of words 0 to 2 are staged, a write of word 3 writes all 128 bits
   * - 0x2000 + a
     - ``SHM``
     - RW
     - shared-memory word *a* (0 to 2047)
   * - 0x4000 + 0x1000K + c
     - cluster *K*
     - RW
     - cluster configuration address *c* (below)

.. list-table:: Cluster configuration map (``cfg_addr``)
   :header-rows: 1

   * - address
     - target
   * - 0x000 to 0x0FF
     - ``u_hist`` words
   * - 0x100 to 0x1FF
     - ``u_coef`` words
   * - 0x200 to 0x21F, 0x220 to 0x23F
     - ``rf0``, ``rf1`` entries
   * - 0x240, 0x241, 0x242
     - ``rf0`` ``BASE``, ``LEN``, ``PTR``
   * - 0x244, 0x245, 0x246
     - ``rf1`` ``BASE``, ``LEN``, ``PTR``
   * - 0x250 to 0x254
     - ``agu_hist`` pattern (``BASE``, ``STRIDE1``, ``COUNT1``, ``STRIDE2``, ``COUNT2``)
   * - 0x258 to 0x25C
     - ``agu_coef`` pattern
   * - 0x260 to 0x264
     - ``agu_shm`` read pattern
   * - 0x268 to 0x26C
     - ``agu_shm`` write pattern
   * - 0x270
     - ``CLIP``, row product and parity derivative: bit 0 ``clipped``, read only, cleared by the read that
       returns it (*Clip flag*)
   * - 0x271
     - ``PERR``, parity derivative only: the cluster's error log, cleared by the read that returns it (*Error
       log*)
   * - 0x272
     - ``PERR_CTRL``, parity derivative only: checking and injection in the cluster (*Error log*)

Unmapped addresses read as 0 and ignore writes. 0x270 is unmapped on the 1.0 GHz grade and the column
derivative, and 0x271, 0x272 and the top's 0x0032 and 0x0033 on every product but the parity derivative.
Pattern registers read back as written, upper bits 0. Every field of ``agu_hist`` and ``agu_coef`` is 8 bits
wide, and every field of the two ``agu_shm`` streams is 11 bits wide. Register-file entries and SRAM words are
not reset: they keep their contents through either reset and are unknown after power-up.

Access rules
~~~~~~~~~~~~

* Writes to ``IMEM``, ``SHM``, cluster SRAMs, register-file entries, windows, patterns, loop registers,
  ``PC_START`` and ``VARIANT`` take effect only while the tile is stopped. Otherwise the transfer completes
  without effect and sets ``STATUS.error``.
* Reads of ``IMEM``, ``SHM``, cluster SRAMs and register-file entries while the tile is not stopped return 0
  and set ``STATUS.error``, because those arrays have one port and the program owns it. Reads of other
  registers are always served.
* A write to ``CLIP`` never takes effect. The top refuses it like a write to any other configuration
  register, so while the tile is not stopped it sets ``STATUS.error``. A read of ``CLIP`` is always served.
* On the parity derivative, a write to ``PERR_CTRL`` at either level takes effect only while the tile is
  stopped, and is otherwise refused with ``STATUS.error``. A write to ``PERR`` never takes effect, at either
  level, and sets ``STATUS.error`` while the tile is not stopped, as a write to ``CLIP`` does. Reads of both are
  always served.
* ``CTRL`` is always written, so a pause can be requested at any time.
* A configuration access while paused clocks the SRAM it touches. Read data that the frozen pipeline still
  needs is kept in hold registers (``u_hist``, ``u_coef``, ``u_imem`` and the shared banks), so accesses to
  other words during a pause do not change the program's results.

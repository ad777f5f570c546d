reset-status-bench-1
====================

The bench's reset and ``STATUS`` tests, run before and after the mends of commit ef6827b. Commit 34482b4 gated
``s_in_ready``, ``s_out_valid`` and ``reg_ack`` with their reset pins, so they fell between clock edges, and
decoded ``done`` and ``running`` from the sequencer a cycle ahead of the registered ``stopped``, so ``STATUS`` could
read 0x4 for one cycle at a program end. Commit ef6827b took all four ``STATUS`` bits from registers of one edge
and the outputs from registers that clear at the first edge that samples the pin low. Commit d2cd044 then moved
that clear to *e3*, the third such edge, behind the pins' synchronizers, and the documents followed in 6136c9c.

Three existing checks of the bench, the input word count of the mid-traffic reset and the three protocol
monitors still asked for the outputs to fall within 1 ps of the pin. With the bench as it stood before this
commit, ``test=core_reset`` and ``test=reg_reset`` failed on them on the RTL of ef6827b (``--out
build/bench_tests/base``)::

    fail run/test=core_reset: ERROR 15067.200 ns [fir11] mid-traffic: s_in_ready 1 and s_out_valid 0 1 ps after rst_n fell
    fail run/test=reg_reset: ERROR 15027.371 ns [fir11] reg_ack still high 1 ps after reg_rst_n fell

The bench now holds each output to its value up to *e1* and low after *e3*, with monitors for the edges after
*e3* and for changes off the clock edges, and adds three tests: ``STATUS`` and ``PORT_STATUS`` read back to back
over 189 program ends each at the end of ``test=regs``, and resets at five points of the cycle at the end of
``test=core_reset`` and ``test=reg_reset`` (``tb/README.rst``). A first version of the checks took the clear at
*e1*, as in ef6827b. It failed on the RTL of d2cd044, where the documents allow a transfer up to *e3*::

    ERROR 15518.261 ns [fir11] before a first-cycle access: s_in_ready 1 and s_out_valid 0 1 ps after the first clk edge with rst_n low
    ERROR 15231.371 ns [fir11] port reset sweep at 0.10 of the reg_clk cycle, reg_ack due: reg_ack 1 1 ps after the first reg_clk edge with reg_rst_n low

so the checks take *e3* from the documents (``CLEAR_EDGE`` in the bench).

Runs
----

Each run used the bench of this commit and ``-j 8``, with its ``--out`` under ``build/bench_tests/``. The RTL of
34482b4 and of ef6827b came from worktrees of those commits (ef6827b's RTL at commit b48e472), the RTL of d2cd044
from a worktree of 62e0090, whose products were made there with ``make sources`` and ``make VARIANT=par
sources``::

    signoff run signoff/jinghu_dsp.toml --only design,bench -j 8 --out .../run_old          # 34482b4
    signoff run signoff/jinghu_dsp.toml --only design,bench -j 8 --out .../run_new          # ef6827b
    signoff run signoff/jinghu_dsp.toml --only design,bench,coverage,mutants -j 8 --out .../full
    signoff run signoff/jinghu_dsp.toml --only design,bench -j 8 --out .../run_head_row     # 62e0090
    signoff run signoff/jinghu_dsp-col.toml --only design,bench -j 8 --out .../run_head_col
    signoff run signoff/jinghu_dsp-par.toml --only design,bench -j 8 --out .../run_head_par
    signoff run signoff/dsp_cluster.toml --only design,bench -j 8 --out .../run_head_cluster
    signoff run signoff/jinghu_dsp.toml --only design,bench,coverage,mutants -j 8 --out .../full_head

At 62e0090 ``signoff/jinghu_dsp.toml`` signs off the row product, whose sources carry the clip flag's patch, and
the column derivative's configuration reads the RTL as it stands. Both patches of the products, clip flag and
parity, still apply to this bench and its notes.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - bench check
     - twelve runs (s)
     - bench check (s)
   * - ``run_old``
     - 34482b4
     - fail: ``test=regs``, ``test=core_reset``, ``test=reg_reset``, ``test=conflicts``, ``test=streams``
     - 10.2
     - 32.6
   * - ``run_new``
     - ef6827b
     - pass, 16 of 16
     - 7.1
     - 22.4
   * - ``run_head_row``
     - d2cd044, row product
     - pass, 16 of 16
     - 11.6
     - 28.2
   * - ``run_head_col``
     - d2cd044
     - pass, 16 of 16
     - 9.2
     - 29.0
   * - ``run_head_par``
     - d2cd044, parity derivative
     - pass, 16 of 16
     - 16.5 (14.3 with the bench of 62e0090)
     - 38.2
   * - ``run_head_cluster``
     - d2cd044, cluster in the top
     - pass, 15 of 15
     - 10.5
     - 32.2

The twelve runs' times are the sums of the runs' wall times in their logs, and the bench check's time includes
the build. Other work shared the machine, so the same runs varied by up to half. The longest runs were
``test=core_reset`` and ``test=regs``, 1.5 to 4.1 s each.

The first failures on 34482b4::

    fail run/test=regs: ERROR 88086.370 ns [smoke] status ends, 11 instructions, gap 3: PORT_STATUS 0x00000008 with the copy of done and not that of stopped
    fail run/test=core_reset: ERROR 15067.199 ns [fir11] edge rule: s_in_ready 0, s_out_valid 0 or s_out_data changed 0.411 ns after a clk edge
    fail run/test=reg_reset: ERROR 15037.370 ns [fir11] edge rule: reg_ack 0 or reg_rdata changed 1.000 ns after a reg_clk edge
    fail run/test=conflicts: ERROR 32005.183 ns [conflict_all] edge rule: s_in_ready 0, s_out_valid 0 or s_out_data changed 0.411 ns after a clk edge
    fail run/test=streams,seed=2: ERROR 18210.823 ns [eq] edge rule: s_in_ready 0, s_out_valid 0 or s_out_data changed 0.411 ns after a clk edge

and in the new tests of those runs::

    status ends: 189 program ends read in STATUS, 627 reads, 6 with done alone, 0 other bad
    status ends: 189 program ends read in PORT_STATUS, 1285 reads, 11 with done alone
    ERROR 89856.370 ns [smoke] status ends, 10 instructions, gap 2: STATUS 0x00000004 with done and not stopped
    ERROR 121053.844 ns [fir11] reset sweep at 0.10 of the clk cycle: s_in_ready 0 and s_out_valid 0 1 ps after rst_n fell, 1 and 1 before
    ERROR 15361.871 ns [fir11] port reset sweep at 0.10 of the reg_clk cycle, reg_ack high: reg_ack 0 1 ps after reg_rst_n fell, 1 before

Every sweep point with an output high failed the same way, all five of the core reset and the five with
``reg_ack`` high. With the start of the ``STATUS`` test moved by 13 to 263 ``reg_clk`` cycles in a copy of the bench,
the RTL of 34482b4 still showed ``done`` without ``stopped`` in 5 to 8 of the 189 ``STATUS`` program ends and in 8 to
16 of the ``PORT_STATUS`` ones.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - branches
     - mutants, all (bar 26 of 30)
     - mutants, control (bar 14 of 20)
   * - ``full`` (ef6827b)
     - 987 of 992, 99.5%
     - 470 of 475, 98.9%
     - 29 of 30
     - 20 of 20, 2 set aside
   * - ``full_head`` (d2cd044, row product)
     - 1000 of 1005, 99.5%
     - 474 of 479, 99.0%
     - 29 of 30
     - 20 of 20, 2 set aside

Both runs passed in about 195 s. The survivor is the same in both and lies outside the mended lines::

    note: survivor 18 (all): rtl/reg_bridge.sv:89: '!busy_q && req_sync && !ack_q' stuck at 1 as the condition of 'if (!busy_q && req_sync && !ack_q) begin', in the logic of u_reg_bridge.addr_q

The draws put three mutants on the mended logic, ``stopped_q`` stuck at 0 in both runs and, on d2cd044, the hold
copy of the synchronized ``rst_n`` inverted and the next value of ``s_out_valid``'s register stuck at 0. All three
were caught.

Copies of the RTL of 62e0090 with one change each, run in the simulator from a local build of the same file
list, failed as ``tb/README.rst`` lists under *Fault probes*: ``s_in_ready``'s, ``s_out_valid``'s or
``reg_ack``'s register cleared one edge after *e3*, ``done`` and ``running`` taken from the sequencer, and
``s_in_ready`` gated with ``rst_n``.

Not run
-------

* The sign-off command in the shared checkout. Its ``signoff/jinghu_dsp.toml`` now reads
  ``build/designs/jinghu_dsp.json``, made by others from their own copy of the sources, so it would not have
  built this bench. The worktrees above ran the same command instead.
* The gate-level simulation of the new checks.
* ``runs/README.rst`` has no row for this record yet.

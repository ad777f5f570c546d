Timing constraints
==================

Each level has one SDC for each mode, in ``constraints/``: ``dsp_cluster.func.sdc``, ``dsp_cluster.shift.sdc``,
``jinghu_dsp.func.sdc`` and ``jinghu_dsp.shift.sdc``. Times are in ps and loads in fF, as in the kit's Liberty.
Synthesis, layout and sign-off read the same files at both speed grades. The functional mode is the main one.

Speed grades and the ``clk`` period
-----------------------------------

Two speed grades are built from one checkout with the same constraint files: the 900 MHz product, with ``clk``
at 1111 ps in ``func``, and the 1.0 GHz grade, with ``clk`` at 1000 ps. ``VARIANT`` (named ``GRADE`` before
release 1.4) picks the product for a make call: empty for the 900 MHz product, ``1ghz`` for the 1.0 GHz grade,
which builds into ``build/1ghz`` and whose sign-off configurations are ``signoff/dsp_cluster-1ghz.toml`` and
``signoff/jinghu_dsp-1ghz.toml``, and ``col`` for the column derivative, whose locked limits give the 900 MHz
product's period. In the constraints the grades differ in the ``clk`` period of ``func`` only, and the
constraints compute every bound that follows it from it; they type none of them. The sign-off configurations
state the period as a number of their own, and the cluster's configurations the partition budget too (below and
*Partition budget*).

The parity derivative (``par``) runs at 900 MHz too, but its SRAMs are other macros, and the row product's
constraints derate ``fakeram7_256x32`` by name, which matches no cell of the derivative and which synthesis
refuses. Its constraints, ``constraints/par/<level>.<mode>.sdc``, are therefore the row product's with the
derivative's SRAMs (``fakeram7_256x34``, ``fakeram_256x128``, ``fakeram_512x8``) in that derate, written by
``scripts/variant_sdc.py`` and committed with it (``make VARIANT=par variant-files``), and the cluster's own
constraint for its new ``perr`` output, the partition budget like every other registered output, follows them
from ``constraints/par/own/dsp_cluster.sdc``. CI fails when the committed files differ from what the script
writes.

The grade's locked limits set the period, and it reaches every tool this way:

#. The locked limits give ``clk`` in ``func`` a ``period_ns``: 1.111 in ``signoff/dsp_cluster.limits.toml``
   and ``signoff/jinghu_dsp.limits.toml``, 1.0 in ``signoff/dsp_cluster-1ghz.limits.toml`` and
   ``signoff/jinghu_dsp-1ghz.limits.toml``.
#. ``scripts/grade_period.py`` reads both levels' limits of the grade and prints the period in ps. It stops
   with an error when a file gives ``clk`` in ``func`` no period or more than one, when a period is not a whole
   number of ps, and when the two levels disagree.
#. The Makefile (*PRODUCT VARIANT*) runs it, exports the result as ``CLK_PERIOD_PS`` and stops when there is
   none. Synthesis, layout, the hand-off and the project's own checks inherit it. The stamps of the synthesis
   and layout stages hold the period, so a change of period reruns them.
#. Each mode SDC stops with an error when ``CLK_PERIOD_PS`` is not set. Otherwise it takes the period with
   ``set clk_period $::env(CLK_PERIOD_PS)`` and computes every bound that follows the period from
   ``clk_period``. Synthesis fails on a line of the constraints that did not run, so a missing period can
   never build an unconstrained design.
#. Each sign-off configuration sets ``CLK_PERIOD_PS`` for the SDCs of its modes, in the ``vars`` of each
   ``[[mode]]``, so that it gives the sign-off its own grade's period wherever it is run. The value is
   ``"1111"`` in ``signoff/dsp_cluster.900mhz.toml`` and ``signoff/jinghu_dsp.900mhz.toml``, which the
   configurations of the row product and the column derivative include, and ``"1000"`` in
   ``signoff/dsp_cluster-1ghz.toml`` and ``signoff/jinghu_dsp-1ghz.toml``.
#. The hand-off's stand-alone SDCs state the period as a number and need no environment
   (*Stand-alone constraints*).

The own checks that create a clock of their own take the period from ``CLK_PERIOD_PS`` too, and fail when it
is not set: the abutment timing and the hand-off read-back scripts, and the bank latency and four-state reset
benches, to which make passes the period as a define.

.. list-table:: Figures of each grade (``func`` unless a row says otherwise)
   :header-rows: 1

   * - figure
     - 900 MHz product
     - 1.0 GHz grade
     - follows the ``clk`` period
   * - ``clk`` period
     - 1111 ps
     - 1000 ps
     - it is the period
   * - ``clk`` period less 33 ps of setup uncertainty
     - 1078 ps
     - 967 ps
     - yes
   * - partition budget: the outside delay on every cluster port but ``clk`` and ``scan_en`` (period - 33 - 300)
     - 778 ps, 70.0% of the period
     - 667 ps, 66.7% of the period
     - yes
   * - top's wire on a link hop (partition budget - 300)
     - 478 ps
     - 367 ps
     - yes
   * - ``rst_n`` bound (``set_max_delay``, both modes)
     - 1111 ps
     - 1000 ps
     - yes, one ``clk`` period
   * - ``reg_clk`` to ``clk`` and ``clk`` to ``reg_clk`` crossing bounds (``set_max_delay``, both modes)
     - 1111 ps
     - 1000 ps
     - yes, one ``clk`` period
   * - ``reg_rst_n`` bound (``set_max_delay``, both modes)
     - 5000 ps
     - 5000 ps
     - no, one ``reg_clk`` period
   * - sample input ``s_in_*``, outside
     - 450 ps, 40.5% of the period (628 ps inside after uncertainty)
     - 450 ps, 45.0% of the period (517 ps inside after uncertainty)
     - no
   * - sample output ``s_out_*``, outside
     - 500 ps, 45.0% of the period (578 ps inside after uncertainty)
     - 500 ps, 50.0% of the period (467 ps inside after uncertainty)
     - no
   * - top's ``scan_in`` and ``scan_out``, outside
     - 500 ps, 45.0% of the period
     - 500 ps, 50.0% of the period
     - no
   * - register port, outside
     - 2200 ps, 44.0% of the 5000 ps ``reg_clk`` period
     - 2200 ps, 44.0% of the 5000 ps ``reg_clk`` period
     - no
   * - ``scan_in`` and ``scan_out`` in ``shift``, both levels, outside
     - 3000 ps, 30.0% of the 10000 ps shift period
     - 3000 ps, 30.0% of the 10000 ps shift period
     - no
   * - clock uncertainty, setup / hold
     - 33 / 8 ps
     - 33 / 8 ps
     - no
   * - on-chip variation derate, cells and nets, early and late
     - 5%
     - 5%
     - no
   * - SRAM cell delay derate, early and late
     - 10%
     - 10%
     - no

The figures that do not follow the period stay as they are for these reasons:

* The port budgets of the top are the time the SoC takes outside the tile, and the 1.0 GHz grade's locked
  limits give them the same ``input_ns`` and ``output_ns`` as the product's: 0.45 ns on the sample input,
  0.5 ns on the sample output and 2.2 ns on the register port. The tile therefore keeps 111 ps less inside on
  each sample port at 1.0 GHz. The top's scan pins take the sample output's budget in ``func``
  (*Top budgets*), so they keep 500 ps with it.
* ``reg_clk`` runs at 5000 ps in ``func`` and every clock at 10000 ps in ``shift`` in both grades' locked
  limits. The register port's budget and the ``reg_rst_n`` bound follow ``reg_clk``, and the scan budget of
  3000 ps follows the tester's strobes on the shift period.
* Both grades' locked limits give ``clk`` the same uncertainty (``uncertainty_ns = [0.008, 0.033]``), which the
  SDCs set as 8 ps for hold and 33 ps for setup.
* A derate is a share of each delay, so it scales with the delays and not with the period. The kit's corners
  and the SRAMs' typical-only views are the same at both grades.
* The 300 ps that the cluster keeps on each side of its boundary cover one cell and a short wire at the pins
  (*Partition budget*), which take the same time at either period. The whole 111 ps by which the 1.0 GHz
  period is shorter comes off the top's share.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - the grade's period: 1111 ps (900 MHz product), 1000 ps (1.0 GHz grade)
     - 10000 ps
   * - ``reg_clk``
     - ``reg_clk`` (top only)
     - 5000 ps
     - 10000 ps

Every clock has an uncertainty of 33 ps for setup and 8 ps for hold. Cell and net delays are derated by 5%,
early and late. The SRAM macros have a typical view only, so their cell delays are derated by 10% instead. Every
input is driven by ``BUFx2_ASAP7_75t_R``, clocks included, and every output drives 4 fF.

Port delays are counted from the mean clock arrival at the registers (``at_mean_arrival`` of the sign-off
helper), which is the ideal clock edge before the tree is built. Every ``-min`` delay is 0, so each side of a
port holds on its own, without credit for the other side's clock-to-output time.

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, in and out (``func``)
   * - sample input
     - ``s_in_valid``, ``s_in_data``, ``s_in_ready``
     - ``clk``
     - 450 ps
   * - sample output
     - ``s_out_valid``, ``s_out_data``, ``s_out_ready``
     - ``clk``
     - 500 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2200 ps
   * - scan
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps (3000 ps in ``shift``)

The scan pins carry no functional data. In the functional mode they take the sample output's budget, so that
their paths stay timed without an exception. In the shift mode they get 3000 ps, and the functional ports keep
their functional budgets against the slower clocks.

Partition budget
----------------

Every cluster port except ``clk`` and ``scan_en`` has a register on both sides of the boundary, so each
boundary path runs from one port register to another within one ``clk`` period. The figures below are the
900 MHz product's, with the 1.0 GHz grade's in brackets:

* 1111 ps (1000 ps) less 33 ps of setup uncertainty leaves 1078 ps (967 ps) for clock-to-output, wires and
  setup.
* The cluster keeps 300 ps on each side: from the pin through its input buffer to the D pin of its port
  register, setup included, and from the clock edge through its port register and output buffer to the pin.
  The port registers stand at the pins, so this covers one cell and a short wire with margin.
* The top gets the rest, so the cluster's SDC sets 778 ps (667 ps) outside, on inputs and outputs alike. That
  is 70% (66.7%) of the period. The SDC computes it as ``clk_period - 33 - 300``, and the cluster's sign-off
  configurations give the same number for their port budget: 0.778 ns in
  ``signoff/dsp_cluster.900mhz.toml`` and 0.667 ns in ``signoff/dsp_cluster-1ghz.toml``.
* A link hop from one cluster's ``link_out`` register to the next cluster's ``link_in`` register spends
  300 ps in each cluster and leaves 478 ps (367 ps) for the top's wire across the spine or the channel.
* A path from a top register to a cluster port register has 778 ps (667 ps) from the top's clock edge to the
  cluster pin. The same holds from a cluster pin to a top register.

.. list-table:: Cluster budgets on ``clk`` (outside the cluster, ``-max`` and ``-min``; 900 MHz, then 1.0 GHz)
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - ``func``
     - ``shift``
   * - operation and stall
     - ``rst_n``, ``stall``, ``op_in``
     -
     - 778 / 0 ps, 667 / 0 ps
     - 778 / 0 ps, 667 / 0 ps
   * - link
     - ``link_in``
     - ``link_out``
     - 778 / 0 ps, 667 / 0 ps
     - 778 / 0 ps, 667 / 0 ps
   * - shared memory
     - ``shm_rd_valid``, ``shm_rd_data``
     - ``shm_rd_req``, ``shm_rd_addr``, ``shm_wr_req``, ``shm_wr_addr``, ``shm_wr_data``
     - 778 / 0 ps, 667 / 0 ps
     - 778 / 0 ps, 667 / 0 ps
   * - configuration
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_ack``, ``cfg_rdata``
     - 778 / 0 ps, 667 / 0 ps
     - 778 / 0 ps, 667 / 0 ps
   * - scan
     - ``scan_in``
     - ``scan_out``
     - 778 / 0 ps, 667 / 0 ps
     - 3000 / 0 ps at both grades

The cluster's timing views are written from its mode SDCs with the Tcl variable ``sdc_timing_views`` set, which
leaves out the driving cell. A view would otherwise count the driver's delay into every arc, and the top would
read hold at the cluster pins as better than it is.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - level and mode
     - exception
     - reason
   * - both levels, ``func``
     - ``scan_en`` held at 0
     - every flop takes its functional input
   * - both levels, ``shift``
     - ``scan_en`` held at 1
     - every scan flop takes its scan input and every clock gate is open
   * - top, both modes
     - ``rst_n``: no input delay, ``set_max_delay $clk_period -ignore_clock_latency`` from the port (1111 ps,
       1000 ps at 1.0 GHz), no hold check
     - reaches only the first stage of its synchronizer (``u_rst_sync``), which samples it at ``clk`` edges,
       so it needs a bound of one core period for a change to reach that stage by the next edge, and no hold
       check, since the two stages allow it to be taken at one edge or the next. It has no clock, so an input
       delay from the mean clock arrival would count the tree's insertion (about 430 ps) into the bound
   * - top, both modes
     - ``reg_rst_n``: no input delay, ``set_max_delay $reg_clk_period -ignore_clock_latency`` from the port
       (5000 ps at both grades), no hold check
     - the same for the register port, with ``u_reg_rst_sync`` and one ``reg_clk`` period
   * - top, ``func``
     - ``reg_clk`` registers to ``clk`` registers: ``set_max_delay $clk_period -ignore_clock_latency`` (1111 ps,
       1000 ps at 1.0 GHz), no hold check
     - the request crosses through a two-stage synchronizer, and its fields are held until the acknowledge
       returns, so one core period keeps every field ahead of the synchronized request
   * - top, ``func``
     - ``clk`` registers to ``reg_clk`` registers: the same
     - the acknowledge crosses through a synchronizer and the read data and status are held until the request
       falls
   * - top, ``shift``
     - both crossings as above, ending at the D pins only
     - both clocks shift in phase, and the chains cross between them through lockup latches into scan inputs,
       which keep their full setup and hold checks. Shift never loads a D pin.

The crossings are bounded, not cut: there is no clock group and no false path for setup anywhere. The cluster
has no exception besides ``scan_en``. In ``shift`` the reset and crossing bounds keep the functional periods,
``clk``'s of the grade and ``reg_clk``'s 5000 ps, although both clocks shift at 10000 ps.

Stand-alone constraints
-----------------------

The files in ``constraints/`` source the sign-off helper for ``at_mean_arrival``, which chip integration does
not have. ``make handoff`` therefore writes each level's SDC for each mode at each corner as
``build/handoff/<level>/<level>.<mode>.<corner>.sdc`` (``flow/handoff_sdc.tcl``). Each source file is read in a
session of the routed level at that corner, with its SPEF and its built tree, and written again with these
changes only:

* The helper's ``source`` line goes. Each ``at_mean_arrival`` becomes a comment that names the register
  nearest the mean clock arrival, as the helper picks it, with its early and late arrival at that corner.
* Each input delay becomes a number counted from the clock's edge. For ``-max`` it is the budget plus the
  register's late arrival, and for ``-min`` the budget plus its early arrival. That is all a reference pin
  gives an input, so the number times the same.
* Each output delay keeps the register as its ``-reference_pin``. An output delay with a reference pin also
  earns the clock path that the register shares with the launching register, and loses the register's
  arrival under ``set_max_delay -ignore_clock_latency``. No number does either.
* The top's driving cell is put behind the ``sdc_timing_views`` guard that the cluster's files already have,
  so that the tile's timing views leave it out as the cluster's do.
* The guard that stops on a missing ``CLK_PERIOD_PS`` goes, and ``set clk_period`` takes the number that the
  session ran with: 1111 for the 900 MHz product, 1000 for the 1.0 GHz grade. The lines that compute from it
  are kept, so the written file states the grade's period as a number and keeps the bounds that follow it.

Clocks, case analysis, drivers, loads, derates and every exception with its reason are copied as they stand.
The files need no helper and no variable, and they name only ports, clocks and pins of the final netlist.

The figures in the rest of this section come from runs of the 900 MHz product. The 1.0 GHz grade's set,
written the same way at 1000 ps, passes its 72 comparisons to 0.001 ps (``runs/1ghz-handoff-1.rst``).

We write one file for each mode and corner, because both the arrivals and the register differ by corner. On
the layouts of run top-route-4, ``clk`` reaches the top's chosen register at 418.1 and 486.1 ps (early and
late) at SS, 315.9 and 365.2 ps at TT and 260.7 and 299.9 ps at FF, and the helper picks a different register
at each corner. A single file for each mode would need a Tcl variable that names the corner, which
integration's timers do not set.

We first wrote the output delays as numbers too. On the routed layouts of runs top-route-4 and cluster-route-2,
the top's worst setup slack in ``func`` at SS then fell from 53.1 to 39.7 ps. That is the path from
``u_cluster3`` to ``scan_out[7]``, which lost its 38.4 ps of shared clock path and has 78.2 ps of slack with
the source. In ``shift`` the bound that those layouts had from ``rst_n`` to ``s_out_valid`` gained 418 ps of
slack (119.7 to 537.8 ps), because a number is no clock latency that ``-ignore_clock_latency`` can drop. The
outputs therefore keep the register. This ties them to the final netlist, since a timer that sees the tile
only through its Liberty model has no such pin.

``make check-handoff-sdc`` times each level with the source and with the written file of every mode and corner,
in the same session setup (routed database, SPEF of the corner, built tree, propagated clocks), and fails
unless the worst setup and hold slack, and the worst slack into outputs and from inputs, agree within 0.5 ps.
On the release layouts (run handoff-1) all 72 figures agreed within 0.001 ps, as they had on the layouts of
runs top-route-4 and cluster-route-2. The worst slacks at SS of the release were these:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup, source (ps)
     - setup, written (ps)
     - hold, source (ps)
     - hold, written (ps)
   * - ``dsp_cluster``, ``func``
     - 61.187
     - 61.187
     - 31.450
     - 31.450
   * - ``dsp_cluster``, ``shift``
     - 6770.767
     - 6770.767
     - 31.450
     - 31.450
   * - ``jinghu_dsp``, ``func``
     - 101.949
     - 101.949
     - 38.309
     - 38.309
   * - ``jinghu_dsp``, ``shift``
     - 157.061
     - 157.061
     - 38.309
     - 38.309

``make check-handoff-sdc-bad`` runs the comparison on the cluster's written ``func`` file at SS with its clock
uncertainty removed, and passes only if all six figures are reported as different.

A written file holds for the layout it was resolved against. Every new routed layout needs a new hand-off.

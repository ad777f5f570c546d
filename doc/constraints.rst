Timing constraints
==================

Each level has one SDC for each mode, in ``constraints/``: ``dsp_cluster.func.sdc``, ``dsp_cluster.shift.sdc``,
``jinghu_dsp.func.sdc`` and ``jinghu_dsp.shift.sdc``. Times are in ps and loads in fF, as in the kit's Liberty.
Synthesis, layout and sign-off read the same files. The functional mode is the main one.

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
     - 1111 ps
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
boundary path runs from one port register to another within one ``clk`` period:

* 1111 ps less 33 ps of setup uncertainty leaves 1078 ps for clock-to-output, wires and setup.
* The cluster keeps 300 ps on each side: from the pin through its input buffer to the D pin of its port
  register, setup included, and from the clock edge through its port register and output buffer to the pin.
  The port registers stand at the pins, so this covers one cell and a short wire with margin.
* The top gets the rest, so the cluster's SDC sets 778 ps (70% of the period) outside, on inputs and outputs
  alike.
* A link hop from one cluster's ``link_out`` register to the next cluster's ``link_in`` register spends
  300 ps in each cluster and leaves 478 ps for the top's wire across the spine or the channel.
* A path from a top register to a cluster port register has 778 ps from the top's clock edge to the cluster
  pin. The same holds from a cluster pin to a top register.

.. list-table:: Cluster budgets on ``clk`` (outside the cluster, ``-max`` and ``-min``)
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - ``func``
     - ``shift``
   * - operation and stall
     - ``rst_n``, ``stall``, ``op_in``
     -
     - 778 / 0 ps
     - 778 / 0 ps
   * - link
     - ``link_in``
     - ``link_out``
     - 778 / 0 ps
     - 778 / 0 ps
   * - shared memory
     - ``shm_rd_valid``, ``shm_rd_data``
     - ``shm_rd_req``, ``shm_rd_addr``, ``shm_wr_req``, ``shm_wr_addr``, ``shm_wr_data``
     - 778 / 0 ps
     - 778 / 0 ps
   * - configuration
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_ack``, ``cfg_rdata``
     - 778 / 0 ps
     - 778 / 0 ps
   * - scan
     - ``scan_in``
     - ``scan_out``
     - 778 / 0 ps
     - 3000 / 0 ps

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
     - ``rst_n``: no input delay, ``set_max_delay 1111 -ignore_clock_latency`` from the port, no hold check
     - asserted asynchronously (it also clears ``s_in_ready`` and ``s_out_valid`` at once) and released
       through a synchronizer, so it needs a bound of one core period but no removal check. It has no clock,
       so an input delay from the mean clock arrival would count the tree's insertion (about 430 ps) into
       the bound
   * - top, both modes
     - ``reg_rst_n``: no input delay, ``set_max_delay 5000 -ignore_clock_latency`` from the port, no hold
       check
     - the same for the register port, with ``reg_ack`` and one ``reg_clk`` period
   * - top, ``func``
     - ``reg_clk`` registers to ``clk`` registers: ``set_max_delay 1111 -ignore_clock_latency``, no hold check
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
has no exception besides ``scan_en``.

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

Clocks, case analysis, drivers, loads, derates and every exception with its reason are copied as they stand.
The files need no helper and no variable, and they name only ports, clocks and pins of the final netlist.

We write one file for each mode and corner, because both the arrivals and the register differ by corner. On
the layouts of run top-route-4, ``clk`` reaches the top's chosen register at 418.1 and 486.1 ps (early and
late) at SS, 315.9 and 365.2 ps at TT and 260.7 and 299.9 ps at FF, and the helper picks a different register
at each corner. A single file for each mode would need a Tcl variable that names the corner, which
integration's timers do not set.

We first wrote the output delays as numbers too. On the routed layouts of runs top-route-4 and cluster-route-2,
the top's worst setup slack in ``func`` at SS then fell from 53.1 to 39.7 ps. That is the path from
``u_cluster3`` to ``scan_out[7]``, which lost its 38.4 ps of shared clock path and has 78.2 ps of slack with
the source. In ``shift`` the bound from ``rst_n`` to ``s_out_valid`` gained 418 ps of slack (119.7 to
537.8 ps), because a number is no clock latency that ``-ignore_clock_latency`` can drop. The outputs therefore
keep the register. This ties them to the final netlist, since a timer that sees the tile only through its
Liberty model has no such pin.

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

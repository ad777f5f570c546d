cluster-route-1 and cluster-route-2
===================================

Clock tree, routing and finishing of ``dsp_cluster`` from its placement (cluster-place-1 flow, 12,048 cells),
with ``make gds-dsp_cluster`` on 6 threads. Setup and hold are repaired and reported at SS and FF in one
session. The first run reached GDS and went through a whole sign-off; the second added port buffers and
stronger SRAM clock gates.

.. image:: dsp_cluster_route.png
   :width: 60%

Clock tree
----------

Five trees were built on the same placement before the stage script was written. Latency is the tree
builder's own range at SS, before timing repair.

.. list-table::
   :header-rows: 1

   * - trial
     - buffers
     - SRAM clock pins
     - latency (ps)
     - SRAM clock against the registers
   * - 1
     - LVT, 4 to 12 drive
     - cut off during the build, joined after
     - 211 to 229
     - 220 ps late, 427 ps of slew behind the one-drive gate
   * - 2
     - LVT, 4 to 12 drive, four-drive SRAM gates
     - left on their gates
     - 189 to 209
     - with the registers
   * - 3
     - LVT 12 drive only, four-drive SRAM gates
     - cut off, joined after
     - 212 to 226
     - 117 ps late
   * - 4
     - SLVT 12 and 16 drive, leaf clusters of 64 within 60 um
     - left on their gates
     - 164 to 188
     - with the registers (197 ps late edge at ``u_hist``)
   * - 5
     - as 4, with SLVT clock gates
     - left on their gates
     - 153 to 177
     - with the registers

Each SRAM's clock pin sits behind a clock gate of its own. With the pin cut off, the gate became a leaf
of the register tree and the macro was clocked one gate delay after the registers, which is the wrong side
for the 50 ps of hold at its inputs. Left connected, the gate's branch is balanced like any other gated
branch. The stage keeps trial 5.

Results
-------

.. list-table::
   :header-rows: 1

   * - run and stage
     - setup WNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - mean clock arrival SS / FF (ps)
   * - route-1, 4_cts (placement wires)
     - 45.7
     - 30.4
     - 10.0
     - 160.1 / 101.5
   * - route-1, 5_route (extracted)
     - 26.8
     - 30.5
     - 7.1
     - 154.9 / 98.6
   * - route-2, 4_cts
     - 50.8
     - 27.6
     - 10.0
     - 154.9 / 98.1
   * - route-2, global route
     - 46.8
     - 29.2
     - 9.4
     - 157.3 / 100.5
   * - route-2, 6_final (extracted)
     - 49.7
     - 26.7
     - 8.6
     - 148.8 / 94.9

In route-2 the global route left no overflow (the fullest gcell at 108% of what detailed routing fills,
0.3% of the die over 100%), and detailed routing ended with no violation after five passes:
94,400 um of signal wire and 165,114 vias on M2 to M6. The latest register clock edge at SS is 171 ps
after the pin, under the cluster's 200 ps. Hold repair after the tree added 573 buffers and 185 more on
the global route. It runs with ``scan_en`` left free, so that the shift paths of the chains are repaired
too. Utilization is 51% of the
core in cells, before fill.

The worst paths of route-2 at 6_final (``6_final_setup.rpt``, ``6_final_hold_FF.rpt``) are the ALU loop
that the plan expects to set the clock, and a port register at FF::

    Startpoint: alu_b_sel_e[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: alu0_q[31]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                     49.72   slack (MET)
    Startpoint: link_in[1] (input port clocked by clk)
    Endpoint: link_q[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
               8.61   slack (MET)

Sign-off
--------

The whole run on route-1 (``build/signoff_dsp_cluster``) ended::

    PASS  lvs          7 of 7 items passed, 125 s
    FAIL  electrical   12 of 13 items passed, 200 s
            fail port_buffers: 160 ports meet logic with no buffer or pad between: link_in[0], ...
    PASS  routing      5 of 5 items passed, 200 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  clocks       10 of 10 items passed, 433 s
    PASS  drc          3 of 3 items passed, 640 s
    figures: ... setup_slack_ns=0.0329 hold_slack_ns=0.00844 ...
    SIGNOFF FAIL dsp_cluster (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim,
    power, ir, electrical, record

Its figures were 154 ps of mean clock arrival at SS, 21 ps of skew, 12.5 ps of port skew and 33 ps of
clock slew at TT. The tree stage now buffers every port first (215 inputs and 126 outputs), and the SRAM
clock gates are eight-drive, which the top's instruction memory needed. Route-2 then passed
``signoff run signoff/dsp_cluster.toml --only slack,electrical,clocks``
(``build/signoff_dsp_cluster_quick``)::

    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        36 of 36 items passed, 117 s
    PASS  clocks       10 of 10 items passed, 285 s
    figures: period_ns=1.111 setup_slack_ns=0.068661 hold_slack_ns=0.007927

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route-1 (whole run)
     - route-2 (slack, electrical, clocks)
   * - setup slack, worst corner (ps)
     - 32.9
     - 68.7
   * - hold slack, worst corner (ps)
     - 8.4 (FF)
     - 7.9 (FF)
   * - mean clock arrival SS / TT / FF (ps)
     - 154.4 / 118.0 / 98.5
     - 148.0 / 113.0 / 94.6
   * - clock skew (ps)
     - 21.1
     - 26.9
   * - port skew (ps)
     - 12.5
     - 19.3
   * - clock slew at TT (ps)
     - 33.3
     - 34.9
   * - ports without a buffer
     - 160
     - 0

A whole run with ``--record`` on route-2 (``build/signoff_dsp_cluster``), made after the instruction
memory's model had been named in the cluster's configuration, ended::

    PASS  lvs          7 of 7 items passed, 118 s
    PASS  slack        36 of 36 items passed, 171 s
    PASS  routing      5 of 5 items passed, 339 s
    PASS  clocks       10 of 10 items passed, 620 s
    FAIL  ir           2 of 3 items passed, 718 s
            fail pending/run: nothing fails under the pending row dsp_cluster:ir:run: remove the row
    PASS  drc          3 of 3 items passed, 889 s
    FAIL  mutants      1 of 3 items passed, 974 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL dsp_cluster (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim,
    power, ir, electrical, record

Every failure but the mutants was a row of ``signoff/pending`` that no longer failed, and those rows are
gone. The static IR drop is 0.23% (1.6 mV, limit 1.0%) at 8.89 mW, and the bench measures four
multiply-accumulates per cycle. The run was made from a clean copy of the committed files, since an
uncommitted second list of open items stood in the work tree, so its ``lock`` check read N/A; its figures
are in ``runs/signoff.csv``.

Not checked
-----------

In the first whole run bench, coverage, mutants, gatesim, power and ir could not run, because the
cluster's bench is the top's and the instruction memory had no ``[[macro]]`` entry in the cluster's
configuration. The mutant score of the second run stands in ``signoff/pending``.

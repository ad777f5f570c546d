signoff-10
==========

The release run of 1.7. A clean clone of commit 69abd3c, with the locked files beside it, ran
``make signoff SIGNOFF_ARGS=--record`` on 15 cores. Every product was built from its RTL to GDS in the clone.
The run stopped four times, each on a fault that it found, and went on in the same clone after each fix was
committed and pulled, so that every result stems from committed files:

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - what ran
     - where it stopped
   * - 1
     - 69abd3c
     - the row product's sources, both levels to GDS, the sign-off of both (15 min 41 s)
     - the row product's scan shift check: the simulator found no ``fakeram7_256x32``, since the checks took
       SRAM models from the product's list of own SRAMs, which is empty for the row product (fixed in 3f27743)
   * - 2
     - 3f27743
     - the row product's own checks
     - the four-state reset check's bad case passed: its register is now also cleared through the synchronized
       reset pin (a new bad case in dff9d26)
   * - 3
     - dff9d26
     - the row product's own, spare, abutment and seam checks; the 1.0 GHz grade and the column derivative
       (sign-off, own and spare checks); the parity derivative's cluster
     - the parity derivative's top failed the electrical check: 36 pins of the scan enable's tree at 0.340 ns
       against 0.32 ns at SS (``rebuffer54/A``). Repairing the whole top with the enable free (9e41713) left
       it 43.3 ps short of setup and one edge over the reserve at global route; the route stage upsizes the
       tree's drivers instead (b3cf5ea)
   * - 4
     - b3cf5ea
     - the parity derivative's top (SIGNOFF PASS) and its own checks
     - the flat timing of both levels read ``s_in_data[4]`` into ``u_stream_in.data_q[4]`` 3.0 ps short of hold
       at FF; the derivative's top keeps a hold margin of 30 ps at routing (3c7b208)
   * - 5
     - 3c7b208
     - the parity derivative's top laid out again, its sign-off, own and spare checks, hand-off, port slacks and
       pictures
     - ended with exit 0

The fixes of parts 3 and 4 change only settings that the parity derivative's top reads, and the step of
b3cf5ea runs only where a level sets it. The row product's, the grade's and the column derivative's routing
ran again after b3cf5ea and 3c7b208 and gave final DEFs byte for byte those that they signed off with, and the
parity derivative's cluster kept its own (003a6516d5089b6f)::

    00aebdf1144c26a6  build/dsp_cluster/backend/6_final.def
    3510ec81361e7dcf  build/jinghu_dsp/backend/6_final.def
    8dec9f264ebdc10d  build/1ghz/dsp_cluster/backend/6_final.def
    55297f589d41cba5  build/1ghz/jinghu_dsp/backend/6_final.def
    c14d8fb5eaf388a7  build/col/dsp_cluster/backend/6_final.def
    ca920e4a0908639b  build/col/jinghu_dsp/backend/6_final.def

Verdicts
--------

::

    SIGNOFF PASS dsp_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-col: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-col: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dsp_cluster-par: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp-par: 30 passed; not applicable: antenna, rebuilt, faults, record

Every run was made with ``--record``, so ``runs/signoff.csv`` holds this run's figures.

Figures
-------

The sign-off's figures (``report.json`` of each level), the own flat timing of both levels and the port
slacks per interface against the partition budget (``make port-slacks``, worst over the interfaces):

.. list-table::
   :header-rows: 1

   * - figure
     - row product
     - 1.0 GHz grade
     - column derivative
     - parity derivative
   * - cluster setup at SS / hold at FF (ps)
     - +58.4 / +9.8
     - +50.1 / +8.0
     - +35.0 / +9.6
     - +50.9 / +8.7
   * - top setup at SS / hold at FF (ps)
     - +80.4 / +12.7
     - +57.6 / +14.4
     - +102.5 / +15.2
     - +84.9 / +23.6
   * - flat, ``func``: setup at SS / hold at FF (ps)
     - +52.6 / +10.1
     - +33.7 / +8.8
     - +48.1 / +10.7
     - +43.4 / +9.5
   * - flat at SS: insertion / spread / derated spread (ps)
     - 359.1 / 25.3 / 75.3
     - 365.2 / 23.7 / 76.4
     - 360.9 / 24.3 / 76.8
     - 384.2 / 31.2 / 83.6
   * - cluster ports, worst setup at SS against the budget (ps)
     - +64.5 (shared inputs)
     - +58.5 (link inputs)
     - +33.9 (link inputs)
     - +59.3 (shared inputs); ``perr`` +152.0
   * - static drop, cluster / top
     - 0.25% / 1.51%
     - 0.25% / 1.69%
     - 0.22% / 1.39%
     - 0.22% / 1.56%
   * - power on the workload at TT, cluster / tile (mW)
     - 8.93 / 77.87
     - 9.89 / 86.46
     - 8.95 / 78.06
     - 8.65 / 80.26
   * - synthesized cells, cluster / top
     - 12,149 / 20,547
     - 12,070 / 20,390
     - 12,057 / 20,393
     - 12,420 / 22,841
   * - mutants, all / control (each level)
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The bench's twelve runs pass at every level, with ``FIGURE cycles 2486``, 4.0 multiply-accumulates a cycle and
3.0 cycles a sample, and the gate simulations pass them on the synthesized and final netlists.

The row product's cluster is the frozen cluster with the clip flag, synthesized (12,149 cells) rather than
built from spares, in the outline of 69.552 x 90.720 um, at 54.28% of its core. The parity derivative's top
placed 42,941 cells, about 3,600 more than at its first layout of this release, which are the hold buffers of
its 30 ps margin.

Own checks
----------

Every own check passes on the four products' final layouts: scan shift through all 4 and 8 chains, the
four-state reset check (the row product reading ``CLIP``, the parity derivative ``CLIP``, ``PERR`` and
``PERR_CTRL`` too), bank latency (7 cycles for all 32 pairs), SLVT share, utilization and channels, flat timing
in both modes at SS and FF, and the spare checks. Every bad case fails as expected, the new bad case of the
four-state reset check included.

.. list-table::
   :header-rows: 1

   * - check
     - row product
     - 1.0 GHz grade
     - column derivative
     - parity derivative
   * - SLVT share of the final cells, cluster / top
     - 2.4% / 3.3%
     - 3.5% / 4.6%
     - 2.8% / 5.4%
     - 2.9% / 5.1%
   * - cluster utilization
     - 54.28%
     - 54.31%
     - 53.78%
     - 54.15%
   * - spares, share of cells, cluster / top
     - 1.71% / 1.78%
     - 1.71% / 1.75%
     - 1.83% / 1.40%
     - 1.65% / 1.62%
   * - abutment of two tiles, hop setup at SS / hold at FF (ps)
     - 276 nets, 0 violations, +386.3 / +97.6
     - 276 nets, +364.7 / +80.3
     - 242 nets (a column), +428.5 / +87.8
     - 276 nets, +376.0 / +80.3; the row product's tile west of it +329.8 / +73.8, east of it +420.6 / +101.7

The hand-off sets of the four products were built in the same clone (``runs/handoff-5.rst``).

CI
--

A rehearsal of ``.ci/run`` in a fresh clone of 35d8ba9 (after this run's record was committed), with an empty
environment and ``HOME``, passed 39 steps and failed none in 571 s. The ECO steps are gone from CI with the
ECO stage, and the row product's sources are made first.

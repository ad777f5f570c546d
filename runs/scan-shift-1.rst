scan-shift-1
============

First shift simulation of the stitched chains of both levels, with ``make check-scan-shift-<level>`` at commit
893eef8. The simulator runs the netlist from the kit's functional cell models (RVT models copied under the LVT
and SLVT names), X at the start, ``scan_en`` = 1 and both clocks at 10 ns in phase. Each chain gets its own
random pattern, and the bench finds the delay at which the pattern leaves ``scan_out`` of the same chain. It
must equal the number of scan flops that ``scripts/scan_chains.py`` traces on that chain, with one inversion
per flop (the kit's SDFH has only QN).

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - stages, measured as traced
     - inverting chains
     - result
   * - cluster, placed (``3_place.v``, sha256 a154c3cd933a)
     - 4
     - 899, 900, 899, 900
     - 0 and 2
     - pass, 1,004 edges, 0.5 s
   * - cluster, final (``6_final.v`` of 15:00, sha256 0502d97ce365)
     - 4
     - 899, 900, 899, 900
     - 0 and 2
     - pass
   * - top, placed, written from ``3_place.def`` (sha256 69fcb91307cc), with the placed cluster
     - 8
     - 2333, 2166, 2166, 2167, 2166, 2166, 2166, 2167
     - 0, 3 and 7
     - pass, 2,437 edges, 1.4 s

Every top chain runs through two chains of one cluster, and the register port's flops shift through their
lockup latches with ``reg_clk`` in phase with ``clk``.

Bad input
---------

``make check-scan-shift-bad`` crosses chains 1 and 2 of the placed cluster at their tenth flop and ties the
enable of the twentieth flop of chain 3 low (``tests/cases/scan_shift_bad/break_chains.py``). The check fails
with chains 1, 2 and 3 reported and chain 0 passing, as ``expected.txt`` lists. The enable fault leaves the
trace unchanged, so only the simulation finds it.

Not run
-------

``make check-scan-shift-jinghu_dsp`` fails as it stands, because the top's last placement wrote no
``build/jinghu_dsp/layout/3_place.v``. The top figures above come from a netlist that we wrote from the placed
DEF in ``build/checks`` and passed in ``SCAN_NETLISTS_jinghu_dsp``. The routed top does not exist yet.

bank-latency-1
==============

First measurement of the shared-bank and link latencies, with ``make check-bank-latency`` at commit 661edf7,
which holds the shared-memory RTL of commit 713916d. The top's file list was the working tree's
``designs/jinghu_dsp.json``, which names the new shared-memory files and was not committed yet. ``scripts/bank_latency_case.py`` writes
a program in which cluster *c* reads words 2\ *c* to 2\ *c* + 7 in eight consecutive slots, so that the four
reads of a slot fall on four banks and nothing stalls, and ALU0 passes each returned word onto the link. The
bench loads it over the register port and probes the clusters from inside.

A read is counted from edge 0, the edge before the request port register takes it, to the edge at which
``shm_q`` takes a new word, and that word must be the addressed one. A link hop is counted from the edge at
which ``alu0_q`` takes a word to the edge at which the next cluster's ``link_q`` takes it.

Results
-------

.. list-table:: Bank latency (cycles)
   :header-rows: 1

   * - cluster
     - bank 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - 1
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - 2
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - 3
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7

Every link hop (0 to 1, 1 to 2, 2 to 3, 3 to 0) took 2 cycles for each of its eight words, within the limit of
3. No cluster saw ``stall`` during the run.

Bad input
---------

``make check-bank-latency-bad`` adds one register in front of each cluster's ``shm_q`` and two in front of its
``link_q`` in a copy of the RTL (``tests/cases/bank_latency_bad/late_ports.patch``). The check fails with all
32 pairs at 8 cycles and all four hops at 4 cycles, as ``expected.txt`` lists.

Not checked
-----------

The figures are for RTL only and without contention. Latency under bank conflicts, where a stall freezes the
slot, is left to the testbench.

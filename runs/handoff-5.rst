handoff-5
=========

The hand-off sets of the four products of release 1.7, built in the clone of the release run signoff-10 from
its layouts (``make handoff`` with ``VARIANT`` empty, ``1ghz``, ``col`` and ``par``, each with
``HANDOFF_RUN_dsp_cluster=signoff-10 HANDOFF_RUN_jinghu_dsp=signoff-10``). The row product's, the grade's and the
column derivative's sets were built at commit dff9d26 and the parity derivative's at 3c7b208, which is the
commit that each manifest names; the layouts of the first three are those of 69abd3c (``runs/signoff-10.rst``).

Every set passes: the read-back of both levels' views at SS, TT and FF, the 12 SDC comparisons (both modes, three
corners, two levels) with the written and the source SDC agreeing to the ps, the flat timing logs with the
sha256 of the set's netlists and SPEF, the abutment and seam checks, and the manifests (17 files for the
cluster, 21 for the top, no stamped file differing). Every bad case fails as expected: broken views, an SDC
without clock uncertainty, a changed and a missing sha256, moved pins at the abutment (a pin moved onto the
south edge in the column), and the seam's hand-made DEFs.

.. list-table::
   :header-rows: 1

   * - product
     - tiles abutted
     - nets
     - hop setup at SS / hold at FF (ps)
   * - row product
     - two, in a row
     - 276, 0 violations
     - +386.3 / +97.6
   * - 1.0 GHz grade
     - two, in a row, at 1.000 ns
     - 276, 0 violations
     - +364.7 / +80.3
   * - column derivative
     - two, stacked north to south
     - 242, 0 violations
     - +428.5 / +87.8
   * - parity derivative
     - two derivative tiles
     - 276, 0 violations
     - +376.0 / +80.3
   * - parity derivative
     - the row product's tile west of it
     - 276, 0 violations
     - +329.8 / +73.8
   * - parity derivative
     - the row product's tile east of it
     - 276, 0 violations
     - +420.6 / +101.7

The seam of the parity derivative's tile with the row product's passes in both orders, with 171 shapes
meeting across the seam. The parity derivative's top laid out with the hold margin of 3c7b208 is the one in
its set; its first layout of this release failed the flat timing's hold at FF by 3.0 ps, and its set was not
handed off.

signoff-1
=========

Whole sign-off of both levels on the frozen RTL (commit 6699c7e) and the layouts that ``make gds`` builds
from it, cluster first, since the top's ``levels`` check reads the cluster's report. Each was run with
``--record``, which writes ``runs/signoff.csv``.

Before it, the cluster's last whole run (cluster-route-2) was FAIL on mutants (25 of 30) and on pending
rows that no longer failed, and the top's first whole runs (top-route-3, top-route-4) were FAIL, then OPEN,
on ``levels`` because that cluster report said FAIL. The bench's ``test=patterns`` run and the walk of
every register-file entry brought the mutants to 29 of 30 at both levels.

``signoff run signoff/dsp_cluster.toml --record --out build/signoff_dsp_cluster`` (7.5 minutes)::

    PASS  mutants      2 of 2 items passed, 421 s
    PASS  ir           2 of 2 items passed, 446 s
    SIGNOFF PASS dsp_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/jinghu_dsp.toml --record --out build/signoff_jinghu_dsp`` (18.7 minutes)::

    PASS  slack        42 of 42 items passed, 254 s
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS jinghu_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsp_cluster``
     - ``jinghu_dsp``
   * - setup slack, SS ``func`` (ps)
     - 68.7
     - 63.1
   * - hold slack, worst corner (ps)
     - 7.9 (FF)
     - 8.1 (FF)
   * - clock latency, mean (ps) / skew (ps) / port skew (ps)
     - 148 / 26.9 / 19.3
     - 462 / 28.1 / 8.1
   * - clock slew at registers, TT (ps)
     - 34.9
     - 38.9
   * - power (mW) / static drop
     - 8.89 / 0.23%
     - 77.8 / 1.47%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - lines / branches covered
     - 100% / 99.2%
     - 99.5% / 98.9%
   * - DRC and router violations
     - 0 / 0
     - 0 / 0
   * - die (um)
     - 72.576 x 90.720
     - 288.36 x 192.24

Not checked: the DRC deck ran on 36 of the cluster's 80 windows and on 116 of the top's 580, as the command
samples them. Paths through the SRAMs rest on their typical-only views with a 10% derate, and their power on
the specification's 3 mW and 8 mW, so those figures are estimates. The top is timed with the cluster's
Liberty view, and flat timing of both levels is the project's own check (flat-timing-1).

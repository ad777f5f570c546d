rtl-freeze
==========

The RTL is frozen at commit 6699c7e. From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

The freeze follows these runs, all on that RTL:

* the bench's twelve runs pass at both levels, with 100% of lines and 99.2% of branches covered at the
  cluster and 99.5% and 98.9% at the top, and 29 of 30 drawn mutants caught at each level (20 of 20 in
  control logic);
* the top's whole sign-off top-route-4 passes every check but ``levels``, which waits for the cluster's run;
* flat timing of both levels meets setup and hold at SS and FF in both modes (flat-timing-1).

The last RTL change before the freeze came from the top's first whole sign-off (top-route-3): the register
port synchronized status bits decoded from the sequencer's state, so they now come from one flop each; and
the mutant check could not read the IMEM staging write as an indexed part-select, so it is written as a case.

Outline
-------

The 54% partition utilization gives the cluster an outline of 72.576 x 90.720 um, and the floorplan, derived
from widths, a die of 288.36 x 192.24 um (``die_area_um2`` = 55,434.3), exactly 1.5:1 (:doc:`../doc/floorplan`).
The final cluster holds cells, taps and macros on 51.3% of its core, as the floorplan check measures it (the
die less the flow's margin). The sign-off's own figure, 60.2% in cluster-route-2, divides by the rows alone,
which stop short of the column that holds the two SRAMs, while still counting the SRAMs.

1ghz-top-route-1 and 1ghz-top-route-2
=====================================

The top of the 1.0 GHz grade, synthesized at 1000 ps against the routed grade cluster's slow view and laid out
in the 900 MHz product's outline, pins, corridor and straps, with the hand-placed trunk and H-tree
(``make GRADE=1ghz gds-jinghu_dsp``). The two runs differ only in the west column's clock tap. Flat timing is
``make GRADE=1ghz check-flat-timing FINAL_LAYOUT=backend`` on the routed top and cluster.

The latest sink of the 900 MHz tile
-----------------------------------

In signoff-4 the latest clock sink is ``u_stream_in.entry_q`` in the west column (mean 352.4 ps at SS,
derated spread 90.7 ps of 100). The column's core registers hang on the tap at the spine centre, so their
clock runs out along the trunk to the hub and back west through the builder's tree. The grade gives them a
tap of their own off the trunk where it turns east in that column (``clk_west_tap``, commit d2fe7b2), delayed
by four-drive buffers to the clusters' registers before the centre tap is (``flow/jinghu_dsp/cts.tcl``).

1ghz-top-route-1: the tap balanced to the centre tap's target
-------------------------------------------------------------

The tap's 306 sinks took ten delay buffers to reach the target that the centre tap is balanced to (371.7 ps
by the tree stage's estimate). Flat timing at SS, mean arrival of each group of sinks:

::

    group          sinks   mean    min    max   earliest early  latest late
    top, centre     4615  321.8  314.8  354.5       290.4           378.8
    u_cluster0      3598  321.8  314.5  335.0       288.5           362.8
    u_cluster3      3598  319.0  311.8  332.2       285.9           359.8
    u_stream_in      302  354.5  351.4  355.5       328.2           380.1

    insertion 380.1 ps at u_stream_in.entry_q[1][14]$_DFFE_PP_/CLK
    skew 43.7 ps
    derated skew 94.1 ps, from the earliest early to the latest late arrival

The column was still the latest sink, 33 ps after the top's other registers, where the tree's estimate had
put it 6.5 ps after them (369.4 against 362.9 ps): the estimate reads the centre tap's tree 41 ps slower than
the routed tile and the west tap's 15 ps slower. The 304 sinks of the west tap are the only ones past
327.2 ps.

1ghz-top-route-2: the tap leads by the measured difference
----------------------------------------------------------

The west tap now leads the target by that difference, 26 ps (``west_tap_lead`` in
``flow/jinghu_dsp/1ghz.tcl``, commit 4e37456), which left out one delay buffer. The top's own mean,
which counts the column, then fell just under its bound, and the centre tap took one more buffer than in the
first run. Flat timing:

::

    SS func  setup worst slack 35.5 ps   hold worst slack 30.7 ps
    FF func  setup worst slack 261.7 ps  hold worst slack 5.8 ps
    insertion 373.2 ps at u_shm.u_bank_stage.deferral_data[98]$_DFF_P_/CLK
    earliest mean arrival 311.0 ps at u_cluster3/u_mul.partial_q[8]$_DFF_P_/CLK
    latest mean arrival 346.9 ps at u_shm.u_bank_stage.deferral_data[98]$_DFF_P_/CLK
    skew 35.9 ps
    derated skew 88.1 ps, from the earliest early to the latest late arrival

The west column is no longer the latest sink; the derated spread is 88.1 ps (94.1 in the first run, 90.7 at
900 MHz), which leaves 11.9 ps of headroom under 100 ps. No deliberate skew is used. The worst flat hold at FF
is ``s_in_data[30]`` into ``u_stream_in.data_q[30]``, +5.8 ps; the worst flat setup is inside the cluster
(+35.5 ps, as in :doc:`1ghz-cluster-route-1`).

The flow's own figures of the routed top: setup +58.5 ps at SS (first run +87.1 ps, before the extra centre
buffer), hold +52.3 ps at SS and +15.3 ps at FF, no overflow at global route, 0 routing violations. The top's
final layout is 3.3% SLVT (900 MHz: 4.2%).

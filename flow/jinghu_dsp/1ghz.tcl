# CLOCK
# The latest clock sinks of the 900 MHz tile are the sample input's registers in the west column
# (u_stream_in.entry_q, signoff-4), which wait for the hub at the spine centre and then for the builder's
# way back west. The grade hangs the column's core registers on a tap of their own off the trunk, where it
# turns east in that column, delayed to the clusters' registers (flow/jinghu_dsp/cts.tcl).
set west_tap_x_max $west_column
# Balanced to the same target as the centre tap, the column's registers came out 33 ps after the top's other
# registers in flat timing of the routed tile (1ghz-top-route-1), where the tree's estimate had put them 6.5 ps
# after: the estimate reads the centre tap's tree 41 ps slower than routed and the west tap's 15 ps slower.
# The west tap leads the target by that difference, 26 ps.
set west_tap_lead 26

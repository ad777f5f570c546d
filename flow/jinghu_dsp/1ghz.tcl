# CLOCK
# The latest clock sinks of the 900 MHz tile are the sample input's registers in the west column
# (u_stream_in.entry_q, signoff-4), which wait for the hub at the spine centre and then for the builder's
# way back west. The grade hangs the column's core registers on a tap of their own off the trunk, where it
# turns east in that column, delayed to the clusters' registers (flow/jinghu_dsp/cts.tcl).
set west_tap_x_max $west_column

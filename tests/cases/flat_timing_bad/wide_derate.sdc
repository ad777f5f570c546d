# The clock network's cells and wires vary by 30% either way, which spreads the early and late arrivals far
# apart while their midpoints stay where they were.
set_timing_derate -early 0.70 -clock -cell_delay
set_timing_derate -late 1.30 -clock -cell_delay
set_timing_derate -early 0.70 -clock -net_delay
set_timing_derate -late 1.30 -clock -net_delay

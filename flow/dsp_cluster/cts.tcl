# TREE
# Sixteen- and twelve-drive SLVT buffers in large leaf clusters keep the tree to four levels from the
# east-edge pin, gate included. Each SRAM's clock pin sits behind its own gate, so the builder balances
# that gate's branch like any other gated branch, and the macro is clocked with the registers.
set_max_transition 60 -clock_path [all_clocks]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 64 -sink_clustering_max_diameter 60

# PARITY DERIVATIVE'S OWN PORT
# perr is the OR of the cluster's PERR sticky bits, registered in the cluster, and the top registers it again
# beside the other X, so it is a registered port on both sides of the boundary
# like every other port, and takes the same partition budget in both modes.
set parity_outputs [get_ports perr]
set_output_delay {*}$outside -max $partition_outside $parity_outputs
set_output_delay {*}$outside -min 0 $parity_outputs

# PARITY DERIVATIVE'S OWN PORT
# perr is the OR of the cluster's PERR sticky bits, registered in the cluster and registered again at the top,
# so it takes the partition budget in both modes like every other registered output.
set parity_outputs [get_ports {perr}]
set_output_delay {*}$outside -max $partition_outside $parity_outputs
set_output_delay {*}$outside -min 0 $parity_outputs

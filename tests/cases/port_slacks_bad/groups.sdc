# Interface groups for make check-port-slacks-bad, in the form of PORTS BY INTERFACE in
# constraints/dsp_cluster.func.sdc. The shared group names its port without braces, the cluster has no
# port cfg_parity, and the func mode holds scan_en at 0.
set link_inputs [get_ports {link_in[*]}]
set shared_inputs [get_ports shm_rd_valid]
set config_inputs [get_ports {cfg_req cfg_parity}]
set held_inputs [get_ports {scan_en}]

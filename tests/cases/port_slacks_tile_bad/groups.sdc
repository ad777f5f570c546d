# Interface groups of the tile for make check-port-slacks-tile-bad, in the form of the tile's own groups in
# constraints/jinghu_dsp.func.sdc. The sample output group names its port without braces, the tile has no
# port reg_parity, and the func mode holds scan_en at 0.
set sample_in_inputs [get_ports {s_in_valid s_in_data[*]}]
set sample_out_outputs [get_ports s_out_valid]
set register_inputs [get_ports {reg_req reg_parity}]
set held_inputs [get_ports {scan_en}]

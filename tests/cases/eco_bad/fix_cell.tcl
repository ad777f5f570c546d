proc fix_cell {args} {
  [[ord::get_db_block] findInst {u_reg_port.ack_q$_DFFE_PP_}] setPlacementStatus FIRM
}

# The register is set FIRM as soon as the guard takes its snapshot, before the list is applied, so that
# the guard must find it changed after the edits.
trace add variable ::before write fix_cell
source flow/eco.tcl

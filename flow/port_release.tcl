# PORT REGISTERS RELEASED
# The port registers and buffers that flow/port_registers.tcl held at their pins through global
# placement may now be resized and legalized like any other cell.
foreach name $::spf_port_cells {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
utl::report "Released [llength $::spf_port_cells] port registers and buffers."

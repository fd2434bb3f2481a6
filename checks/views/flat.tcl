# the block's own reading: its final netlist, flat, with the corner's parasitics and the hand-off
# constraints of that corner
source [file join [file dirname [info script]] ports.tcl]

foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)

read_handoff_constraints
write_port_slacks $::env(CHECK_OUT)

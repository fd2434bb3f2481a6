# the block as the chip sees it: one instance of its abstract and timing model in a top whose ports
# are wired straight to the instance's pins, under the hand-off constraints of one corner
source [file join [file dirname [info script]] ports.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHECK_LEF)
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}

# top netlist from the abstract's signal pins, buses kept whole
set design $::env(DESIGN_NAME)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(CHECK_LEF) has no macro $design"
}
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set base $name
  set index ""
  regexp {^(.+)\[(\d+)\]$} $name -> base index
  dict set directions $base [string tolower [$mterm getIoType]]
  if {$index ne ""} {
    dict lappend widths $base $index
  } else {
    dict set widths $base {}
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $widths]] {
  set indices [dict get $widths $base]
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set top_file $::env(CHECK_WORK)/top.v
set out [open $top_file w]
puts $out "module ${design}_top ([join [lsort [dict keys $widths]] {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_block (\n[join $connections ,\n]\n  );"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design ${design}_top

# the instance at the origin of a die of its own size
set width [expr {double([$master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set height [expr {double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area "0 0 $width $height" -core_area "0 0 $width $height"
place_macro -macro_name u_block -location {0 0} -exact

read_handoff_constraints
write_port_slacks $::env(CHECK_OUT)
puts "top: [llength [dict keys $widths]] ports and buses, [$master getName] [format %.2f $width] x [format %.2f $height] um"

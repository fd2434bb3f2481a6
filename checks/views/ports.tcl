# worst setup and hold slack through each data port, one line a port, sorted by name
proc write_port_slacks {file} {
  set lines {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend lines [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  set out [open $file w]
  puts $out [join [lsort -dictionary $lines] \n]
  close $out
}

# the hand-off constraints at one corner
proc read_handoff_constraints {} {
  set ::tdec_corner $::env(CHECK_CORNER)
  read_sdc $::env(CHECK_SDC)
}

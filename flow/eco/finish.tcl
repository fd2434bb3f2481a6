source [file join [file dirname [info script]] .. scenes.tcl]

load_scenes 3_route 1
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# plain fill only: the kit's decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.rpt]

# the router's own rule check, with the fill in place
drt::check_drc -output_file $report_dir/final_drc.rpt
set markers 0
set drc [open $report_dir/final_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc

# saved before extraction, which drops the router's patches
save_stage final
write_def $::env(FLOW_DIR)/final.def

# timing on extracted wires
extract_corners final

set fillers 0
set unconnected 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    incr fillers
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
}
set final_slack [slack_table]
foreach {scene mode} $scene_modes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/final_hold_$scene.rpt
}
set slews [slew_violations]

set report [open $report_dir/final.rpt w]
puts $report [format "utilization            %.2f %%" [utilization]]
puts $report "fill cells             $fillers, $unconnected supply pins without a net"
puts $report "router violations      $markers"
puts $report "antenna violations     $antenna_nets nets"
puts $report "slew violations        $slews, with the test controls switching"
puts $report ""
puts $report $final_slack
close $report
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
puts [read [open $report_dir/final.rpt]]
if {$unconnected} {
  error "eco final: $unconnected supply pins of fill cells have no net"
}

source [file join [file dirname [info script]] scenes.tcl]

load_scenes 6_global_route 1
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set first_violations [detailed_route_num_drvs]
extract_corners 7_route
set routed_slack [slack_table]
puts $routed_slack

# Extracted wires read hold, and a few slews, a little worse than the global routes did. Both are
# repaired again, and the nets of every cell that the repair adds or moves are routed anew.
set first_slews [slew_violations]
set repair_buffers 0
if {[worst_slack -min] < $::env(ROUTED_HOLD_SLACK_MARGIN) || $first_slews} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  repair_design_all_nets
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN)
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    if {![dict exists $before $name]} {
      incr repair_buffers
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
set violations [detailed_route_num_drvs]
check_placement
set antenna_nets [check_antennas -report_file $report_dir/7_route_antennas.rpt]

# saved before extraction, which drops the router's patches
save_stage 7_route
extract_corners 7_route

set repaired_slack [slack_table]
foreach {scene mode} $scene_modes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/7_route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/7_route_hold_$scene.rpt
}
set last_slews [slew_violations]

set report [open $report_dir/7_route.rpt w]
puts $report [format "utilization            %.2f %%" [utilization]]
puts $report "router violations      $violations (first route $first_violations)"
puts $report "antenna violations     $antenna_nets nets"
puts $report "slew violations        $first_slews on the first extraction, $last_slews at the end"
puts $report "repair buffers         $repair_buffers added on extracted wires"
puts $report ""
puts $report "first route"
puts $report $routed_slack
puts $report ""
puts $report "after repair"
puts $report $repaired_slack
close $report
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_route_limits.rpt
puts [read [open $report_dir/7_route.rpt]]

source [file join [file dirname [info script]] scenes.tcl]

load_scenes 5_cts 1
set block [ord::get_db_block]

foreach {layer adjustment} $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $report_dir/6_global_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/6_global_route_congestion.rpt
estimate_parasitics -global_routing
set routed_slack [slack_table]
puts $routed_slack

# repair on global routes, rerouting what the repair changes
global_route -start_incremental
repair_design_all_nets
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# antenna diodes while the routes are still global
repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
check_placement
set antenna_nets [check_antennas -report_file $report_dir/6_global_route_antennas.rpt]
estimate_parasitics -global_routing

# reports
# the congestion report is written only where the routes overflow
set congested 0
if {[file exists $report_dir/6_global_route_congestion.rpt]} {
  set congestion [open $report_dir/6_global_route_congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $congestion
}
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE_CELL)} {
    incr diodes
  }
}
set report [open $report_dir/6_global_route.rpt w]
puts $report [format "utilization            %.2f %%" [utilization]]
puts $report "overflow               $congested congested gcell edges in the congestion report"
puts $report "antenna diodes         $diodes"
puts $report "antenna violations     $antenna_nets nets"
puts $report ""
puts $report "global routes before repair"
puts $report $routed_slack
puts $report ""
puts $report "global routes after repair"
puts $report [slack_table]
close $report
foreach {scene mode} $scene_modes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/6_global_route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/6_global_route_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_global_route_limits.rpt
puts [read [open $report_dir/6_global_route.rpt]]

# detailed routing starts only from global routes without overflow and with timing nearly met
if {$congested} {
  error "global route: $congested gcell edges overflow, see $report_dir/6_global_route_congestion.rpt"
}
foreach side {max min} {
  if {[worst_slack -$side] < $::env(DETAILED_ROUTE_MIN_SLACK)} {
    error [format "global route: worst %s slack %.3f ns is below %s ns" [expr {$side eq "max" ? "setup" : "hold"}] \
      [worst_slack -$side] $::env(DETAILED_ROUTE_MIN_SLACK)]
  }
}

save_stage 6_global_route

source [file join [file dirname [info script]] .. scenes.tcl]

set route $::env(ECO_ROUTE)
if {$route eq "plain"} {
  load_scenes 2_repair 1
} elseif {$route eq "held"} {
  load_scenes 3_route_held 1
} else {
  error "eco route: ECO_ROUTE is $route, not plain or held"
}
source $::env(ECO_ROUTE_SETTINGS)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# changed nets
set changed {}
set names [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name in the database"
  }
  lappend changed $net
}
close $names
if {![llength $changed]} {
  error "eco route: $::env(ECO_CHANGED_NETS) lists no nets"
}

proc milliseconds_since {start} {
  expr {[clock milliseconds] - $start}
}

if {$route eq "plain"} {
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr fillers
    }
  }
  if {$fillers} {
    remove_fillers
  }

  # the patched design before routing, which the held route starts from
  write_def $::env(FLOW_DIR)/3_route_patched.def

  # wires of the changed nets removed and routed again, from the global routes on
  set start [clock milliseconds]
  global_route -start_incremental
  set destroyed 0
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  set global_ms [milliseconds_since $start]
  set start [clock milliseconds]
  detailed_route -output_drc $report_dir/3_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set detailed_ms [milliseconds_since $start]
  set route_line [format "plain incremental, %.1f s global and %.1f s detailed" \
    [expr {$global_ms / 1000.0}] [expr {$detailed_ms / 1000.0}]]
  set route_line "$route_line\nchanged nets           [llength $changed] listed, $destroyed had wires\nfill cells removed     $fillers"
} else {
  set held [open $report_dir/3_route_held.rpt]
  set route_line "held, as in 3_route_held.rpt:\n[regsub -all -line {^} [string trim [read $held]] {  }]"
  close $held
}

# Long rerouted nets can break the antenna rules. Diodes are placed with every other cell locked,
# and the nets are routed again.
set antenna_nets [check_antennas -report_file $report_dir/3_route_antennas.rpt]
set rounds 0
while {$antenna_nets && $rounds < 3} {
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  global_connect
  detailed_route -output_drc $report_dir/3_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/3_route_antennas.rpt]
  incr rounds
}

# the router's own rule check, and opens by metal
drt::check_drc -output_file $report_dir/3_route_drc_check.rpt
set markers 0
set drc [open $report_dir/3_route_drc_check.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
set opens [wiring_faults]
check_placement

# saved before extraction, which drops the router's patches
save_stage 3_route
write_def $::env(FLOW_DIR)/3_route.def
extract_corners 3_route

# slack against release 1.1, whose final report holds the same table
set base [open $::env(ECO_BASE_REPORT)]
set base_slack {}
foreach line [split [read $base] \n] {
  if {[regexp {^(scene|func_|shift_)} $line]} {
    lappend base_slack $line
  }
}
close $base
if {[llength $base_slack] != [llength $scene_modes] / 2 + 1} {
  error "eco route: no slack table in $::env(ECO_BASE_REPORT)"
}
set missed {}
foreach {scene mode} $scene_modes {
  foreach side {max min} check {setup hold} {
    if {[worst_slack -$side -scene $scene] < 0} {
      lappend missed "$scene $check"
    }
  }
}
foreach {scene mode} $scene_modes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/3_route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/3_route_hold_$scene.rpt
}
set slews [slew_violations]

set report [open $report_dir/3_route.rpt w]
puts $report "route                  $route_line"
puts $report "antenna repair rounds  $rounds"
puts $report "antenna violations     $antenna_nets nets"
puts $report "router violations      $markers"
puts $report "wiring faults          $opens"
puts $report "slew violations        $slews, with the test controls switching"
puts $report "slack                  [expr {[llength $missed] ? "negative in [join $missed {, }]" : "met"}]"
puts $report ""
puts $report "release 1.1"
puts $report [join $base_slack \n]
puts $report ""
puts $report "after the route"
puts $report [slack_table]
close $report
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_route_limits.rpt
puts [read [open $report_dir/3_route.rpt]]

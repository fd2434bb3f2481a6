source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
set block [ord::get_db_block]

# utilization at the start of placement
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - [macro_area]}]
set start_utilization [expr {100.0 * [cell_area] / $free_area}]
puts [format "utilization at the start of placement: %.2f %%" $start_utilization]

# global placement with timing
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY)

# copies of flops over the fanout cap, by location
source [file join [file dirname [info script]] register_clone.tcl]

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# buffer trees, detailed placement and setup repair
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set report [open $report_dir/4_place.rpt w]
puts $report [format "utilization at start   %.2f %% (target %s %%)" $start_utilization $::env(CORE_UTILIZATION)]
puts $report [format "utilization now        %.2f %%" [expr {100.0 * [cell_area] / $free_area}]]
puts $report [format "setup WNS              %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup TNS              %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold WNS               %.3f ns (ideal clocks)" [sta::worst_slack -min]]
puts $report [format "hold TNS               %.3f ns (ideal clocks)" [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_limits.rpt

# density of every floorplan region against its budget, and the units that fill it
set report [open $report_dir/4_place_regions.rpt w]
puts $report [format "%-14s %10s %10s %8s %8s  %s" region rows_um2 cells_um2 density budget "largest units"]
dict for {name box} [floorplan_regions] {
  lassign $box lx ly ux uy
  set area 0.0
  set by_unit [dict create]
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} continue
    lassign [center_of $inst] x y
    if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} continue
    set cell [area_of [$inst getMaster]]
    set area [expr {$area + $cell}]
    dict incr by_unit [unit_of [$inst getName]] [expr {round($cell)}]
  }
  set rows [row_area_in $box]
  set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_unit] 0 5]
  puts $report [format "%-14s %10.0f %10.0f %7.1f%% %7s%%  %s" $name $rows $area \
    [expr {$rows > 0 ? 100.0 * $area / $rows : 0.0}] $::env(REGION_DENSITY_BUDGET) $largest]
}
close $report

puts [read [open $report_dir/4_place.rpt]]
puts [read [open $report_dir/4_place_regions.rpt]]

save_stage 4_place
write_def $::env(FLOW_DIR)/4_place.def

# trial global route for congestion, after the database is saved so that it keeps no routes
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $report_dir/4_place_congestion.rpt

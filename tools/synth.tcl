# run as: gatesyn tools/synth.tcl, with the settings of flow/config.mk in the environment
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, SRAMs last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)

# registers pair by name with the RTL, and replicated fanout registers stay
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay groups of cells, so that flat names carry the unit and the report counts by unit
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# instantiated clock gates stay, also where their enable is constant
set gates [get_cells -hierarchical * -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$::env(DESIGN_NAME).v

# cells, flops and area by unit, a unit being the path up to the first instance named u_*
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  set path {}
  foreach part [split $name ./] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [join $path .]
      break
    }
  }
  set area [get_property $cell area]
  set flop [dict exists $registers $name]
  set macro [get_property $cell is_macro]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0 0 0.0}
  }
  lassign [dict get $units $unit] cells flops cell_area macros macro_area
  if {$macro} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    incr flops $flop
    set cell_area [expr {$cell_area + $area}]
  }
  dict set units $unit [list $cells $flops $cell_area $macros $macro_area]
}
set report [open $out/units.txt w]
puts $report [format "%-32s %8s %8s %12s %7s %12s" unit cells flops cell_um2 macros macro_um2]
set total {0 0 0.0 0 0.0}
foreach unit [lsort -dictionary [dict keys $units]] {
  set figures [dict get $units $unit]
  puts $report [format "%-32s %8d %8d %12.0f %7d %12.0f" $unit {*}$figures]
  set total [lmap sum $total value $figures { expr {$sum + $value} }]
}
puts $report [format "%-32s %8d %8d %12.0f %7d %12.0f" total {*}$total]
close $report

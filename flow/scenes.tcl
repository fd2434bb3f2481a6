# timing scenes for the stages from the clock tree on: both modes at the slow and the fast corner
source [file join [file dirname [info script]] common.tcl]

set scene_modes {func_slow func func_fast func shift_slow shift shift_fast shift}

# Scenes are defined before the constraints are read, so that a constraint file that measures the
# tree (port delays against the mean clock arrival) finds every scene of its mode.
proc load_scenes {name tree_built} {
  read_views
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FLOW_DIR)/$name.odb

  set_mode func
  set_mode shift
  foreach {scene mode} $::scene_modes {
    set corner [lindex [split $scene _] 1]
    define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_mode_constraints $tree_built

  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {$::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
  }
}

# After the tree is built the constraints are read again, so that port delays count from the mean
# arrival of the tree and the clocks are propagated.
proc read_mode_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {$tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

# Extraction of the routed wires, timed at the sign-off corners. The estimates' layer values
# (set_layer_rc) are held in the database's technology, and would replace the kit's wire and via
# resistances in the extraction, so these are taken back from the technology LEF first. Each
# scene then reads the one extraction with its capacitance scaled to max RC at the slow corner
# and to min RC at the fast corner, resistance unchanged.
proc extract_corners {name} {
  set_kit_resistance
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(FLOW_DIR)/$name.spef
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner {slow fast} {
    set scaled $::env(FLOW_DIR)/${name}_$corner.spef
    scale_capacitance $::env(FLOW_DIR)/$name.spef $scaled $::env(EXTRACTION_CAP_SCALE_[string toupper $corner])
    foreach {scene mode} $::scene_modes {
      if {[string match *_$corner $scene]} {
        read_spef -corner $scene $scaled
      }
    }
  }
}

proc set_kit_resistance {} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set found 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr found
    }
  }
  close $lef
  if {!$found} {
    error "no layer resistance in $::env(TECH_LEF)"
  }
}

proc scale_capacitance {spef scaled factor} {
  set in [open $spef]
  set out [open $scaled w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit scale]} {
      puts $out "*C_UNIT [expr {$unit * $factor}] $scale"
      break
    }
    puts $out $line
  }
  if {[eof $in]} {
    error "$spef has no C_UNIT line"
  }
  fcopy $in $out
  close $in
  close $out
}

# Repair of slew, load and fanout once the tree is built. The case analysis of the test controls
# is lifted meanwhile, because a net held constant has no slew to repair, although each control
# switches in test.
proc repair_design_all_nets {} {
  lift_case_analysis
  repair_design -slew_margin $::env(SLEW_MARGIN) {*}$::env(REPAIR_DESIGN_ARGS)
  read_mode_constraints 1
}

# pins over their slew limit in any scene, test controls switching
proc slew_violations {} {
  lift_case_analysis
  with_output_to_variable text { report_check_types -max_slew -violators }
  read_mode_constraints 1
  regexp -all {VIOLATED} $text
}

proc lift_case_analysis {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::env(CASE_ANALYSIS_PORTS)]
  }
  set_mode func
}

# worst slack and total negative slack of every scene
proc slack_table {} {
  set lines [list [format "%-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
  foreach {scene mode} $::scene_modes {
    lappend lines [format "%-12s %10.3f %12.3f %10.3f %12.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  join $lines \n
}

# rising clock arrival at a pin in one scene, halfway between its early and late arrival, or
# nothing where the pin sees only the falling edge (behind an inverter of the tree)
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
  if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  expr {100.0 * [cell_area] / ([um [$core dx]] * [um [$core dy]] - [macro_area])}
}

source [file join [file dirname [info script]] .. scenes.tcl]
source [file join [file dirname [info script]] tables.tcl]

load_scenes 1_insert 1
set block [ord::get_db_block]

# Wires are estimated from the placement, and every net that the edit left as it was takes the
# extraction of release 1.1 instead, so that existing paths keep their signed-off delays.
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach {scene mode} $::scene_modes {
    read_spef -corner $scene $::env(ECO_SPEF_[string toupper [lindex [split $scene _] 1]])
  }
}

# cells of the edit; every other cell and every net that such a cell does not drive is held
set new_cells [dict create]
set cells_report [open $report_dir/1_insert_cells.rpt]
foreach line [split [read $cells_report] \n] {
  lassign [split $line \t] kind name master
  if {$kind eq "added"} {
    dict set new_cells $name $master
  }
}
close $cells_report

proc driven_by_new {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::new_cells [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set before [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name]} continue
  dict set before $name [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set held_nets {}
set new_nets {}
set existing_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[driven_by_new $net]} {
    lappend new_nets [$net getName]
    continue
  }
  dict set existing_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco repair: [dict size $new_cells] cells and [llength $new_nets] nets of the edit, [llength $held_cells] cells and [llength $held_nets] nets held"

# worst transition, load and fanout on the nets of the edit, with the test controls switching
proc limit_table {nets} {
  lift_case_analysis
  set worst [dict create slew {} capacitance {} fanout {}]
  set failing [dict create slew 0 capacitance 0 fanout 0]
  foreach name $nets {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -net $name -digits 3 }
    set kind ""
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
        set kind $found
      } elseif {$kind ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit value slack verdict]} {
        set current [dict get $worst $kind]
        if {![llength $current] || $slack < [lindex $current 3]} {
          dict set worst $kind [list $pin $limit $value $slack]
        }
        if {$verdict eq "VIOLATED"} {
          dict incr failing $kind
        }
        set kind ""
      }
    }
  }
  read_mode_constraints 1
  set lines {}
  foreach kind {slew capacitance fanout} {
    lassign [dict get $worst $kind] pin limit value slack
    lappend lines [format "%-12s worst %-8s of limit %-8s at %s, %d nets over" $kind $value $limit $pin [dict get $failing $kind]]
  }
  join $lines \n
}

# worst setup and hold slack of the paths through the outputs of the edit's cells
proc path_slack {cells} {
  set setup 1e9
  set hold 1e9
  foreach name [dict keys $cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[get_full_name [get_cells $name]]/[[$iterm getMTerm] getName]"]
      foreach {kind property} {setup slack_max hold slack_min} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
          set $kind [expr {min([set $kind], $value)}]
        }
      }
    }
  }
  format "setup %.3f ns, hold %.3f ns" $setup $hold
}

# existing nets that the edit gave other pins, held but reported
set touched_nets {}
set touched [open $::env(FLOW_DIR)/1_insert_nets.txt]
foreach name [split [read $touched] \n] {
  if {$name ne "" && [$block findNet $name] ne "NULL" && ![driven_by_new [$block findNet $name]]} {
    lappend touched_nets $name
  }
}
close $touched

eco_parasitics
set limits_before [limit_table $new_nets]
set paths_before [path_slack $new_cells]
set slack_before [slack_table]
puts "before repair\n$limits_before\npaths through the edit: $paths_before\n$slack_before"

# repair of the nets of the edit, in both modes at both corners
repair_design_all_nets
eco_parasitics
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement

# the held part must be as it was
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location status master
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
      lappend moved $name
    }
  }
}
set missing [lmap name [dict keys $before] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
set rewired {}
dict for {name pins} $existing_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]] ne $pins} {
    lappend rewired $name
  }
}

# cells that the repair added, resized or took out
set added [dict create]
set resized {}
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} continue
  if {![dict exists $new_cells $name]} {
    dict set added $name $master
  } elseif {[dict get $new_cells $name] ne $master} {
    lappend resized "$name [dict get $new_cells $name] $master"
  }
}
dict for {name master} $new_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name $master"
  }
}
set all_new [dict merge $new_cells $added]
foreach entry $removed {
  dict unset all_new [lindex $entry 0]
}
set new_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [driven_by_new $net]} {
    lappend new_nets [$net getName]
  }
}
set ::new_cells $all_new

eco_parasitics
set limits_after [limit_table $new_nets]
set limits_touched [limit_table $touched_nets]
set paths_after [path_slack $all_new]
set slack_after [slack_table]

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# reports
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_sinks {net skip} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $skip && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set masters [dict create]
dict for {name master} $added {
  dict incr masters $master
}
set report [open $report_dir/2_repair.rpt w]
puts $report [format "%-34s %d (%s)" "cells added by the repair" [dict size $added] \
  [join [lmap {master count} $masters {list $count $master}] ", "]]
puts $report [format "%-34s %d" "cells of the edit resized" [llength $resized]]
puts $report [format "%-34s %d" "cells of the edit taken out" [llength $removed]]
puts $report [format "%-34s %d" "existing cells moved or resized" [llength $moved]]
puts $report [format "%-34s %d" "existing cells taken out" [llength $missing]]
puts $report [format "%-34s %d" "existing nets with other pins" [llength $rewired]]
puts $report ""
puts $report "nets of the edit before repair"
puts $report $limits_before
puts $report "paths through the edit: $paths_before"
puts $report ""
puts $report "nets of the edit after repair"
puts $report $limits_after
puts $report "paths through the edit: $paths_after"
puts $report ""
puts $report "existing nets with other pins ([llength $touched_nets]), held"
puts $report $limits_touched
puts $report ""
puts $report "before repair"
puts $report $slack_before
puts $report ""
puts $report "after repair"
puts $report $slack_after
puts $report ""
puts $report [format "%-50s %-6s %9s %9s %9s" "clock of the new flops" corner "flop_ns" "leaf_min" "leaf_max"]
foreach name [lsort [dict keys $all_new]] {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} continue
  set clock [$inst findITerm CLK]
  set siblings [clock_sinks [$clock getNet] $clock]
  if {![llength $siblings]} {
    # a flop alone on a copy of a leaf buffer is compared with the sinks of the other leaves of its parent
    set copy [[driver_of [$clock getNet]] getInst]
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        set leaf [$load getInst]
        if {![$load isInputSignal] || $leaf eq $copy} continue
        foreach output [$leaf getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend siblings {*}[clock_sinks [$output getNet] NULL]
          }
        }
      }
    }
  }
  foreach scene {func_slow func_fast} {
    set own [clock_arrival "$name/CLK" $scene]
    set times [lmap pin $siblings { clock_arrival $pin $scene }]
    set times [lmap time $times { expr {$time eq "" ? [continue] : $time} }]
    if {![llength $times]} {
      set times [list $own]
    }
    puts $report [format "%-50s %-6s %9.3f %9.3f %9.3f" $name [lindex [split $scene _] 1] $own \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
puts $report ""
foreach entry $resized {
  puts $report "resized  $entry"
}
foreach entry $removed {
  puts $report "removed  $entry"
}
close $report
puts [read [open $report_dir/2_repair.rpt]]

# every cell added or removed against the release database, for the frozen exceptions
set report [open $report_dir/2_repair_cells.rpt w]
set release [dict create]
set in [open $::env(ECO_BASE_DIR)/cells.tsv]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name master
  dict set release $name $master
}
close $in
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [dict exists $release [$inst getName]]} continue
  puts $report "added\t[$inst getName]\t[$master getName]"
}
dict for {name master} $release {
  if {[$block findInst $name] eq "NULL"} {
    puts $report "removed\t$name\t$master"
  }
}
close $report

lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/2_repair_limits.rpt
read_mode_constraints 1
foreach {scene mode} $scene_modes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/2_repair_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/2_repair_hold_$scene.rpt
}

if {[llength $moved] || [llength $missing] || [llength $rewired]} {
  error "eco repair: the held part changed: [llength $moved] cells moved or resized, [llength $missing] taken out, [llength $rewired] nets rewired"
}
set changed [write_changed_nets $::env(ECO_BASE_DIR) $::env(FLOW_DIR)/2_repair_nets.txt]
puts "eco repair: $changed nets with other pins than in release 1.1"
save_stage 2_repair
write_tables $::env(ECO_STAGE_TABLES)

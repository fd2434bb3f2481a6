source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] tables.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_views
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Fill comes out now and goes back in after routing, as in the release flow. The placement of every
# other cell is kept to be compared after legalization.
remove_fillers
lassign [scan_report $report_dir/1_insert_scan_release.rpt] - release_pairs
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# the edit list of cones.py
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco insert: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco insert: no instance $name"
  }
  return $inst
}

set added {}
set targets [dict create]
set left_nets {}
set removals {}
set connections 0
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "eco insert: net [lindex $fields 1] exists already"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    clock {
      [find_net [lindex $fields 1]] setSigType CLOCK
    }
    cell {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco insert: cannot add $name of $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend added $name
      dict set targets $name [list $x $y]
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco insert: $name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend left_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
      incr connections
    }
    port {
      lassign $fields - name net_name
      set bterm [$block findBTerm $name]
      lappend left_nets [[$bterm getNet] getName]
      $bterm disconnect
      $bterm connect [find_net $net_name]
      incr connections
    }
    remove {
      lappend removals [lindex $fields 1]
    }
    default {
      error "eco insert: unknown edit $line"
    }
  }
}
close $edits
puts "eco insert: [llength $added] cells added, $connections pins connected"

# registers that the patch removes, once their chain has left them
set removed {}
foreach name $removals {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend left_nets [[$iterm getNet] getName]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# Gates left without loads go, and so do the gates before them in turn. Flops, clock gates and
# SRAMs stay, and an antenna diode goes with its net.
proc is_diode {iterm} {
  expr {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE_CELL)}
}

set work [lsort -unique $left_nets]
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![is_diode $iterm]} {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getName] eq $::env(CLOCK_GATE_CELL)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend removed [list [[$iterm getInst] getName] $::env(ANTENNA_DIODE_CELL)]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}
global_connect

# every net with a load must keep a driver
set undriven {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set driven 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      incr loads
    }
  }
  if {$loads && !$driven} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven]} {
  error "eco insert: [llength $undriven] nets lost their driver, first [lindex $undriven 0]"
}

# legalization of the new cells with every other cell locked
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] location status master
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    lappend moved $name
  }
}
set displacements {}
foreach name $added {
  lassign [center_of [$block findInst $name]] x y
  lassign [dict get $targets $name] target_x target_y
  lappend displacements [expr {abs($x - $target_x) + abs($y - $target_y)}]
}
set largest [expr {[llength $displacements] ? [tcl::mathfunc::max {*}$displacements] : 0.0}]
set average [expr {[llength $displacements] ? [tcl::mathop::+ {*}$displacements] / [llength $displacements] : 0.0}]

# scan chains as the release reports them, and their rules
lassign [scan_report $report_dir/1_insert_scan.rpt] scan pairs
puts [read [open $report_dir/1_insert_scan.rpt]]
if {$pairs != $release_pairs} {
  puts "eco insert: $pairs synchronizer stage pairs kept together, $release_pairs in the release"
  set scan 0
}

# cells added and removed, for the frozen exceptions and the record
set report [open $report_dir/1_insert_cells.rpt w]
foreach name [lsort $added] {
  puts $report "added\t$name\t[[[$block findInst $name] getMaster] getName]"
}
foreach entry [lsort -index 0 $removed] {
  puts $report "removed\t[join $entry \t]"
}
close $report

set changed [write_changed_nets $::env(ECO_BASE_DIR) $::env(FLOW_DIR)/1_insert_nets.txt]
set kinds [dict create]
foreach name $added {
  dict incr kinds [expr {[[[$block findInst $name] getMaster] isSequential] ? "flops" : "gates"}]
}
set report [open $report_dir/1_insert.rpt w]
puts $report [format "%-34s %d (%s)" "cells added" [llength $added] [join [lmap {k v} $kinds {list $v $k}] ", "]]
puts $report [format "%-34s %d" "cells removed" [llength $removed]]
puts $report [format "%-34s %d" "existing cells moved or resized" [llength $moved]]
puts $report [format "%-34s %.1f um largest, %.1f um mean" "new cells from their targets" $largest $average]
puts $report [format "%-34s %d" "nets with other pins" $changed]
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - [macro_area]}]
puts $report [format "%-34s %.2f %%" "utilization" [expr {100.0 * [cell_area] / $free_area}]]
close $report
puts [read [open $report_dir/1_insert.rpt]]
if {[llength $moved]} {
  error "eco insert: [llength $moved] existing cells moved, first [lindex $moved 0]"
}
if {!$scan} {
  error "eco insert: the scan chains break a rule (reports/1_insert_scan.rpt)"
}

save_stage 1_insert
write_tables $::env(ECO_STAGE_TABLES)

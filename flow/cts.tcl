source [file join [file dirname [info script]] scenes.tcl]

load_scenes 4_place 0
set block [ord::get_db_block]

# A buffer on every port, and repair of the nets behind the test controls. Their case analysis is
# lifted meanwhile, because a net held constant has no slew to repair and buffer_ports skips it.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $::env(CASE_ANALYSIS_PORTS)]
}
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement

# buffers and inverters that a net drives, through buffers and inverters
proc repeaters_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} continue
    lappend found [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[repeaters_behind [$output getNet]]
      }
    }
  }
  return $found
}

# Once the case analysis is back, later repairs take these trees for constant nets and would size
# their cells down, so they are kept as they are now.
set test_trees {}
foreach port $::env(CASE_ANALYSIS_PORTS) {
  lappend test_trees {*}[repeaters_behind [[$block findBTerm $port] getNet]]
}
set_dont_touch [get_cells $test_trees]
puts "clock tree: [llength $test_trees] buffers and inverters behind $::env(CASE_ANALYSIS_PORTS) kept"
read_mode_constraints 0

set clock_net [[$block findBTerm $::env(SRAM_CLOCK_PORT)] getNet]

# SRAM clock pins leave the clock before the tree. The tree builder would balance them with the
# registers, and they must see the clock ahead of the registers that capture their outputs.
set sram_clock_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
puts "clock tree: [dict size $sram_clock_pins] SRAMs taken off $::env(SRAM_CLOCK_PORT) until the tree is built"

# tree
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $report_dir/5_cts_tree.rpt
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# drivers of the clock path of a pin, nearest first, through buffers and clock gates
proc clock_ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend found $inst
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {GATE SCE}} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return $found
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The early branch of each SRAM: a buffer driven by a driver of the tree that feeds most of its
# capture registers, placed beside that driver or beside the SRAM and sized so that the SRAM clock
# pins see the clock SRAM_CLOCK_ADVANCE ahead of the mean arrival at those registers. Drivers shared
# with the capture registers keep launch and capture clocks on one path as far down as possible,
# which keeps the pessimism of on-chip variation small. The SRAM's clock-to-output time grows with
# the slew at its clock pins, so only sharp branches are taken where any is found.
set buffer_masters [lmap name $::env(SRAM_CLOCK_BUFFERS) { [ord::get_db] findMaster $name }]
foreach mterm [[lindex $buffer_masters 0] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set buffer_pin([$mterm getIoType]) [$mterm getName]
  }
}

# connect an SRAM branch in one of its three forms, with the caller's buffers and nets
proc hang_branch {kind tap_inst tap_net master} {
  upvar buffer buffer feed feed input input feed_input feed_input feed_net feed_net pin_xy pin_xy
  foreach iterm [list $input $feed_input] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set tap_xy [center_of $tap_inst]
  if {$kind eq "chain"} {
    $feed_input connect $tap_net
    $input connect $feed_net
  } else {
    $input connect $tap_net
  }
  set xy [expr {$kind eq "tap" ? $tap_xy : $pin_xy}]
  $buffer setLocation [dbu [lindex $xy 0]] [dbu [lindex $xy 1]]
  $buffer setPlacementStatus PLACED
  $feed setLocation [dbu [lindex $tap_xy 0]] [dbu [lindex $tap_xy 1]]
  $feed setPlacementStatus PLACED
  $buffer swapMaster $master
}

set sram_rows {}
set sram_cells {}
set sram_nets {}
dict for {name pins} $sram_clock_pins {
  set inst [$block findInst $name]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set captures {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [$block findITerm "[get_full_name $cell]/CLK"]
    if {$clock_pin ne "NULL" && [lsearch -exact $captures $clock_pin] < 0} {
      lappend captures $clock_pin
    }
  }
  if {![llength $captures]} {
    error "clock tree: $name has no capture registers"
  }
  set capture_mean [mean [lmap capture $captures { clock_arrival "[[$capture getInst] getName]/CLK" func_slow }]]
  set target [expr {$capture_mean - $::env(SRAM_CLOCK_ADVANCE)}]

  # drivers that feed at least half of the capture registers, early enough and with room for one more load
  set feeds [dict create]
  foreach capture $captures {
    foreach ancestor [clock_ancestors $capture] {
      dict incr feeds $ancestor
    }
  }
  set taps {}
  dict for {tap count} $feeds {
    if {2 * $count < [llength $captures]} continue
    set tap_net [[$block findITerm [output_pin $tap]] getNet]
    if {[llength [$tap_net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
    set tap_arrival [clock_arrival [output_pin $tap] func_slow]
    if {$tap_arrival ne "" && $tap_arrival < $target} {
      lappend taps [list $tap $tap_net $tap_arrival [get_property [get_pins [output_pin $tap]] slew_max]]
    }
  }
  set taps [lrange [lsort -real -decreasing -index 2 $taps] 0 2]
  if {![llength $taps]} {
    error "clock tree: no driver of the tree is early enough for $name"
  }

  # the branch: a buffer at the SRAM or at the tap, or a feed buffer at the tap and one at the SRAM
  set buffer [odb::dbInst_create $block [lindex $buffer_masters 0] "sram_clock_buffer_$name"]
  set branch [odb::dbNet_create $block "sram_clock_$name"]
  $branch setSigType CLOCK
  [$buffer findITerm $buffer_pin(OUTPUT)] connect $branch
  foreach pin $pins {
    [$inst findITerm $pin] connect $branch
  }
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_FEED_BUFFER)] "sram_clock_feed_buffer_$name"]
  set feed_net [odb::dbNet_create $block "sram_clock_feed_$name"]
  $feed_net setSigType CLOCK
  [$feed findITerm $buffer_pin(OUTPUT)] connect $feed_net
  set input [$buffer findITerm $buffer_pin(INPUT)]
  set feed_input [$feed findITerm $buffer_pin(INPUT)]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_xy [list [um [$pin_box xMin]] [um [$pin_box yMin]]]

  set trials {}
  foreach tap $taps {
    lassign $tap tap_inst tap_net
    foreach kind {tap sram chain} {
      foreach master $buffer_masters {
        hang_branch $kind $tap_inst $tap_net $master
        estimate_parasitics -placement
        set arrival [clock_arrival "$name/[lindex $pins 0]" func_slow]
        set slew [get_property [get_pins "$name/[lindex $pins 0]"] slew_max]
        set tap_growth [expr {[get_property [get_pins [output_pin $tap_inst]] slew_max] - [lindex $tap 3]}]
        lappend trials [list $tap $kind $master $arrival $slew $tap_growth]
      }
    }
  }

  # The trial nearest the target among those with a sharp edge at the SRAM that leave the tap's own
  # edge within 30 ps of what it was, else the sharpest.
  set sharp [lmap trial $trials {
    expr {[lindex $trial 4] <= $::env(SRAM_CLOCK_MAX_SLEW) && [lindex $trial 5] <= 0.03 ? $trial : [continue]}
  }]
  if {[llength $sharp]} {
    set best [lindex [lsort -real -index 0 [lmap trial $sharp { list [expr {abs([lindex $trial 3] - $target)}] $trial }]] 0 1]
  } else {
    set best [lindex [lsort -real -index 4 $trials] 0]
  }
  lassign $best tap kind master
  lassign $tap tap_inst tap_net
  hang_branch $kind $tap_inst $tap_net $master
  if {$kind eq "chain"} {
    lappend sram_cells [$feed getName]
    lappend sram_nets [$feed_net getName]
  } else {
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
  }
  lappend sram_rows [list $name [$tap_inst getName] $kind [$master getName] $captures]
  lappend sram_cells [$buffer getName]
  lappend sram_nets [$branch getName]
}
estimate_parasitics -placement
set_dont_touch [get_cells $sram_cells]
set_dont_touch [get_nets $sram_nets]
detailed_placement

# timing repair on the built tree, in both modes at both corners
read_mode_constraints 1
estimate_parasitics -placement
repair_design_all_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set report [open $report_dir/5_cts.rpt w]
puts $report [format "utilization            %.2f %%" [utilization]]
puts $report [format "clock tree cells       %d" [llength [get_cells clkbuf_*]]]
puts $report ""
puts $report [slack_table]
close $report

# arrival at the SRAM clock pins against the registers that capture their outputs
set report [open $report_dir/5_cts_sram_clock.rpt w]
puts $report [format "%-28s %-20s %-6s %-14s %-6s %8s %8s %8s %8s" sram tap branch buffer corner sram_ns capture advance slew_ns]
foreach row $sram_rows {
  lassign $row name tap kind master captures
  foreach scene {func_slow func_fast} {
    set sram [clock_arrival "$name/[lindex [dict get $sram_clock_pins $name] 0]" $scene]
    set capture [mean [lmap capture $captures { clock_arrival "[[$capture getInst] getName]/CLK" $scene }]]
    set slew [get_property [get_pins "$name/[lindex [dict get $sram_clock_pins $name] 0]"] slew_max]
    puts $report [format "%-28s %-20s %-6s %-14s %-6s %8.3f %8.3f %8.3f %8.3f" $name $tap $kind $master [lindex [split $scene _] 1] \
      $sram $capture [expr {$capture - $sram}] $slew]
  }
}
close $report

# registers at the ports
set skipped [get_ports $::env(CLOCK_SPREAD_SKIP_PORTS)]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $skipped} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
  set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {[llength $clock_pin] && [get_property $clock_pin is_register_clock]} {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}

# Registers of each clock by unit, those behind a register gate apart from those on the tree's
# leaf buffers (free or behind the unit's gate), and those at the ports, against the mean arrival
# of the clock. The tree builder puts one buffer below each register gate, which drives its flops;
# the gate stands in for a level of the tree above that buffer.
proc unit_of {name} {
  set path {}
  foreach part [split $name .] {
    lappend path $part
    if {[string match u_* $part]} {
      return [join $path .]
    }
  }
  return top
}

set report [open $report_dir/5_cts_clock_spread.rpt w]
puts $report [format "%-10s %-6s %-30s %9s %9s %9s %9s %9s %9s" clock corner registers count min_ns mean_ns max_ns from_mean to_mean]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    set group "[unit_of $pin_name] buffers"
    foreach ancestor [clock_ancestors [$block findITerm $pin_name]] {
      if {[[$ancestor getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        if {![string match u_gate_* [$ancestor getName]]} {
          set group "[unit_of $pin_name] gates"
        }
        break
      }
    }
    dict lappend groups all $pin_name
    dict lappend groups $group $pin_name
    if {[dict exists $port_registers $pin_name]} {
      dict lappend groups ports $pin_name
    }
  }
  foreach scene {func_slow func_fast} {
    set arrival [dict create]
    foreach pin [dict get $groups all] {
      dict set arrival $pin [clock_arrival $pin $scene]
    }
    set middle [mean [dict values $arrival]]
    dict for {group pins} $groups {
      set times [lmap pin $pins { dict get $arrival $pin }]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-10s %-6s %-30s %9d %9.3f %9.3f %9.3f %+9.3f %+9.3f" $name [lindex [split $scene _] 1] \
        $group [llength $pins] $low [mean $times] $high [expr {$low - $middle}] [expr {$high - $middle}]]
    }
  }
}
close $report

foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene > $report_dir/5_cts_latency_$scene.rpt
  report_clock_skew -scenes $scene > $report_dir/5_cts_skew_$scene.rpt
}
foreach {scene mode} $scene_modes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/5_cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $report_dir/5_cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_limits.rpt

foreach name {5_cts.rpt 5_cts_sram_clock.rpt 5_cts_clock_spread.rpt} {
  puts [read [open $report_dir/$name]]
}

save_stage 5_cts

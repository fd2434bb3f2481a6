# scan chains of the block, traced from each scan input, written as the release flow reports them
proc repeater_output {inst} {
  set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan flops or the scan output that a net reaches through buffers and inverters
proc scan_successors {net} {
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set current [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [$iterm getInst]
        continue
      }
      set next [repeater_output [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend work $next
      }
    }
  }
  return $found
}

# the clock port that a clock pin comes from, through the tree and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    }
  }
  return unknown
}

# input pins that a net reaches through buffers and inverters, scan data pins left out
proc functional_loads {net} {
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set current [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      set next [repeater_output [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend work $next
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the flop, port or constant behind a data pin, through cells of one input
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [expr {[llength $inputs] == 0 && [string match *tie* [[$inst getMaster] getName]] ? "constant" : "logic"}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

proc scan_report {file} {
  set block [ord::get_db_block]
  set good 1
  set chains {}
  set place [dict create]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while 1 {
      set next [scan_successors $net]
      if {$next eq "port"} break
      if {[llength $next] != 1 || $next eq "port"} {
        puts "scan: chain $index forks or stops after [llength $chain] flops"
        set good 0
        break
      }
      lappend chain $next
      dict set place $next [llength $chains]
      set net [[$next findITerm Q] getNet]
    }
    lappend chains $chain
  }

  set report [open $file w]
  set lengths {}
  set domains {}
  set index 0
  foreach chain $chains {
    set wire 0.0
    set last {}
    foreach inst $chain {
      set xy [center_of $inst]
      if {[llength $last]} {
        set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
      }
      set last $xy
    }
    set clock [expr {[llength $chain] ? [clock_port [[lindex $chain 0] findITerm CLK]] : "none"}]
    foreach inst $chain {
      if {[clock_port [$inst findITerm CLK]] ne $clock} {
        puts "scan: [$inst getName] in chain $index is not clocked by $clock"
        set good 0
      }
    }
    lappend lengths [llength $chain]
    lappend domains $clock
    puts $report [format "chain %2d  %-9s %6d flops  %9.0f um between flops" $index $clock [llength $chain] $wire]
    incr index
  }

  # every scan flop in a chain
  set flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] isSequential]} {
      incr flops
      if {![dict exists $place $inst]} {
        puts "scan: [$inst getName] is in no chain"
        set good 0
      }
    }
  }

  set core {}
  foreach length $lengths clock $domains {
    if {$clock eq $::env(SCAN_CORE_CLOCK)} {
      lappend core $length
    }
  }
  set longest [tcl::mathfunc::max {*}$core]
  set shortest [tcl::mathfunc::min {*}$core]
  puts $report [format "core chains %d to %d flops, spread %.2f %% (limit %s %%)" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}] $::env(SCAN_BALANCE_PCT)]
  if {$longest - $shortest > $::env(ECO_SCAN_SPREAD)} {
    puts "scan: core chains differ by [expr {$longest - $shortest}] flops"
    set good 0
  }

  # Synchronizer stages that follow each other in a chain: a first stage (by name, or a flop whose
  # data comes from a port, a constant or another clock) whose only functional load is the next
  # stage's data pin, with that stage next in its chain. The caller compares the count with the
  # release's, since a stage pair split by the edit drops out of it.
  set domain [dict create]
  dict for {inst index} $place {
    dict set domain $inst [lindex $domains $index]
  }
  set pairs 0
  foreach inst [$block getInsts] {
    if {![dict exists $place $inst]} continue
    set loads [functional_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set next [[lindex $loads 0] getInst]
    if {![dict exists $place $next] || [dict get $domain $next] ne [dict get $domain $inst]} continue
    set source [data_source [$inst findITerm D]]
    set foreign [expr {$source in {port constant} || ([dict exists $domain $source] && \
      [dict get $domain $source] ne [dict get $domain $inst])}]
    if {!$foreign && ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} continue
    set chain [lindex $chains [dict get $place $inst]]
    set position [lsearch -exact $chain $inst]
    if {[lindex $chain [expr {$position + 1}]] eq $next} {
      incr pairs
    } else {
      puts "scan: synchronizer stage [$inst getName] is not followed by [$next getName]"
    }
  }
  puts $report "synchronizer stages kept together: $pairs"
  close $report
  puts "scan: $flops scan flops, rules [expr {$good ? "kept" : "broken"}]"
  return [list $good $pairs]
}

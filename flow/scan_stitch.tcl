# scan chains stitched by location, sourced by place.tcl after the first global placement
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates, and whether it arrives inverted
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell eq $::env(CLOCK_GATE_CELL)} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input_of $inst]
    if {$input eq "NULL"} break
    set lib_cell [get_lib_cells $cell]
    if {[get_property $lib_cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $lib_cell is_buffer]} {
      break
    }
    set net [$input getNet]
  }
  return [list unknown 0]
}

# the flop, port or constant behind a data pin, through buffers
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    set input [single_input_of $inst]
    if {$input eq "NULL"} {
      return [expr {[string match *tie* [$master getName]] ? "constant" : "logic"}]
    }
    set net [$input getNet]
  }
  return none
}

# scan flops and their clock domains
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
  lassign [clock_source [$inst findITerm CLK]] clock inverted
  if {$inverted || $clock ni [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_APB_CLOCK)]} {
    error "scan: [$inst getName] is clocked by $clock[expr {$inverted ? " inverted" : ""}], which has no chain"
  }
  lappend flops $inst
  dict set domain $inst $clock
}

# A synchronizer's first stage is always followed in its chain by its second stage, which its
# output feeds already, so that no chain ends on a first stage and the stage drives one flop only.
set follower [dict create]
foreach inst $flops {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![dict exists $domain $next]} continue
  if {[dict get $domain $next] ne [dict get $domain $inst]} continue
  set source [data_source [$inst findITerm D]]
  set foreign [expr {$source in {port constant} || ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])}]
  if {$foreign || [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    dict set follower $inst $next
  }
}
set followed [dict create]
dict for {first second} $follower {
  dict set followed $second $first
}

# units of one flop, or a first stage with everything that follows it
set units [dict create $::env(SCAN_CORE_CLOCK) {} $::env(SCAN_APB_CLOCK) {}]
foreach inst $flops {
  if {[dict exists $followed $inst]} continue
  set unit [list $inst]
  while {[dict exists $follower [lindex $unit end]]} {
    lappend unit [dict get $follower [lindex $unit end]]
  }
  dict lappend units [dict get $domain $inst] [concat [center_of $inst] [list $unit]]
}

# split a list of {x y unit} into parts of nearly equal flop count
proc split_even {items parts} {
  set total 0
  foreach item $items {
    incr total [llength [lindex $item 2]]
  }
  set result {}
  set current {}
  set count 0
  set part 1
  foreach item $items {
    lappend current $item
    incr count [llength [lindex $item 2]]
    if {$part < $parts && $count >= round(double($total) * $part / $parts)} {
      lappend result $current
      set current {}
      incr part
    }
  }
  lappend result $current
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# order within a tile: down the west half and back up the east half, in serpentine bands, so that
# both ends of the chain lie towards the scan ports on the north edge
proc tile_order {items} {
  set band [expr {4 * 3.78}]
  set halves [split_even [lsort -real -index 0 $items] 2]
  set order {}
  foreach half $halves descending {1 0} {
    set rows [dict create]
    foreach item $half {
      dict lappend rows [expr {int(floor([lindex $item 1] / $band))}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$descending} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -real -index 0 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach item $row {
        lappend order {*}[lindex $item 2]
      }
    }
  }
  return $order
}

# core chains on a grid of tiles of equal flop count, west to east and then south to north
set columns 5
set rows_per_column [expr {$::env(SCAN_CORE_CHAINS) / $columns}]
if {$columns * $rows_per_column != $::env(SCAN_CORE_CHAINS)} {
  error "scan: $::env(SCAN_CORE_CHAINS) core chains do not fill a grid of $columns columns"
}
set chains {}
foreach column [split_even [lsort -real -index 0 [dict get $units $::env(SCAN_CORE_CLOCK)]] $columns] {
  foreach tile [split_even [lsort -real -index 1 $column] $rows_per_column] {
    lappend chains [tile_order $tile]
  }
}
set apb_chain [tile_order [dict get $units $::env(SCAN_APB_CLOCK)]]
foreach chain [concat $chains [list $apb_chain]] {
  if {![llength $chain]} {
    error "scan: an empty chain, with [llength [dict get $units $::env(SCAN_CORE_CLOCK)]] core and [llength [dict get $units $::env(SCAN_APB_CLOCK)]] apb units"
  }
}
set chains [linsert $chains $::env(SCAN_APB_CHAIN) $apb_chain]

# drivers left without loads once a scan output leaves its tie
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} return
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set input [single_input_of $inst]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# stitch: scan_in to the first scan data pin, each output to the next flop, the last to scan_out
set report [open $report_dir/4_place_scan.rpt w]
set lengths {}
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0.0
  set last_xy {}
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_$index\_[llength $lengths]_[$inst getId]"]
    }
    set previous [$q getNet]
    set xy [center_of $inst]
    if {[llength $last_xy]} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead_drivers $old
  set clock [dict get $domain [lindex $chain 0]]
  lappend lengths [llength $chain]
  puts $report [format "chain %2d  %-9s %6d flops  %9.0f um between flops" $index $clock [llength $chain] $wire]
  incr index
}
set core_lengths [lreplace $lengths $::env(SCAN_APB_CHAIN) $::env(SCAN_APB_CHAIN)]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set balance [expr {100.0 * ($longest - $shortest) / $longest}]
puts $report [format "core chains %d to %d flops, spread %.2f %% (limit %s %%)" $shortest $longest $balance $::env(SCAN_BALANCE_PCT)]
puts $report [format "synchronizer stages kept together: %d" [dict size $follower]]
close $report
puts [read [open $report_dir/4_place_scan.rpt]]
if {$balance > $::env(SCAN_BALANCE_PCT)} {
  error "scan: core chains differ by $balance %"
}

# inputs: CHECK_START_DB from the start of placement and CHECK_DB after it
source [file join [file dirname [info script]] common.tcl]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# CHECK_ONLY, when set, names the checks to run (the routed database is held to the fanout cap
# alone); the others are listed as not run
set ::only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : {}}]

# a check that cannot run fails
proc run_check {name body} {
  if {[llength $::only] && $name ni $::only} {
    puts "NOT RUN $name: not named in CHECK_ONLY"
    return
  }
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

# utilization at the start of placement
run_check utilization {
  read_db $::env(CHECK_START_DB)
  set core [[ord::get_db_block] getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]] - [macro_area]}]
  set utilization [expr {100.0 * [cell_area] / $free}]
  verdict utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= $::env(CORE_UTILIZATION_TOLERANCE)}] \
    [format "%.2f %% at the start of placement, target %s +- %s %%" $utilization \
      $::env(CORE_UTILIZATION) $::env(CORE_UTILIZATION_TOLERANCE)]
  ord::clear
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set banks [macros_of $::env(BANK_MACRO)]
set buffers [macros_of $::env(BUFFER_MACRO)]

# macro count, orientation and pin edges
run_check macros {
  verdict macro_count [expr {[llength $banks] == 8 && [llength $buffers] == 2}] \
    "[llength $banks] banks and [llength $buffers] combining SRAMs"
  set sides {}
  foreach inst $banks side {east west east west east west east west} {
    lappend sides $inst $side
  }
  foreach inst $buffers {
    lappend sides $inst south
  }
  set wrong {}
  foreach {inst side} $sides {
    lassign [box_of $inst] lx ly ux uy
    set pbox [[$inst findITerm {A_ADDR[0]}] getBBox]
    set px [expr {([um [$pbox xMin]] + [um [$pbox xMax]]) / 2.0}]
    set py [expr {([um [$pbox yMin]] + [um [$pbox yMax]]) / 2.0}]
    set edge [lindex [lsort -real -index 1 [list [list west [expr {$px - $lx}]] [list east [expr {$ux - $px}]] \
      [list south [expr {$py - $ly}]] [list north [expr {$uy - $py}]]]] 0 0]
    if {$edge ne $side} {
      lappend wrong "[$inst getName] pins $edge, not $side"
    }
  }
  verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {; }] : "bank pins face their pair partner, combining SRAM pins face south"}]

  set wrong {}
  foreach inst $banks {
    lassign [box_of $inst] lx ly ux uy
    if {abs($ly - $core_ly) > 0.01} {
      lappend wrong "[$inst getName] not on the south edge"
    }
  }
  for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set channel [expr {[lindex [box_of [lindex $banks [expr {2 * $pair + 1}]]] 0] - [lindex [box_of [lindex $banks [expr {2 * $pair}]]] 2]}]
    if {abs($channel - $::env(BANK_CHANNEL)) > 5} {
      lappend wrong [format "channel %d is %.1f um" $pair $channel]
    }
  }
  set previous_ux -1e9
  foreach inst $buffers {
    lassign [box_of $inst] lx ly ux uy
    if {abs($uy - $core_uy) > 0.01 || $lx < $previous_ux} {
      lappend wrong "[$inst getName] not along the north edge from the west"
    }
    set previous_ux $ux
  }
  if {abs([lindex [box_of [lindex $buffers 0]] 0] - $core_lx) > 0.01} {
    lappend wrong "the combining SRAMs do not start at the west edge"
  }
  verdict macro_positions [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {; }] : "bank row on the south edge in facing pairs, combining SRAMs at the north-west"}]
}

# keep-outs: no row and no cell within the halo of a macro
run_check keepouts {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set margin 0.005
  set keepouts {}
  foreach inst [concat $banks $buffers] {
    lassign [box_of $inst] lx ly ux uy
    lappend keepouts [list [$inst getName] [expr {$lx - $halo_x + $margin}] [expr {$ly - $halo_y + $margin}] \
      [expr {$ux + $halo_x - $margin}] [expr {$uy + $halo_y - $margin}]]
  }
  set intruders {}
  foreach row [$block getRows] {
    lassign [list [um [[$row getBBox] xMin]] [um [[$row getBBox] yMin]] [um [[$row getBBox] xMax]] [um [[$row getBBox] yMax]]] rx0 ry0 rx1 ry1
    foreach keepout $keepouts {
      lassign $keepout name kx0 ky0 kx1 ky1
      if {$rx0 < $kx1 && $rx1 > $kx0 && $ry0 < $ky1 && $ry1 > $ky0} {
        lappend intruders "row [$row getName] in the halo of $name"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach keepout $keepouts {
      lassign $keepout name kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        lappend intruders "[$inst getName] in the halo of $name"
      }
    }
  }
  verdict keepouts [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] intruders, first [lindex $intruders 0]" : "no row or cell within $halo_x x $halo_y um of a macro"}]
}

# pin sides
run_check pins {
  lassign [box_of [lindex $banks 0]] - - - band_lo
  lassign [box_of [lindex $buffers 0]] - band_hi - -
  set north_lo [lindex [box_of [lindex $buffers end]] 2]
  set wrong {}
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend wrong "$name has no pin"
      continue
    }
    incr placed
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set edge [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$die_ux - $x}]] \
      [list south $y] [list north [expr {$die_uy - $y}]]]] 0 0]
    if {[string match s_soft_* $name] || [string match s_axi_* $name]} {
      set want west
    } elseif {[string match m_axi_* $name] || [string match m_dec_* $name]} {
      set want east
    } else {
      set want north
    }
    if {$edge ne $want} {
      lappend wrong "$name on the $edge edge"
    } elseif {$want in {west east} && ($y < $band_lo || $y > $band_hi)} {
      lappend wrong [format "%s at y %.1f, outside the middle band" $name $y]
    } elseif {$want eq "north" && $x < $north_lo} {
      lappend wrong [format "%s at x %.1f, above the combining SRAMs" $name $x]
    }
  }
  verdict pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lindex $wrong 0]" : "$placed pins on their edges"}]
}

# routing layers
run_check layers {
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer Metal1] getRoutingLevel]
  set top [[$tech findLayer Metal5] getRoutingLevel]
  set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  verdict signal_layers [expr {$min_level >= $lowest && $max_level == $top}] \
    "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), allowed Metal1 to Metal5"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  set supply_layers {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict pin_layers [expr {![llength $high]}] [expr {[llength $high] ? "pins above Metal5: [lrange $high 0 4]" : "every signal pin on Metal5 or below"}]
  verdict supply_layers [expr {"TopMetal2" ni $supply_layers && "TopMetal1" in $supply_layers && "Metal5" in $supply_layers}] \
    "grid on [join $supply_layers {, }]"
}

# scan chains, traced from the ports through the scan data pins
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set lib_cell [get_lib_cells -quiet $cell]
    if {[llength $lib_cell] && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$out getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return unknown
}

run_check scan {
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
  set chains {}
  set seen [dict create]
  set problems {}
  set index 0
  while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    set chain {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set ends {}
    while {$net ne "NULL" && [llength $chain] <= [llength $scan_flops]} {
      set next NULL
      foreach load [loads_through_buffers $net] {
        lassign $load kind object
        if {$kind eq "port"} {
          if {[string match scan_out* [$object getName]]} {
            lappend ends [$object getName]
          }
        } elseif {[[$object getMTerm] getName] eq "SCD"} {
          set next [$object getInst]
        }
      }
      if {$next eq "NULL"} break
      lappend chain $next
      dict incr seen $next
      set net [[$next findITerm Q] getNet]
    }
    if {"scan_out\[$index\]" ni $ends} {
      lappend problems "chain $index reaches [expr {[llength $ends] ? [join $ends {, }] : {no scan output}}] after [llength $chain] flops"
    }
    lappend chains $chain
    incr index
  }
  set expected [expr {$::env(SCAN_CORE_CHAINS) + 1}]
  verdict scan_chains [expr {[llength $chains] == $expected && ![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "[llength $chains] chains from scan_in to scan_out"}]

  set unchained 0
  foreach inst $scan_flops {
    if {![dict exists $seen $inst] || [dict get $seen $inst] != 1} {
      incr unchained
    }
  }
  verdict scan_coverage [expr {!$unchained}] "[llength $scan_flops] scan flops, $unchained not in exactly one chain"

  set lengths {}
  set mixed {}
  set apb_ok 1
  set index 0
  foreach chain $chains {
    set clocks [lsort -unique [lmap inst $chain { clock_source [$inst findITerm CLK] }]]
    if {[llength $clocks] > 1} {
      lappend mixed "chain $index: [join $clocks {, }]"
    }
    if {$index == $::env(SCAN_APB_CHAIN)} {
      set apb_ok [expr {$clocks eq [list $::env(SCAN_APB_CLOCK)]}]
    } else {
      lappend lengths [llength $chain]
    }
    incr index
  }
  verdict scan_domains [expr {![llength $mixed] && $apb_ok}] \
    [expr {[llength $mixed] ? [join $mixed {; }] : "no chain crosses a clock domain, chain $::env(SCAN_APB_CHAIN) holds $::env(SCAN_APB_CLOCK)"}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  verdict scan_balance [expr {$spread <= $::env(SCAN_BALANCE_PCT)}] \
    [format "core chains of %d to %d flops, spread %.2f %%, limit %s %%" $shortest $longest $spread $::env(SCAN_BALANCE_PCT)]

  # scan enable: a tree of buffers and inverter pairs that reaches every scan flop
  set reached 0
  set inverted 0
  set widest 0
  set nets [list [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr reached
        incr inverted $parity
        continue
      }
      set lib_cell [get_lib_cells -quiet [[$inst getMaster] getName]]
      if {![llength $lib_cell]} continue
      set flip [get_property $lib_cell is_inverter]
      if {!$flip && ![get_property $lib_cell is_buffer]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [list [$out getNet] [expr {$parity ^ $flip}]]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  verdict scan_enable_tree [expr {$reached == [llength $scan_flops] && !$inverted && $widest <= $::env(SCAN_ENABLE_FANOUT)}] \
    "$reached of [llength $scan_flops] scan enables reached, $inverted inverted, at most $widest loads a net, limit $::env(SCAN_ENABLE_FANOUT)"

  # a synchronizer's first stage must drive its second stage alone
  set bad_ends {}
  set index 0
  foreach chain $chains {
    set last [lindex $chain end]
    if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]]} {
      lappend bad_ends "chain $index ends on [$last getName]"
    }
    incr index
  }
  verdict scan_ends [expr {![llength $bad_ends]}] [expr {[llength $bad_ends] ? [join $bad_ends {; }] : "no chain ends on a synchronizer's first stage"}]
}

# fanout cap: sink pins of flops in the engines, loader and crossbar, counted through buffers and
# inverters; scan data pins are left out, since they are read in shift mode only
run_check fanout {
  set worst 0
  set worst_name none
  set over 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$inst getName]
    set match 0
    foreach pattern $::env(FANOUT_CAP_UNITS) {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    incr checked
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set sinks 0
      foreach load [loads_through_buffers [$out getNet]] {
        lassign $load kind object
        if {$kind eq "port" || [[$object getMTerm] getName] ne "SCD"} {
          incr sinks
        }
      }
      if {$sinks > $::env(FANOUT_CAP)} {
        incr over
      }
      if {$sinks > $worst} {
        set worst $sinks
        set worst_name "$name/[[$out getMTerm] getName]"
      }
    }
  }
  verdict fanout_cap [expr {$checked > 0 && $over == 0}] \
    "$checked flops in $::env(FANOUT_CAP_UNITS), $over over $::env(FANOUT_CAP) sinks, most $worst at $worst_name"
}

puts [expr {$failures ? "layout check: $failures failed" : "layout check: all passed"}]
exit [expr {$failures ? 1 : 0}]

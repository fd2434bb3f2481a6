# The changed nets routed with every other wire held. Each other routed net becomes a special net
# whose shapes are special wires, which the routers take as fixed metal (wires marked FIXED are
# moved all the same). This is done in a session of its own from the patched DEF, so that the
# database is never converted, and the routed nets are then spliced into the patched DEF, which
# a second session reads back into a database.
source [file join [file dirname [info script]] .. common.tcl]

read_views

# read-back of the spliced DEF
# A design read from DEF has no global connection rules, so the rules are made again from the
# supply pins that the DEF connects, for the fill cells that the finish stage adds.
if {$::env(ECO_HELD_STEP) eq "read_back"} {
  set start [clock milliseconds]
  read_def $::env(ECO_SPLICED_DEF)
  set block [ord::get_db_block]
  set rules [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      dict set rules [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict for {pin net} $rules {
    add_global_connection -net $net -pin_pattern "^[regsub -all {[][\\.*+?^$(){}|]} $pin {\\&}]\$"
  }
  global_connect
  write_db $::env(FLOW_DIR)/3_route_held.odb
  set report [open $report_dir/3_route_held.rpt a]
  puts $report [format "read back              %.1f s, supply rules for %s" \
    [expr {([clock milliseconds] - $start) / 1000.0}] [join [dict keys $rules]]]
  close $report
  exit
} elseif {$::env(ECO_HELD_STEP) ne "route"} {
  error "held route: ECO_HELD_STEP is $::env(ECO_HELD_STEP), not route or read_back"
}

# timed at the slow corner, for the routers' choice of layers
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(THREADS)

set changed [dict create]
set names [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held route: no net $name"
  }
  dict set changed $net 1
}
close $names

# Cells whose every signal pin is on a changed net are new. Existing wires that pass over their
# pins on the lowest two layers would shut them in, so such nets are released and routed again
# with the changed nets.
set grid [dbu 10]
set cells [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set signals 0
  set on_changed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr signals
    if {[dict exists $changed $net]} {
      incr on_changed
    }
  }
  if {!$signals || $on_changed < $signals} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set box [$iterm getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    for {set x [expr {$lx / $grid}]} {$x <= $ux / $grid} {incr x} {
      for {set y [expr {$ly / $grid}]} {$y <= $uy / $grid} {incr y} {
        dict lappend cells $x,$y [list $lx $ly $ux $uy]
      }
    }
  }
  incr new_cells
}

proc over_new_pin {x0 y0 x1 y1} {
  for {set x [expr {$x0 / $::grid}]} {$x <= $x1 / $::grid} {incr x} {
    for {set y [expr {$y0 / $::grid}]} {$y <= $y1 / $::grid} {incr y} {
      if {![dict exists $::cells $x,$y]} continue
      foreach box [dict get $::cells $x,$y] {
        lassign $box lx ly ux uy
        if {$x0 < $ux && $x1 > $lx && $y0 < $uy && $y1 > $ly} {
          return 1
        }
      }
    }
  }
  return 0
}

# hold every other wire
set start [clock milliseconds]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
set spacers 0
set released {}
foreach net [$block getNets] {
  if {[dict exists $changed $net] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set found {}
  set blocking 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getBottomLayer] getRoutingLevel]
      lappend found [list $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      set level [[$shape getTechLayer] getRoutingLevel]
      lappend found [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set box [$shape getBox]
    if {$level <= 2 && [over_new_pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set blocking 1
      break
    }
  }
  if {$blocking} {
    lappend released $net
    dict set changed $net 1
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $found {
    odb::dbSBox_create $special {*}$item NONE
  }

  # Special wires carry no non-default rule, so the extra spacing of the clock trunks is kept by
  # obstructions around their wires, which the routed nets keep the normal spacing from.
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach item $found {
      if {[llength $item] != 5} continue
      lassign $item layer x0 y0 x1 y1
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$extra > 0} {
        odb::dbObstruction_create $block $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
          [expr {$x1 + $extra}] [expr {$y1 + $extra}]
        incr spacers
      }
    }
  }
  incr boxes [llength $found]
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
set released_clocks [lmap net $released {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
puts [format "held %d nets as %d special shapes in %.1f s, released %d over pins of %d new cells" $held $boxes \
  [expr {([clock milliseconds] - $start) / 1000.0}] [llength $released] $new_cells]

# route the changed nets alone
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set start [clock milliseconds]
global_route -allow_congestion
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set start [clock milliseconds]
detailed_route -output_drc $report_dir/3_route_held_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set detailed_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# The router counts the held wires' overlaps with the spacing obstructions too, so the rules are
# checked again without the obstructions.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
drt::check_drc -output_file $report_dir/3_route_held_drc.rpt
set violations 0
set drc [open $report_dir/3_route_held_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc

set unrouted {}
foreach net [dict keys $changed] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# The held nets' special wires are dropped before the DEF is written, since only the routed nets
# are taken from it and some patches of the router have no form as special wire.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $::env(ECO_HELD_DEF)
set routed_list [open $::env(ECO_HELD_NETS) w]
foreach net [dict keys $changed] {
  puts $routed_list [$net getName]
}
close $routed_list

set report [open $report_dir/3_route_held.rpt w]
puts $report "held nets              $held, as $boxes special shapes, with $spacers obstructions for clock spacing"
puts $report "new cells              $new_cells"
puts $report "released nets          [llength $released] over pins of new cells, clock nets among them: [expr {[llength $released_clocks] ? [join $released_clocks] : "none"}]"
puts $report "routed nets            [dict size $changed], [llength $unrouted] without wires"
puts $report "router violations      $violations"
puts $report [format "route time             %.1f s global, %.1f s detailed" $global_seconds $detailed_seconds]
close $report
puts [read [open $report_dir/3_route_held.rpt]]
if {[llength $unrouted]} {
  error "held route: [llength $unrouted] changed nets have no wires, first [lindex $unrouted 0]"
}

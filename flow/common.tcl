set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# timing setup shared by every stage after the netlist is loaded
proc read_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {name} {
  read_views
  read_db $::env(FLOW_DIR)/$name.odb
  read_timing
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# macro instances of one master, in the order of the first number in their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set index 0
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index [$inst getName] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# floorplan regions in microns, derived from where the macros stand
proc floorplan_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_lx [um [$core xMin]]
  set core_ly [um [$core yMin]]
  set core_ux [um [$core xMax]]
  set core_uy [um [$core yMax]]
  set banks [macros_of $::env(BANK_MACRO)]
  set buffers [macros_of $::env(BUFFER_MACRO)]
  lassign [box_of [lindex $banks 0]] row_lx row_ly row_ux row_uy
  foreach bank $banks {
    lassign [box_of $bank] lx - ux -
    set row_lx [expr {min($row_lx, $lx)}]
    set row_ux [expr {max($row_ux, $ux)}]
  }
  lassign [box_of [lindex $buffers 0]] - buffer_ly - -
  lassign [box_of [lindex $buffers end]] - - buffer_ux -

  set regions [dict create]
  dict set regions west_column [list $core_lx $core_ly $row_lx $row_uy]
  for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    lassign [box_of [lindex $banks [expr {2 * $pair}]]] pair_lx - channel_lx -
    lassign [box_of [lindex $banks [expr {2 * $pair + 1}]]] channel_ux - pair_ux -
    dict set regions channel_$pair [list $channel_lx $core_ly $channel_ux $row_uy]
    dict set regions band_pair_$pair [list $pair_lx $row_uy $pair_ux $buffer_ly]
  }
  dict set regions east_column [list $row_ux $core_ly $core_ux $row_uy]
  dict set regions band_west [list $core_lx $row_uy $row_lx $buffer_ly]
  dict set regions band_east [list $row_ux $row_uy $core_ux $buffer_ly]
  dict set regions middle_band [list $core_lx $row_uy $core_ux $buffer_ly]
  dict set regions north_strip [list $buffer_ux $buffer_ly $core_ux $core_uy]
  return $regions
}

# placeable row area of a box in square microns
proc row_area_in {box} {
  lassign $box lx ly ux uy
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    set x0 [expr {max($lx, [um [$rbox xMin]])}]
    set x1 [expr {min($ux, [um [$rbox xMax]])}]
    set y0 [expr {max($ly, [um [$rbox yMin]])}]
    set y1 [expr {min($uy, [um [$rbox yMax]])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return $area
}

# the unit of a flat instance name: its path up to the first instance named u_*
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

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isFiller] && ![$master isPad] && ![$master isCover]}
}

proc area_of {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# standard-cell and macro area of the block in square microns
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_standard_cell $inst]} {
      set area [expr {$area + [area_of [$inst getMaster]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [area_of [$inst getMaster]]}]
    }
  }
  return $area
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

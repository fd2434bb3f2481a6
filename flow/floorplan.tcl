source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_timing
set block [ord::get_db_block]
set db [ord::get_db]

# measured cell area, with every flop counted as the scan twin it becomes
set twin [dict create]
foreach pair $::env(SCAN_SWAP_MAP) {
  lassign [split $pair :] plain scan
  dict set twin $plain $scan
}
set scan_cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [area_of $master]}]
    continue
  }
  if {[dict exists $twin [$master getName]]} {
    set master [$db findMaster [dict get $twin [$master getName]]]
  }
  set scan_cell_area [expr {$scan_cell_area + [area_of $master]}]
}

# outline: core area from the utilization target, die of the given aspect ratio around it, unless
# DIE_AREA and CORE_AREA fix it
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
if {$::env(DIE_AREA) ne ""} {
  initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
} else {
  set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
  set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
  set ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
  set core_target [expr {$sram_area + $scan_cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set b [expr {2.0 * ($margin_x + $ratio * $margin_y)}]
  set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
  set rows [expr {round(($die_height - 2.0 * $margin_y) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round($core_target / $core_height / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2.0 * $margin_x}] [expr {$core_height + 2.0 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# bank row along the south edge: four facing pairs, pins of bank 2e east and of bank 2e+1 west
set banks [macros_of $::env(BANK_MACRO)]
set buffers [macros_of $::env(BUFFER_MACRO)]
if {[llength $banks] != 8 || [llength $buffers] != 2} {
  error "floorplan: expected 8 instances of $::env(BANK_MACRO) and 2 of $::env(BUFFER_MACRO), found [llength $banks] and [llength $buffers]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getHeight]]
set bank_height [um [$bank_master getWidth]]
set channel $::env(BANK_CHANNEL)
set pair_gap $::env(BANK_PAIR_GAP)
set row_width [expr {8 * $bank_width + 4 * $channel + 3 * $pair_gap}]
set row_free [expr {$core_width - $row_width}]
if {$row_free < 0} {
  error "floorplan: the bank row ($row_width um) is wider than the core ($core_width um)"
}
set row_x [expr {$core_lx + round($row_free * $::env(BANK_ROW_WEST_SHARE) / $site_width) * $site_width}]
set x $row_x
foreach pair $::env(BANK_PAIR_ORDER) {
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] -location [list $x $core_ly] -orientation R90 -exact
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] -location [list $x $core_ly] -orientation R270 -exact
  set x [expr {$x + $bank_width + $pair_gap}]
}

# combining SRAMs unrotated along the north edge at the west end, pins facing south
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set buffer_y [expr {$core_uy - $buffer_height}]
set x $core_lx
foreach inst $buffers {
  place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation R0 -exact
  set x [expr {$x + $buffer_width + $::env(BUFFER_GAP)}]
}
set band_height [expr {$buffer_y - $core_ly - $bank_height}]
if {$band_height < 200} {
  error "floorplan: the middle band is only $band_height um high"
}

foreach inst [concat $banks $buffers] {
  $inst setPlacementStatus FIRM
}

# the pin edge of each macro, from the shapes of its address pins
set expected {}
foreach inst $banks side {east west east west east west east west} {
  lappend expected $inst $side
}
foreach inst $buffers {
  lappend expected $inst south
}
foreach {inst side} $expected {
  lassign [box_of $inst] lx ly ux uy
  set pin [$inst findITerm {A_ADDR[0]}]
  set pbox [$pin getBBox]
  set px [expr {([um [$pbox xMin]] + [um [$pbox xMax]]) / 2.0}]
  set py [expr {([um [$pbox yMin]] + [um [$pbox yMax]]) / 2.0}]
  set nearest [lindex [lsort -real -index 1 [list \
    [list west [expr {$px - $lx}]] [list east [expr {$ux - $px}]] \
    [list south [expr {$py - $ly}]] [list north [expr {$uy - $py}]]]] 0 0]
  if {$nearest ne $side} {
    error "floorplan: [$inst getName] has its pins on the $nearest edge, not $side"
  }
}

# halos: rows are removed around every macro, which also clears the gaps between back-to-back macros
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# pins
set band_lo [expr {$core_ly + $bank_height}]
set band_hi $buffer_y
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}
set soft [ports_like {s_soft_*}]
set west_axi [ports_like {s_axi_*}]
set decoded [ports_like {m_dec_*}]
set slots [expr {[llength $soft] + [llength $west_axi] + [llength $decoded]}]
set pitch [expr {($band_hi - $band_lo - 2.0 * $::env(IO_PIN_MARGIN)) / ($slots - 1)}]
set slot 0
foreach names [list $soft $west_axi $decoded] edges {west both east} {
  foreach name $names {
    set y [expr {round(($band_hi - $::env(IO_PIN_MARGIN) - $slot * $pitch) / 0.42) * 0.42}]
    if {$edges ne "east"} {
      place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list 0 $y] -force_to_die_boundary
    }
    if {$edges eq "both"} {
      set name [string replace $name 0 0 m]
    }
    if {$edges ne "west"} {
      place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_width $y] -force_to_die_boundary
    }
    incr slot
  }
}

# north edge east of the combining SRAMs: apb, then clocks, resets and test controls, stop and status, scan
set north [concat \
  [ports_like {apb_p*}] \
  {clk apb_pclk rst_n axi_aresetn apb_presetn scan_en test_mode} \
  [ports_like {stop_req status_*}] \
  [ports_like {scan_in* scan_out*}]]
set north_lo [expr {$core_lx + 2 * $buffer_width + $::env(BUFFER_GAP) + $::env(IO_PIN_MARGIN)}]
set north_hi [expr {$core_ux - $::env(IO_PIN_MARGIN)}]
set pitch [expr {($north_hi - $north_lo) / ([llength $north] - 1)}]
set slot 0
foreach name $north {
  set x [expr {round(($north_lo + $slot * $pitch) / 0.48) * 0.48}]
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $die_height] -force_to_die_boundary
  incr slot
}
set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have pins"
}

# report
set rows_area [row_area_in [list $core_lx $core_ly $core_ux $core_uy]]
set report [open $report_dir/1_floorplan.rpt w]
puts $report [format "die            %.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
puts $report [format "core           %.2f x %.2f um at (%.2f %.2f), %.3f mm2" $core_width $core_height \
  $core_lx $core_ly [expr {$core_width * $core_height / 1e6}]]
puts $report [format "cell area      %.0f um2 (flops as scan twins)" $scan_cell_area]
puts $report [format "macro area     %.0f um2" $sram_area]
puts $report [format "utilization    %.2f %% of the core less macros (target %s %%)" \
  [expr {100.0 * $scan_cell_area / ($core_width * $core_height - $sram_area)}] $::env(CORE_UTILIZATION)]
puts $report [format "row area       %.0f um2 after halos, %.2f %% filled" $rows_area [expr {100.0 * $scan_cell_area / $rows_area}]]
puts $report [format "middle band    %.2f um high" $band_height]
puts $report ""
foreach inst [concat $banks $buffers] {
  lassign [box_of $inst] lx ly ux uy
  puts $report [format "%-44s %-8s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] $lx $ly $ux $uy]
}
puts $report ""
dict for {name box} [floorplan_regions] {
  puts $report [format "region %-14s %8.2f %8.2f %8.2f %8.2f  rows %9.0f um2" $name {*}$box [row_area_in $box]]
}
close $report
puts [read [open $report_dir/1_floorplan.rpt]]

save_stage 1_floorplan

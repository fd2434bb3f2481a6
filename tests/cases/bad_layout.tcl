# Makes a start-of-placement and a placed database that break the layout check on purpose, from
# the flow's own databases, for `make test-check-layout`.
source [file join [file dirname [info script]] .. .. flow common.tcl]

# start of placement: a tenth of the cell area removed, so that utilization misses its target
read_views
read_db $::env(FLOW_DIR)/3_scan_swap.odb
set block [ord::get_db_block]
set total 0.0
set cells {}
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst] && ![[$inst getMaster] isSequential]} {
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    set total [expr {$total + $area}]
    lappend cells [list $inst $area]
  }
}
set removed 0.0
foreach cell $cells {
  if {$removed > 0.1 * $total} break
  lassign $cell inst area
  odb::dbInst_destroy $inst
  set removed [expr {$removed + $area}]
}
write_db $::env(BAD_START_DB)
ord::clear

read_views
read_db $::env(FLOW_DIR)/4_place.odb
set block [ord::get_db_block]
set banks [macros_of $::env(BANK_MACRO)]
set buffers [macros_of $::env(BUFFER_MACRO)]

# bank 3 turned so that its pins face east, away from bank 2
set bank [lindex $banks 3]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setLocationOrient R90
$bank setLocation {*}$location

# the odd combining SRAM moved off the north edge
set buffer [lindex $buffers 1]
$buffer setPlacementStatus PLACED
$buffer setLocation {*}[lmap value [$buffer getLocation] { expr {$value - [dbu 100]} }]

# a cell inside the halo of bank 0
lassign [box_of [lindex $banks 0]] lx ly ux uy
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst]} {
    $inst setLocation [dbu [expr {$ux + 2.0}]] [dbu [expr {$ly + 100.0}]]
    break
  }
}

# pins on the wrong edges and a pin above Metal5
set die [$block getDieArea]
place_pin -pin_name s_axi_awvalid -layer Metal4 -location [list [um [expr {[$die xMax] / 2}]] [um [$die yMax]]] -force_to_die_boundary
place_pin -pin_name m_dec_tvalid -layer Metal3 -location [list 0 [um [expr {[$die yMax] / 2}]]] -force_to_die_boundary
place_pin -pin_name status_busy -layer TopMetal2 -location [list [um [expr {[$die xMax] - 40000}]] [um [$die yMax]]] -force_to_die_boundary

# a supply strap on TopMetal2, which belongs to the chip
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer TopMetal2] [$die xMin] [dbu 100] [$die xMax] [dbu 104] STRIPE

# one chain cut in the middle
set cut 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    incr cut
    if {$cut == 100} {
      $scan_data disconnect
      break
    }
  }
}

# twenty scan enables taken straight from the port, past the buffer tree
set port_net [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL" || $moved >= 20} continue
  $enable disconnect
  $enable connect $port_net
  incr moved
}

# forty data pins of engine flops moved onto the output of one engine flop, past the fanout cap
set driver NULL
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![string match u_engine1.* [$inst getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  if {$driver eq "NULL"} {
    set driver [[$inst findITerm Q] getNet]
    continue
  }
  if {$moved >= 40} break
  $data disconnect
  $data connect $driver
  incr moved
}

write_db $::env(BAD_DB)

source [file join [file dirname [info script]] common.tcl]

load_stage 2_power_grid
set block [ord::get_db_block]
set db [ord::get_db]

set twin [dict create]
foreach pair $::env(SCAN_SWAP_MAP) {
  lassign [split $pair :] plain scan
  dict set twin $plain [$db findMaster $scan]
}
set scan_masters [lsort -unique [lmap pair $::env(SCAN_SWAP_MAP) { lindex [split $pair :] 1 }]]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Each flop is replaced by its scan twin under the same name and on the same nets: the twins have
# two more pins, so the master cannot simply be swapped. The scan enable is joined now, the scan
# data pins when the chains are stitched after placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twin $plain]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $twin $plain] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  dict incr swapped "$plain -> [[dict get $twin $plain] getName]"
}

# scan flops that synthesis chose itself get the same scan enable, and lose their tied scan data
set native 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $scan_masters && ![string match *sdf* [$master getName]]} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    [$inst findITerm SCD] disconnect
    incr native
  }
}

# no plain flop may remain
set plain_left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match *sdf* [$master getName]] && [$master getName] ne $::env(CLOCK_GATE_CELL)} {
    lappend plain_left "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain_left]} {
  error "scan swap: [llength $plain_left] flops have no scan twin, first [lindex $plain_left 0]"
}

global_connect

set report [open $report_dir/3_scan_swap.rpt w]
dict for {kind count} $swapped {
  puts $report [format "%-40s %6d" $kind $count]
}
puts $report [format "%-40s %6d" "scan flops from synthesis" $native]
puts $report [format "%-40s %6d" "loads of $::env(SCAN_ENABLE_PORT)" [llength [$scan_enable getITerms]]]
close $report
puts [read [open $report_dir/3_scan_swap.rpt]]

save_stage 3_scan_swap

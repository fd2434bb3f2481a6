source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# supply connections of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1, straps on Metal5 across and TopMetal1 upright, block pins on TopMetal1
# The Metal5 straps start half a row above the core edge. At offsets of 0, 6.36, 8.25 and 16 um the
# grid builder could not join the rails in the bank channels.
set row_height [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_STRAP_LAYER_V)
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER_H) -width $::env(PDN_STRAP_WIDTH_H) \
  -pitch $::env(PDN_STRAP_PITCH_H) -offset [expr {$row_height / 2.0}]
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER_V) -width $::env(PDN_STRAP_WIDTH_V) \
  -pitch $::env(PDN_STRAP_PITCH_V) -offset [expr {$::env(PDN_STRAP_PITCH_V) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $::env(PDN_STRAP_LAYER_V)]
add_pdn_connect -grid core -layers [list $::env(PDN_STRAP_LAYER_H) $::env(PDN_STRAP_LAYER_V)]

# combining SRAMs: their Metal4 supply pins run north-south under the Metal5 straps of the core grid
define_pdn_grid -name buffers -macro -cells $::env(BUFFER_MACRO) -voltage_domains CORE
add_pdn_connect -grid buffers -layers [list Metal4 $::env(PDN_STRAP_LAYER_H)]

# banks: turned by a quarter, their Metal4 supply pins run east-west under the TopMetal1 straps of
# the core grid, which reach them by stacked vias
define_pdn_grid -name banks -macro -cells $::env(BANK_MACRO) -voltage_domains CORE
add_pdn_connect -grid banks -layers [list Metal4 $::env(PDN_STRAP_LAYER_V)]

file delete $report_dir/2_power_grid_failed_vias.rpt
pdngen -failed_via_report $report_dir/2_power_grid_failed_vias.rpt

# every supply pin of every SRAM must touch the grid
set report [open $report_dir/2_power_grid.rpt w]
foreach net {VDD VSS} {
  file delete $report_dir/2_power_grid_$net.rpt
  check_power_grid -net $net -error_file $report_dir/2_power_grid_$net.rpt
  if {[file exists $report_dir/2_power_grid_$net.rpt]} {
    error "power grid: $net has unconnected shapes, see $report_dir/2_power_grid_$net.rpt"
  }
}
foreach master [list $::env(BUFFER_MACRO) $::env(BANK_MACRO)] {
  foreach inst [macros_of $master] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "power grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      puts $report [format "%-44s %-10s %s" [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
close $report

save_stage 2_power_grid

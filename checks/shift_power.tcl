# Power and static drop of the routed layout in scan shift. Sign-off judges the functional workload
# only, so these figures stay estimates.
set report_file $::env(SHIFT_POWER_REPORT)
set work_dir [file dirname $report_file]
set activity_file $::env(SHIFT_ACTIVITY)
set supply $::env(TYP_SUPPLY)
set limit $::env(SHIFT_DROP_LIMIT_PCT)
set lines {}

foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
source [file join [file dirname [info script]] .. flow scenes.tcl]
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(FLOW_DIR)/final.spef
# the database holds the estimates' layer values; the grid is solved with the kit's resistances
set_kit_resistance
set block [ord::get_db_block]

# shift constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# activity of the shift window
if {![file exists $activity_file] || [file size $activity_file] == 0} {
  error "shift power: no activity in $activity_file"
}
set saif [open $activity_file]
set head [read $saif 4096]
close $saif
if {![regexp {\(TIMESCALE (\d+) (\w+)\)} $head -> scale unit] || ![regexp {\(DURATION (\d+)\)} $head -> duration]} {
  error "shift power: $activity_file has no TIMESCALE or DURATION"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set window_ns [expr {$duration * $scale * $unit_ns}]
set expected_ns [expr {$::env(SHIFT_WINDOW_CYCLES) * $::env(SHIFT_PERIOD_NS) + $::env(SHIFT_PERIOD_NS) / 4.0}]
if {abs($window_ns - $expected_ns) > 0.001} {
  error "shift power: the activity covers $window_ns ns, not the $expected_ns ns of the shift window"
}
read_saif -scope [string map {. /} $::env(SHIFT_ACTIVITY_SCOPE)] $activity_file
lappend lines [format "activity    %s, %.1f ns, %d shift cycles at %.1f ns" $activity_file $window_ns \
  $::env(SHIFT_WINDOW_CYCLES) $::env(SHIFT_PERIOD_NS)]

# Pins of the SRAM models have no activity of their own, because the simulator leaves cells with
# timing paths out of its activity file. Their inputs take the activity of their drivers, and their
# outputs rest, since test mode disables every SRAM. Any other pin without activity fails the run.
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
if {![regexp -line {^\s*saif\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
  error "shift power: no pin was annotated from $activity_file"
}
set unannotated 0
regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated
set sram_pins 0
set listing 0
foreach name [split $annotation \n] {
  set name [string trim $name]
  if {$name eq "Unannotated pins:"} {
    set listing 1
    continue
  }
  if {!$listing || $name eq ""} continue
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "shift power: $name has no activity from $activity_file"
  }
  incr sram_pins
}
if {$sram_pins != $unannotated} {
  error "shift power: $unannotated pins without activity reported, $sram_pins listed"
}
lappend lines [format "pins        %d annotated from the activity, %d without (SRAM pins), %.2f %% annotated" \
  $annotated $unannotated [expr {100.0 * $annotated / ($annotated + $unannotated)}]]

# power by group, in milliwatts
with_output_to_variable power_text { report_power -format json -digits 4 }
foreach {group key} {Total total Clock clock Sequential sequential Combinational combinational Macro macro} {
  set pattern [format {"%s": \{[^\}]*"total": ([-0-9.e+]+)} $group]
  if {![regexp $pattern $power_text -> watts]} {
    error "shift power: the power report has no $group group"
  }
  lappend lines [format "power       %-14s %8.2f mW" $key [expr {1000.0 * $watts}]]
}

# static drop with sign-off's feed points, each a square of the strap width
set feed [open $::env(SHIFT_FEED_POINTS)]
set feed_lines [split [read $feed] \n]
close $feed
set points [dict create]
set net ""
foreach line $feed_lines {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || $line eq {[power]}} continue
  if {[regexp {^sources\.(\w+) = \[$} $line -> net]} {
    dict set points $net {}
  } elseif {$net ne "" && [regexp {^\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
    if {$layer ne $::env(PDN_STRAP_LAYER_V)} {
      error "shift power: feed point on $layer, not on the block pins' $::env(PDN_STRAP_LAYER_V)"
    }
    dict lappend points $net [list $x $y]
  } elseif {$net ne "" && $line eq "\]"} {
    set net ""
  } else {
    error "shift power: unread line in $::env(SHIFT_FEED_POINTS): $line"
  }
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} volts [list $supply 0] {
  if {![dict exists $points $net] || [llength [dict get $points $net]] == 0} {
    error "shift power: no feed point for $net in $::env(SHIFT_FEED_POINTS)"
  }
  set sources [open $work_dir/$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $sources [format "%s, %s, %s, %s" {*}$point $::env(PDN_STRAP_WIDTH_V) $volts]
  }
  close $sources

  with_output_to_variable grid_text {
    analyze_power_grid -net $net -vsrc $work_dir/$net.vsrc -voltage_file $work_dir/$net.voltage.csv
  }
  puts $grid_text
  if {![regexp {Worstcase IR drop: ([-0-9.e+]+) V} $grid_text -> drop]} {
    error "shift power: no worst drop in the grid report of $net"
  }

  # place of the worst drop, from the voltage of every supply pin
  set worst ""
  set voltages [open $work_dir/$net.voltage.csv]
  gets $voltages
  while {[gets $voltages row] >= 0} {
    lassign [split $row ,] inst - - x y voltage
    set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $pin_drop > [lindex $worst 0]} {
      set worst [list $pin_drop $inst $x $y]
    }
  }
  close $voltages
  if {$worst eq ""} {
    error "shift power: $work_dir/$net.voltage.csv holds no pin"
  }

  if {abs([lindex $worst 0] - $drop) > max(0.01 * $drop, 1e-5)} {
    error "shift power: the worst pin of $net drops [lindex $worst 0] V, the grid report $drop V"
  }
  set drop [lindex $worst 0]
  set percent [expr {100.0 * $drop / $supply}]
  lappend lines [format "worst       %-4s %s at (%.1f, %.1f) um, %d feed points" $net {*}[lrange $worst 1 3] \
    [llength [dict get $points $net]]]
  lappend lines [format "drop        %-4s %6.2f mV %6.3f %% of %.2f V, limit %g %%: %s" $net [expr {1000.0 * $drop}] \
    $percent $supply $limit [expr {$percent <= $limit ? "PASS" : "FAIL"}]]
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

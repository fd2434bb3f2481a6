# Clock arrival at every register of the routed layout, at one corner (a session a corner), with
# the register's unit and whether a register gate or only the tree's buffers (free or behind the
# unit's gate) clock it. Read by checks/clock_spread.py.
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set gate_cell $::env(CLOCK_GATE_CELL)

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The cells on the clock path of a pin, nearest first, through buffers, inverters and clock gates
# (a gate is followed through its clock input, never its enable or test enable).
proc clock_path_cells {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend found $inst
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {GATE SCE}} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return $found
}

# early and late rising arrival of the clock at a pin
proc rise_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 5 $pin }
  if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    return [list $early $late]
  }
  error "clock spread: no rising clock arrival at [get_full_name $pin]"
}

set out [open $::env(CHECK_OUT) w]
puts $out "corner\t$::env(CHECK_CORNER)"
set rows 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "clock spread: $pin_name is not in the database"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    # the first clock gate on the way back from the register: a register gate makes the register
    # gated, with the number of tree cells between the gate and the register; a unit gate or none
    # leaves it on the tree's leaf buffers
    set kind buffers
    set between 0
    foreach cell [clock_path_cells $iterm] {
      if {[[$cell getMaster] getName] eq $gate_cell} {
        if {![string match u_gate_* [$cell getName]]} {
          set kind gates
        }
        break
      }
      incr between
    }
    if {$kind eq "buffers"} {
      set between -
    }
    lassign [rise_arrival $pin] early late
    puts $out [join [list register $clock_name $pin_name [unit_of $pin_name] $kind $between $early $late] \t]
    incr rows
  }
}
puts $out "registers\t$rows"
close $out
puts "clock spread: $rows registers at $::env(CHECK_CORNER) in $::env(CHECK_OUT)"

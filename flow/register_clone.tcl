# copies of flops over the fanout cap, sourced by place.tcl after the first global placement
set block [ord::get_db_block]

proc buffer_like {inst} {
  set lib_cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {![llength $lib_cell]} {
    return none
  }
  if {[get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  return none
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# sink pins behind a net through buffers and inverters, as {iterm inverted}, with the cells passed
proc fanout_tree {net inverted} {
  set sinks {}
  set cells {}
  if {[llength [$net getBTerms]]} {
    lappend sinks [list port $inverted]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [buffer_like $inst]
    if {$kind ne "none" && [output_net $inst] ne "NULL"} {
      lassign [fanout_tree [output_net $inst] [expr {$inverted ^ ($kind eq "inverter")}]] more passed
      lappend sinks {*}$more
      lappend cells $inst {*}$passed
    } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
      lappend sinks [list $iterm $inverted]
    }
  }
  list $sinks $cells
}

set cap $::env(FANOUT_CAP)
set over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm Q] eq "NULL"} continue
  set match 0
  foreach pattern $::env(FANOUT_CAP_UNITS) {
    if {[string match $pattern [$inst getName]]} {
      set match 1
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {!$match || $net eq "NULL"} continue
  set sinks [lindex [fanout_tree $net 0] 0]
  if {[llength $sinks] > $cap && [lsearch -index 0 $sinks port] < 0} {
    lappend over $inst
  }
}

# The buffers and inverters behind such a flop are taken out, its sink pins are split by location
# into groups within the cap, and each group past the first gets a copy of the flop at its centre.
# Sinks that an odd number of inverters fed get one new inverter for each group.
set copies 0
foreach inst $over {
  set net [[$inst findITerm Q] getNet]
  lassign [fanout_tree $net 0] sinks cells
  set inverter_master ""
  foreach cell $cells {
    if {[buffer_like $cell] eq "inverter"} {
      set inverter_master [$cell getMaster]
    }
  }

  # sinks sorted along the longer side of their spread and cut into equal groups
  set placed {}
  foreach sink $sinks {
    lappend placed [concat $sink [center_of [[lindex $sink 0] getInst]]]
  }
  set xs [lmap sink $placed { lindex $sink 2 }]
  set ys [lmap sink $placed { lindex $sink 3 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set groups [expr {int(ceil(double([llength $placed]) / $cap))}]
  set size [expr {int(ceil(double([llength $placed]) / $groups))}]
  set placed [lsort -real -index $axis $placed]

  foreach sink $placed {
    [lindex $sink 0] disconnect
  }
  foreach cell $cells {
    set cell_net [output_net $cell]
    odb::dbInst_destroy $cell
    if {$cell_net ne "NULL" && ![llength [$cell_net getITerms]]} {
      odb::dbNet_destroy $cell_net
    }
  }

  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    foreach sink $members {
      set x [expr {$x + [lindex $sink 2] / [llength $members]}]
      set y [expr {$y + [lindex $sink 3] / [llength $members]}]
    }
    if {$group == 0} {
      set group_net $net
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$group"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ne "SCD"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      # the net takes its own name: an instance and a net of one name clash in a flat netlist
      set group_net [odb::dbNet_create $block "[$inst getName]_copy${group}_q"]
      [$copy findITerm Q] connect $group_net
      $copy setLocation [dbu $x] [dbu $y]
      $copy setPlacementStatus PLACED
      incr copies
    }
    set inverted_net NULL
    foreach sink $members {
      lassign $sink iterm inverted
      if {!$inverted} {
        $iterm connect $group_net
        continue
      }
      if {$inverted_net eq "NULL"} {
        if {$inverter_master eq ""} {
          error "register copies: [$inst getName] has inverted sinks but no inverter"
        }
        set inverter [odb::dbInst_create $block $inverter_master "[$inst getName]_inverter$group"]
        set inverted_net [odb::dbNet_create $block "[$inst getName]_inverted$group"]
        foreach pin [$inverter getITerms] {
          if {[$pin isInputSignal]} {
            $pin connect $group_net
          } elseif {[$pin isOutputSignal]} {
            $pin connect $inverted_net
          }
        }
        $inverter setLocation [dbu $x] [dbu $y]
        $inverter setPlacementStatus PLACED
      }
      $iterm connect $inverted_net
    }
  }
}
global_connect
puts "register copies: [llength $over] flops over $cap sinks, $copies copies"

# the block as tables for cones.py: cells, pins, ports, masters and nets
proc write_tables {out} {
  set block [ord::get_db_block]
  file mkdir $out

  set cells [open $out/cells.tsv w]
  set pins [open $out/pins.tsv w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set box [$inst getBBox]
    puts $cells [join [list [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
      [um [$box yMax]] [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      puts $pins [join [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]] \t]
    }
  }
  close $cells
  close $pins

  set ports [open $out/ports.tsv w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set box [$bterm getBBox]
    puts $ports [join [list [$bterm getName] [$net getName] [$bterm getIoType] [um [$box xMin]] [um [$box yMin]]] \t]
  }
  close $ports

  # pin directions of every master, for the synthesized netlists
  set masters [open $out/masters.tsv w]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        puts $masters [join [list [$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]] \t]
      }
    }
  }
  close $masters

  set nets [open $out/nets.tsv w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    puts $nets [join [list [$net getName] [$net getSigType] [$net isDoNotTouch] [expr {[$net getWire] ne "NULL"}]] \t]
  }
  close $nets
  puts "tables: [llength [$block getInsts]] instances, [llength [$block getNets]] nets written to $out"
}

# nets whose pins differ from those in the tables of folder, or that are new, one name a line
proc write_changed_nets {folder file} {
  set block [ord::get_db_block]
  set before [dict create]
  set in [open $folder/pins.tsv]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] inst pin net
    dict lappend before $net "$inst/$pin"
  }
  close $in
  set in [open $folder/ports.tsv]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] port net
    dict lappend before $net "port/$port"
  }
  close $in
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    if {![dict exists $before $name] || [lsort [dict get $before $name]] ne [lsort $pins]} {
      lappend changed $name
    }
  }
  set out [open $file w]
  foreach name [lsort $changed] {
    puts $out $name
  }
  close $out
  return [llength $changed]
}

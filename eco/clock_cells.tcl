# Clock nets and the cells that drive them, and their places: revision B
# holds the clock trees as revision A built them.

# {nets cells}: the nets of signal type CLOCK and the cells that drive them
proc clock_nets_and_cells {block} {
  set nets {}
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  list $nets [lsort -unique $cells]
}

# a cell's place: location, orientation and master
proc clock_cell_place {inst} {
  concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

# name -> place of each named cell
proc record_clock_places {block names} {
  set places [dict create]
  foreach name $names {
    dict set places $name [clock_cell_place [$block findInst $name]]
  }
  return $places
}

# the named cells whose place differs from the record
proc changed_clock_cells {block places} {
  set changed {}
  dict for {name place} $places {
    if {[clock_cell_place [$block findInst $name]] ne $place} {
      lappend changed $name
    }
  }
  return $changed
}

# each moved cell back to its recorded location and orientation; returns
# how many moved. A changed master is left for changed_clock_cells to find.
proc restore_clock_places {block places} {
  set restored 0
  foreach name [changed_clock_cells $block $places] {
    set inst [$block findInst $name]
    lassign [dict get $places $name] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
  return $restored
}

# Manufacturability rules derived from the LEF data of the open database

# Core cells with at least this many signal pins, counting clock pins but not supply pins
proc masters_with_signal_pins {count} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr pins
        }
      }
      if {$pins >= $count} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# One empty site on each side of every cell with five or more signal pins
proc pad_dense_cells {} {
  set masters [masters_with_signal_pins 5]
  set_placement_padding -masters $masters -left 1 -right 1
  return [llength $masters]
}

# A non-default rule at the LEF's minimum width on every layer and twice its minimum spacing on the given layers
proc create_double_spacing_rule {name layers} {
  set tech [[ord::get_db] getTech]
  set spacings {}
  foreach layer $layers {
    lappend spacings $layer [ord::dbu_to_microns [expr {2 * [[$tech findLayer $layer] getSpacing]}]]
  }
  create_ndr -name $name -width {*1} -spacing $spacings
}

# Coordinates in um of every n-th track of a layer across the block, starting with the first
proc reserved_tracks {layer every} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$grid eq "NULL"} {
    error "reserved_tracks: $layer has no tracks"
  }
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index $every} {
    lappend reserved [ord::dbu_to_microns [lindex $tracks $index]]
  }
  return $reserved
}

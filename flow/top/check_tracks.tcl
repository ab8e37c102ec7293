# Fails when any shape on the reserved layer sits on a reserved track: signal
# wires and vias, supply wires and vias, and pins. Run on any stage's database
# as CHECK_DB.
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
lassign [reserved_centres] layer half centres
if {[llength $centres] == 0} {
  error "check_tracks: no reserved tracks recorded"
}
set offenders {}
set shapes 0

proc check_box {what low high} {
  global offenders shapes half centres
  incr shapes
  if {[on_reserved_track [um $low] [um $high] $half $centres]} {
    lappend offenders [format "%s at x %.3f to %.3f um" $what [um $low] [um $high]]
  }
}

# Boxes of a via on the layer, placed at the via's origin
proc via_boxes {via x} {
  global layer
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend found [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $found
}

# Supply wires and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach span [via_boxes $via [lindex [$box getViaXY] 0]] {
          check_box "[$net getName] via [$via getName]" {*}$span
        }
      } elseif {[[$box getTechLayer] getName] eq $layer} {
        check_box "[$net getName] supply wire" [$box xMin] [$box xMax]
      }
    }
  }
}

# Signal wires and vias
# The path iterator reuses its shape, so each is read at once.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach span [via_boxes $via [lindex [$shape getViaXY] 0]] {
          check_box "[$net getName] via" {*}$span
        }
      } elseif {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} {
        check_box "[$net getName] wire" [$shape xMin] [$shape xMax]
      }
    }
  }
}

# Pins of the block and of the macros
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer} {
        check_box "pin [$bterm getName]" [$box xMin] [$box xMax]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        set rect [$box getBox]
        $transform apply $rect
        check_box "[$inst getName]/[$mterm getName]" [$rect xMin] [$rect xMax]
      }
    }
  }
}

puts "check_tracks: $shapes shapes on $layer checked against [llength $centres] reserved tracks"
if {[llength $offenders]} {
  puts [join [lrange $offenders 0 19] \n]
  error "check_tracks: [llength $offenders] shapes on reserved $layer tracks"
}

# Trunk segments off their layers, for the trunk routing stage (flow/common/trunk_route.py) and the routing
# probes in scripts/probes

# Wire segments of a net as {layer x_min y_min x_max y_max}; vias are left out.
proc trunk_wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

# Segments of a trunk net that lie below the lowest trunk layer farther than pin_reach from the net's pins, or
# above the highest one, as {layer x_min y_min x_max y_max}.
proc trunk_offenders {net trunk_layers pin_reach} {
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
  set highest [[$tech findLayer [lindex $trunk_layers end]] getRoutingLevel]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  set offenders {}
  foreach segment [trunk_wire_segments $net] {
    lassign $segment layer x_min y_min x_max y_max
    set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
    set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
    if {$layer in $trunk_layers || $length <= 2 * $width} {
      continue
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $lowest} {
      set near 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x_min >= $px0 && $x_max <= $px1 && $y_min >= $py0 && $y_max <= $py1} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
    } elseif {$level <= $highest} {
      continue
    }
    lappend offenders $segment
  }
  return $offenders
}

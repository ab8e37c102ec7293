# Manufacturability rules of a routed level, run as openroad -exit with CHECK_LEVEL and CHECK_DB

source [file join [file dirname [info script]] .. flow common clock.tcl]
source [file join [file dirname [info script]] .. flow common lef_rules.tcl]

set level $::env(CHECK_LEVEL)
set trunk_layers [dict get {lane {M4 M5} top {M6 M7}} $level]
set clock_ports [dict get {lane {clk} top {clk apb_pclk}} $level]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc verdict {name errors} {
  if {[llength $errors]} {
    puts "FAIL $name"
    foreach error [lrange $errors 0 9] {
      puts "  $error"
    }
    if {[llength $errors] > 10} {
      puts "  ... [expr {[llength $errors] - 10}] more"
    }
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

proc is_empty_site {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Cells by row, sorted by x, as {x_min x_max inst}
proc row_occupancy {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  return $rows
}

source [file join [file dirname [info script]] .. flow common wire_boxes.tcl]

# For the check's own test, one padded cell moves onto the one-site filler on its right and abuts the next cell.
if {[info exists ::env(CHECK_ABUT)]} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set dense [masters_with_signal_pins 5]
  set moved 0
  dict for {y cells} [row_occupancy] {
    for {set index 0} {$index + 2 < [llength $cells] && !$moved} {incr index} {
      lassign [lindex $cells $index] - right inst
      lassign [lindex $cells [expr {$index + 1}]] filler_left filler_right filler
      lassign [lindex $cells [expr {$index + 2}]] next_left - next
      if {[[$inst getMaster] getName] in $dense && [is_empty_site [$filler getMaster]] &&
          $filler_right - $filler_left == $site && $filler_right == $next_left && ![is_empty_site [$next getMaster]]} {
        odb::dbInst_destroy $filler
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site}] $y
        puts "check_rules: [$inst getName] moved one site east to abut [$next getName]"
        set moved 1
      }
    }
    if {$moved} {
      break
    }
  }
}

# For the check's own test, the first trunk net gets a 5 um segment on M3 beside its first pin.
if {[info exists ::env(CHECK_TRUNK_DETOUR)]} {
  set net [lindex [clock_trunk_nets [lindex $clock_ports 0]] 0]
  set iterm [lindex [$net getITerms] 0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  $encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + [ord::microns_to_dbu 5.0]}] $y
  $encoder end
  puts "check_rules: [$net getName] given a 5 um segment on M3"
}

# For the check's own test, a supply wire is drawn along the middle reserved track.
if {[info exists ::env(CHECK_TRACK_SHAPE)]} {
  set value [[odb::dbStringProperty_find $block reserved_tracks] getValue]
  set layer [[[ord::get_db] getTech] findLayer [lindex $value 0]]
  set centres [lsort -real [lrange $value 1 end]]
  set centre [ord::microns_to_dbu [lindex $centres [expr {[llength $centres] / 2}]]]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
      break
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] \
    [expr {[$die yMin] + [ord::microns_to_dbu 10.0]}] STRIPE
  puts "check_rules: [$net getName] given a 10 um strap on [$layer getName] along a reserved track"
}

# Clock trunks on their layers
# A trunk net's wire segments must lie on the trunk layers. Vias and the via landings at the pins, which carry no
# segment of their own, may pass through the layers below. The cells' pins are on M1, so the router drops from
# the trunk to each pin through the layers below, and where the pin's access point is off the via stack it
# adds a short jog there (up to 0.495 um on M3 on the first routed lane). A segment below the trunk layers
# therefore passes when it lies wholly within 1 um of a pin of its own net; any other segment off the trunk
# layers, and any segment above them, fails.
set pin_reach [ord::microns_to_dbu 1.0]
proc near_own_pin {net x_min y_min x_max y_max} {
  global pin_reach
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x_min >= [$box xMin] - $pin_reach && $x_max <= [$box xMax] + $pin_reach &&
        $y_min >= [$box yMin] - $pin_reach && $y_max <= [$box yMax] + $pin_reach} {
      return 1
    }
  }
  return 0
}
set tech [[ord::get_db] getTech]
set lowest_trunk [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set errors {}
set checked 0
set pin_jogs 0
foreach port $clock_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend errors "no clock port $port"
    continue
  }
  foreach net [clock_trunk_nets $port] {
    incr checked
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend errors "[$net getName] is not routed"
      continue
    }
    set off {}
    foreach box [wire_boxes $wire] {
      lassign $box layer kind x_min y_min x_max y_max
      if {$kind eq "via"} {
        continue
      }
      set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
      set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
      if {$layer ni $trunk_layers && $length > 2 * $width} {
        if {[[$tech findLayer $layer] getRoutingLevel] < $lowest_trunk &&
            [near_own_pin $net $x_min $y_min $x_max $y_max]} {
          incr pin_jogs
          continue
        }
        if {![dict exists $off $layer] || [dict get $off $layer] < $length} {
          dict set off $layer $length
        }
      }
    }
    dict for {layer length} $off {
      lappend errors [format "%s has a %.3f um segment on %s" [$net getName] [um $length] $layer]
    }
  }
}
puts "check_rules: $pin_jogs segments below [lindex $trunk_layers 0] lie within 1 um of their nets' pins"
verdict "trunks: $checked clock trunk nets of $clock_ports on [join $trunk_layers -]" $errors

# For the check's own test, a signal net gets a wire beside the first trunk segment, one minimum spacing away.
if {[info exists ::env(CHECK_TRUNK_NEIGHBOUR)]} {
  set placed 0
  foreach net [clock_trunk_nets [lindex $clock_ports 0]] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $wire] {
      lassign $box layer kind x_min y_min x_max y_max
      if {$kind ne "wire" || $layer ni $trunk_layers || [near_own_pin $net $x_min $y_min $x_max $y_max]} {
        continue
      }
      set tech_layer [[[ord::get_db] getTech] findLayer $layer]
      set step [expr {[$tech_layer getWidth] + [$tech_layer getSpacing]}]
      set encoder [odb::dbWireEncoder]
      foreach victim [$block getNets] {
        if {[$victim getSigType] eq "SIGNAL" && [$victim getWire] ne "NULL"} {
          break
        }
      }
      $encoder append [$victim getWire]
      $encoder newPath $tech_layer ROUTED
      if {$x_max - $x_min >= $y_max - $y_min} {
        set y [expr {($y_min + $y_max) / 2 + $step}]
        $encoder addPoint $x_min $y
        $encoder addPoint $x_max $y
      } else {
        set x [expr {($x_min + $x_max) / 2 + $step}]
        $encoder addPoint $x $y_min
        $encoder addPoint $x $y_max
      }
      $encoder end
      puts "check_rules: [$victim getName] given a wire on $layer one spacing beside [$net getName]"
      set placed 1
      break
    }
    if {$placed} {
      break
    }
  }
}

# Trunk spacing
# A trunk segment on the trunk layers keeps twice the layer's minimum spacing from every other net's shape on
# that layer, as its non-default rule asks. Segments within 1 um of a pin of their own net, where the router
# drops to the pin, are left out, as in the layer rule above. Trunk segments go into 2 um buckets.
set bucket [ord::microns_to_dbu 2.0]
set trunk_segments {}
set buckets {}
foreach port $clock_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    continue
  }
  foreach net [clock_trunk_nets $port] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $wire] {
      lassign $box layer kind x_min y_min x_max y_max
      if {$kind ne "wire" || $layer ni $trunk_layers} {
        continue
      }
      if {[near_own_pin $net $x_min $y_min $x_max $y_max]} {
        continue
      }
      set index [llength $trunk_segments]
      lappend trunk_segments [list $net $layer $x_min $y_min $x_max $y_max]
      for {set bx [expr {$x_min / $bucket}]} {$bx <= $x_max / $bucket} {incr bx} {
        for {set by [expr {$y_min / $bucket}]} {$by <= $y_max / $bucket} {incr by} {
          dict lappend buckets "$layer $bx $by" $index
        }
      }
    }
  }
}
set required {}
foreach layer $trunk_layers {
  dict set required $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}]
}

# Every other shape on the trunk layers: routed wires and vias, supply wires and vias, and macro pins and
# obstructions
set others {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [wire_boxes $wire] {
      lassign $box layer kind x_min y_min x_max y_max
      if {$layer in $trunk_layers} {
        lappend others [list $net [$net getName] $layer $x_min $y_min $x_max $y_max]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] in $trunk_layers} {
            lappend others [list $net [$net getName] [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] \
              [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $trunk_layers} {
        lappend others [list $net [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set placed [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "check_rules: [$inst getName] stands $orient"
  }
  set shapes {}
  foreach obstruction [$master getObstructions] {
    lappend shapes [list NULL "[$inst getName] obstruction" $obstruction]
  }
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$iterm getNet] "[$inst getName]/[[$iterm getMTerm] getName]" $box]
      }
    }
  }
  foreach entry $shapes {
    lassign $entry net what box
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $trunk_layers} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
    }
    lappend others [list $net $what [[$box getTechLayer] getName] [expr {[$placed xMin] + $x_min}] \
      [expr {[$placed yMin] + $y_min}] [expr {[$placed xMin] + $x_max}] [expr {[$placed yMin] + $y_max}]]
  }
}

set errors {}
set close_nets {}
set compared 0
foreach entry $others {
  lassign $entry net what layer x_min y_min x_max y_max
  set reach [dict get $required $layer]
  set seen {}
  for {set bx [expr {($x_min - $reach) / $bucket}]} {$bx <= ($x_max + $reach) / $bucket} {incr bx} {
    for {set by [expr {($y_min - $reach) / $bucket}]} {$by <= ($y_max + $reach) / $bucket} {incr by} {
      if {![dict exists $buckets "$layer $bx $by"]} {
        continue
      }
      foreach index [dict get $buckets "$layer $bx $by"] {
        if {[dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign [lindex $trunk_segments $index] trunk - tx_min ty_min tx_max ty_max
        if {$trunk eq $net} {
          continue
        }
        incr compared
        set dx [expr {max($tx_min - $x_max, $x_min - $tx_max, 0)}]
        set dy [expr {max($ty_min - $y_max, $y_min - $ty_max, 0)}]
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$gap < $reach} {
          dict set close_nets [$trunk getName] 1
          lappend errors [format "%s on %s at (%.3f, %.3f) lies %.3f um from %s (needs %.3f)" [$trunk getName] $layer \
            [um $tx_min] [um $ty_min] [expr {$gap / [$tech getDbUnitsPerMicron]}] $what [um $reach]]
        }
      }
    }
  }
}
puts "check_rules: [llength $trunk_segments] trunk segments compared $compared times with [llength $others] other shapes"
verdict "trunk spacing: [llength $trunk_segments] segments at twice the minimum spacing on [join $trunk_layers -],\
  [dict size $close_nets] nets closer" $errors

# Padding
# Every cell with five or more signal pins keeps one empty site on each side. Filler counts as empty, and a row's
# end needs no site.
set errors {}
set dense [masters_with_signal_pins 5]
set padded 0
dict for {y cells} [row_occupancy] {
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] left right inst
    if {[[$inst getMaster] getName] ni $dense} {
      continue
    }
    incr padded
    foreach side {-1 1} {
      set neighbour [expr {$index + $side}]
      if {$neighbour < 0 || $neighbour >= $count} {
        continue
      }
      lassign [lindex $cells $neighbour] other_left other_right other
      set touches [expr {$side < 0 ? $other_right >= $left : $other_left <= $right}]
      if {$touches && ![is_empty_site [$other getMaster]]} {
        lappend errors [format "%s at %.3f %.3f abuts %s" [$inst getName] [um $left] [um $y] [$other getName]]
      }
    }
  }
}
verdict "padding: $padded cells with five or more signal pins have an empty site on each side" $errors

# Reserved tracks
# The top's floorplan records its reserved tracks on the block. A level without them has none to keep free.
set property [odb::dbStringProperty_find $block reserved_tracks]
if {$property eq "NULL"} {
  puts "PASS reserved tracks: none recorded on [$block getName]"
} else {
  set value [$property getValue]
  set layer [lindex $value 0]
  set half [expr {[um [[[[ord::get_db] getTech] findLayer $layer] getWidth]] / 2}]
  set centres [lsort -real [lrange $value 1 end]]
  set errors {}
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq $layer} {
              set x [lindex [$box getViaXY] 0]
              lappend boxes [list "[$net getName] via" [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list "[$net getName] supply wire" [$box xMin] [$box xMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $wire] {
      lassign $box box_layer kind x_min - x_max
      if {$box_layer eq $layer} {
        lappend boxes [list "[$net getName] $kind" $x_min $x_max]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list "pin [$bterm getName]" [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach entry $boxes {
    lassign $entry what low high
    set low [um $low]
    set high [um $high]
    set index [expr {max([lsearch -sorted -real -bisect $centres [expr {$low - $half}]], 0)}]
    for {} {$index < [llength $centres]} {incr index} {
      set centre [lindex $centres $index]
      if {$centre - $half >= $high} {
        break
      }
      if {$centre + $half > $low} {
        lappend errors [format "%s at x %.3f to %.3f um" $what $low $high]
        break
      }
    }
  }
  verdict "reserved tracks: [llength $boxes] shapes on $layer clear of [llength $centres] reserved tracks" $errors
}

if {$failures} {
  error "check_rules: $failures of the rules fail"
}

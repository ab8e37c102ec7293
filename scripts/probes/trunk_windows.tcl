# Probe, not in the flow: trunk segments off their layers, routed again inside obstruction windows
#
# Each trunk segment below the trunk layers and more than 1 um from a pin of its net gets a routing obstruction
# on the layer just below the trunk layers, over a window round it that keeps clear of the net's pins. The
# trunk net and every other signal net with a shape in a window are routed again, and the windows are removed
# at the end. Results are in the run record on the trunk layer rule.

source [file join [file dirname [info script]] .. .. flow common clock.tcl]

source [file join [file dirname [info script]] .. .. flow common trunk_segments.tcl]

# A window round an offending segment on the layer just below the trunk layers: margin across the segment and
# along it, cut back so that it keeps pin_clear from every pin of the net. A segment lower still is reached only
# through that layer, so its window goes there too; the layers below it, where the cells' pins are reached,
# stay open.
proc trunk_window {net segment margin pin_clear window_layer} {
  lassign $segment - x_min y_min x_max y_max
  set layer $window_layer
  set wx0 [expr {$x_min - $margin}]
  set wy0 [expr {$y_min - $margin}]
  set wx1 [expr {$x_max + $margin}]
  set wy1 [expr {$y_max + $margin}]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set px0 [expr {[$box xMin] - $pin_clear}]
    set py0 [expr {[$box yMin] - $pin_clear}]
    set px1 [expr {[$box xMax] + $pin_clear}]
    set py1 [expr {[$box yMax] + $pin_clear}]
    if {$px1 <= $wx0 || $px0 >= $wx1 || $py1 <= $wy0 || $py0 >= $wy1} {
      continue
    }
    # Cut the window back on the side where the pin stands, along the axis with the larger gap.
    set gap_x [expr {$px0 >= $x_max ? $px0 - $x_max : ($px1 <= $x_min ? $x_min - $px1 : -1)}]
    set gap_y [expr {$py0 >= $y_max ? $py0 - $y_max : ($py1 <= $y_min ? $y_min - $py1 : -1)}]
    if {$gap_x >= $gap_y && $gap_x >= 0} {
      if {$px0 >= $x_max} { set wx1 [expr {min($wx1, $px0)}] } else { set wx0 [expr {max($wx0, $px1)}] }
    } elseif {$gap_y >= 0} {
      if {$py0 >= $y_max} { set wy1 [expr {min($wy1, $py0)}] } else { set wy0 [expr {max($wy0, $py1)}] }
    }
  }
  return [list $layer $wx0 $wy0 $wx1 $wy1]
}

# Signal nets other than the given ones with a shape on the layer inside one of the windows
proc nets_in_windows {layer windows skip} {
  set found {}
  set skipped {}
  foreach net $skip {
    dict set skipped [$net getName] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $skipped [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
              set hit 1
              break
            }
          }
          if {$hit} break
        }
        if {$hit} break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Repair rounds on the open database. Returns the number of offending segments left.
proc repair_trunk_layers {ports trunk_layers rounds margin iterations drc_report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set pin_reach [ord::microns_to_dbu 1.0]
  set pin_clear [ord::microns_to_dbu 0.5]
  set margin [ord::microns_to_dbu $margin]
  set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
  set window_layer [[$tech findRoutingLayer [expr {$lowest - 1}]] getName]
  set trunks {}
  foreach port $ports {
    lappend trunks {*}[clock_trunk_nets $port]
  }
  set obstructions {}
  set left 0
  for {set round 1} {1} {incr round} {
    set nets {}
    set left 0
    foreach net $trunks {
      set offenders [trunk_offenders $net $trunk_layers $pin_reach]
      if {![llength $offenders]} {
        continue
      }
      incr left [llength $offenders]
      lappend nets $net
      foreach segment $offenders {
        lassign [trunk_window $net $segment $margin $pin_clear $window_layer] layer x0 y0 x1 y1
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
        puts [format "trunk_windows: round %d, %s segment %.3f,%.3f-%.3f,%.3f on %s, window on %s %.3f,%.3f-%.3f,%.3f" \
          $round [$net getName] {*}[lmap v [lrange $segment 1 end] {ord::dbu_to_microns $v}] [lindex $segment 0] $layer \
          {*}[lmap v [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $v}]]
      }
    }
    puts "trunk_windows: round $round, [llength $nets] of [llength $trunks] trunk nets have $left segments off\
      [join $trunk_layers -]"
    if {!$left || $round > $rounds} {
      break
    }
    # Other signal nets with a wire or via landing on the window layer inside a window are routed again with
    # the trunks, round the windows.
    set windows {}
    foreach obstruction $obstructions {
      set box [$obstruction getBBox]
      lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set others [nets_in_windows $window_layer $windows $trunks]
    puts "trunk_windows: round $round, [llength $others] other nets cross the windows on $window_layer"
    foreach net [concat $nets $others] {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1
    puts "trunk_windows: round $round, [detailed_route_num_drvs] markers after detailed route"
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trunk_windows: [llength $obstructions] windows removed"
  return $left
}

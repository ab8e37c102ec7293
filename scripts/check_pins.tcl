# Pin edges and layers of a placed level, run as openroad -exit with CHECK_LEVEL and CHECK_DB

set level $::env(CHECK_LEVEL)
set source $::env(CHECK_DB)
if {![file exists $source]} {
  puts "check_pins: FAIL no database $source"
  exit 1
}
read_db $source
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set errors {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc where {shape} {
  return [format "%s at %.3f %.3f" [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]]]
}

proc level_of {layer_name} {
  return [[[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel]
}

# The edges a shape touches
proc edges {shape} {
  global die
  set found {}
  if {[$shape xMin] == [$die xMin]} { lappend found west }
  if {[$shape xMax] == [$die xMax]} { lappend found east }
  if {[$shape yMax] == [$die yMax]} { lappend found north }
  if {[$shape yMin] == [$die yMin]} { lappend found south }
  return $found
}

proc inside {shape} {
  global die
  return [expr {[$shape xMin] > [$die xMin] && [$shape xMax] < [$die xMax] &&
                [$shape yMin] > [$die yMin] && [$shape yMax] < [$die yMax]}]
}

# Signal ports with their pin shapes
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach pin [$bterm getBPins] {
    lappend shapes {*}[$pin getBoxes]
  }
  if {![llength $shapes]} {
    lappend errors "[$bterm getName] has no pin shape"
    continue
  }
  dict set ports [$bterm getName] $shapes
}
if {![dict size $ports]} {
  puts "check_pins: FAIL $source has no signal port"
  exit 1
}

switch $level {
  top {
    # Each port by the edge that the chip's data flow expects (integration notes, table of
    # edges). The first pattern that matches a port decides.
    set rules {
      recon_in_*  west
      recon_out_* east
      coef_*      north
      cmd_*       north
      rate_*      south
      apb_*       south
      clk         south
      rst_n       south
      scan_*      south
    }
    set clock_layer M7
    set top_level [level_of M7]
    set counts {}
    dict for {name shapes} $ports {
      set edge ""
      foreach {pattern rule_edge} $rules {
        if {[string match $pattern $name]} {
          set edge $rule_edge
          break
        }
      }
      if {$edge eq ""} {
        lappend errors "$name matches no edge rule"
        continue
      }
      dict incr counts $edge
      foreach shape $shapes {
        set layer [[$shape getTechLayer] getName]
        if {$edge ni [edges $shape]} {
          lappend errors "$name ([where $shape]) is not on the $edge edge"
        }
        if {$name eq "clk" && $layer ne $clock_layer} {
          lappend errors "clk is on $layer, not on $clock_layer"
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
          lappend errors "$name is on $layer, above the block's signal layers"
        }
      }
    }
    set summary [join [lmap edge {west east north south} {
      format "%d %s" [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}] $edge
    }] ", "]
    set title "pins of [dict size $ports] ports on their edges ($summary), clk on $clock_layer"
  }
  lane {
    # Interface pins on M2 or M4 at the east edge, inside the window between the east
    # column's macros, and the clock on M5 inside the outline behind the window.
    set pin_layers {M2 M4}
    set clock_layer M5
    set east_boxes {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [$box xMax] == [$core xMax]} {
        lappend east_boxes [list [$box yMin] [$box yMax]]
      }
    }
    if {![llength $east_boxes]} {
      puts "check_pins: FAIL no macro on the east edge of the core, so the pin window is not defined"
      exit 1
    }
    set gap 0
    set previous [$core yMin]
    foreach box [concat [lsort -integer -index 0 $east_boxes] [list [list [$core yMax] [$core yMax]]]] {
      lassign $box bottom top
      if {$bottom - $previous > $gap} {
        set gap [expr {$bottom - $previous}]
        set window_bottom $previous
        set window_top $bottom
      }
      set previous [expr {max($previous, $top)}]
    }
    dict for {name shapes} $ports {
      foreach shape $shapes {
        set layer [[$shape getTechLayer] getName]
        set within [expr {[$shape yMin] >= $window_bottom && [$shape yMax] <= $window_top}]
        if {$name eq "clk"} {
          if {$layer ne $clock_layer || ![inside $shape] || !$within} {
            lappend errors "clk ([where $shape]) is not on $clock_layer inside the outline behind the window"
          }
        } elseif {$layer ni $pin_layers || [edges $shape] ne "east" || !$within} {
          lappend errors "$name ([where $shape]) is not on $pin_layers at the east edge within the window"
        }
      }
    }
    set title [format "pins of %d ports on %s in the east window %.1f to %.1f um, clk on %s inside" \
      [dict size $ports] $pin_layers [um $window_bottom] [um $window_top] $clock_layer]
  }
  default {
    puts "check_pins: FAIL no pin rules for level $level"
    exit 1
  }
}

# Verdict
if {[llength $errors]} {
  puts "check_pins: FAIL $title"
  foreach error [lrange $errors 0 19] {
    puts "  $error"
  }
  if {[llength $errors] > 20} {
    puts "  ... [expr {[llength $errors] - 20}] more"
  }
  exit 1
}
puts "check_pins: PASS $title"

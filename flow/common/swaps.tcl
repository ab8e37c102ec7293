# Threshold-voltage swaps for the ECO stages of both levels (flow/lane/eco.tcl and flow/top/eco.tcl)
#
# The flavours of an ASAP7 cell (L, R, SL) share their layout, so a swap keeps every cell in its place and every
# wire as it is, and the extracted parasitics of the final database still hold.

proc faster_flavour {cell} {
  if {[regexp {^(.+_ASAP7_75t_)(L|R)$} $cell -> stem]} {
    return ${stem}SL
  }
  return ""
}

# The leaf cell that drives an output pin, or nothing for a register, clock gate, macro or partition
proc leaf_driver {pin} {
  if {[get_property $pin direction] ne "output"} {
    return ""
  }
  set inst [get_cells -quiet -of_objects $pin]
  if {![llength $inst] || [get_property $inst is_hierarchical]} {
    return ""
  }
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|ICG|senna_lane|fakeram|fakeregfile)} $cell]} {
    return ""
  }
  return $inst
}

# Each cell that drives a pin on a path with less than slack_target ps of setup slack moves to SLVT, path by
# path from the worst, for up to rounds rounds. Returns the number of cells moved. (repair_timing with the
# swap as its only move stopped the program in the global router's callback on the routed database.)
proc setup_swaps {slack_target rounds label} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # The cells of this round's failing paths are gathered first, since the swaps change the paths.
    set cells {}
    foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $slack_target] {
      foreach point [get_property $end points] {
        set inst [leaf_driver [get_property $point pin]]
        if {$inst eq ""} continue
        set faster [faster_flavour [get_property $inst ref_name]]
        if {$faster ne ""} {
          dict set cells [get_full_name $inst] $faster
        }
      }
    }
    if {![dict size $cells]} break
    dict for {name faster} $cells {
      replace_cell [get_cells $name] $faster
      puts "$label: $name to $faster for setup"
    }
    incr swaps [dict size $cells]
  }
  return $swaps
}

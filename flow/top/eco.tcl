# Top ECO on the final database: threshold-voltage swaps only
#
# The flavours of an ASAP7 cell (L, R, SL) share their layout, so a swap
# keeps every cell in its place and every wire as it is, and the extracted
# parasitics of the final database still hold. The stage reads the final
# database with its parasitics at the slow and fast corners, and then:
#   1. hold: the driver of a register's data pin on a path that misses hold
#      moves one flavour slower where setup allows;
#   2. setup: each cell on a path that misses setup moves to its SLVT flavour;
#   3. slew: the driver of any pin within 5% of the slew limit moves to its
#      SLVT flavour, as in the lane's ECO stage.
# The database, DEF and netlist are written again. Pins left over the slew
# limit and setup and hold misses left are reported, and sign-off judges
# them.

source [file join [file dirname [info script]] settings.tcl]

read_db [file join $build 6_final.odb]
read_corners {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build 6_final.spef]
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
# The resizer wants wire values even where the parasitics are read in.
set_kit_rc
set block [ord::get_db_block]

proc timing_line {label} {
  puts [format "eco: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
timing_line before

source [file join $common swaps.tcl]
# 1. Hold
# The cell that drives a register's data pin on a path that misses hold
# moves one flavour slower (SL to L, L to R), where the setup slack at its
# output is at least 40 ps, and moves back if that slack then falls under
# 10 ps. This comes first: on a trial the timer stopped on its graph when
# asked for hold paths after the setup swaps.
proc slower_flavour {cell} {
  if {[regexp {^(.+_ASAP7_75t_)SL$} $cell -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.+_ASAP7_75t_)L$} $cell -> stem]} {
    return ${stem}R
  }
  return ""
}
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  # The endpoints' names come first: a slack query refreshes the timer and leaves the found paths stale.
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0 \
      -sort_by_slack] {
    lappend endpoints [get_full_name [$end pin]]
  }
  set cells {}
  foreach name $endpoints {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [leaf_driver $driver]
    if {$inst eq ""} continue
    set slower [slower_flavour [get_property $inst ref_name]]
    if {$slower eq ""} continue
    set setup_slack [get_property $driver slack_max]
    if {$setup_slack eq "" || $setup_slack < 40.0} continue
    dict set cells [get_full_name $inst] [list [get_property $inst ref_name] $slower [get_full_name $driver]]
  }
  if {![dict size $cells]} break
  set changed 0
  dict for {name entry} $cells {
    lassign $entry cell slower driver
    replace_cell [get_cells $name] $slower
    if {[get_property [get_pins $driver] slack_max] < 10.0} {
      replace_cell [get_cells $name] $cell
    } else {
      incr changed
    }
  }
  incr hold_swaps $changed
  if {!$changed} break
}
puts "eco: $hold_swaps cells moved one flavour slower for hold"
timing_line "after the hold swaps"

# 2. Setup
# Each cell that drives a pin on a path that misses setup moves to SLVT, path
# by path from the worst, while the path still misses (flow/common/swaps.tcl).
set setup_swaps [setup_swaps 0 4 eco]
puts "eco: $setup_swaps cells moved to SLVT for setup"
timing_line "after the setup swaps"

# Where setup still misses with every logic cell in SLVT, the registers and
# clock gates at the paths' ends move too: a clock gate's setup in SLVT is
# about 20 ps less than in RVT, and a register's clock to output is shorter.
# They go back together if the worst hold slack then falls below zero.
set ends_cells {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set points [get_property $end points]
  foreach pin [list [get_property [lindex $points 0] pin] [$end pin]] {
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] != 1 || [get_property $inst is_hierarchical]} continue
    set cell [get_property $inst ref_name]
    if {![regexp {^(SDF|ICG)} $cell]} continue
    set faster [faster_flavour $cell]
    if {$faster ne "" && [llength [get_lib_cells -quiet */$faster]]} {
      dict set ends_cells [get_full_name $inst] [list $cell $faster]
    }
  }
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
dict for {name entry} $ends_cells {
  replace_cell [get_cells $name] [lindex $entry 1]
}
if {[dict size $ends_cells] && [sta::time_sta_ui [sta::worst_slack_cmd min]] < min(0.0, $hold_before)} {
  dict for {name entry} $ends_cells {
    replace_cell [get_cells $name] [lindex $entry 0]
  }
  puts "eco: [dict size $ends_cells] registers and clock gates at failing paths' ends stay, since hold would fail"
} else {
  dict for {name entry} $ends_cells {
    puts "eco: $name [lindex $entry 0] [lindex $entry 1] at a failing path's end"
  }
  puts "eco: [dict size $ends_cells] registers and clock gates at failing paths' ends moved to SLVT"
}
timing_line "after the swaps at the paths' ends"

# 3. Slew
set limit 320.0
set_max_transition [expr {0.95 * $limit}] [current_design]
set slew_swaps {}
set stuck {}
for {set round 1} {$round <= 3} {incr round} {
  set lines [with_output_to_variable report {report_check_types -max_slew -violators}]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unparsed line in the slew report: $line"
    }
  }
  if {![llength $pins]} break
  set changed 0
  foreach name [lsort -unique $pins] {
    if {[string first / $name] < 0} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set driver {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    } else {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        error "eco: $name found [llength $pin] times"
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
    }
    if {[llength $driver] != 1} {
      dict set stuck $name "no single driver"
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst is_hierarchical]} {
      dict set stuck $name "driven from inside a lane"
      continue
    }
    if {[dict exists $slew_swaps [get_full_name $inst]]} continue
    set cell [get_property $inst ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $cell -> stem]} {
      dict set stuck $name "driver [get_full_name $inst] is $cell"
      continue
    }
    replace_cell $inst ${stem}SL
    dict set slew_swaps [get_full_name $inst] "$cell ${stem}SL for $name"
    incr changed
  }
  if {!$changed} break
}
set_max_transition $limit [current_design]
dict for {inst change} $slew_swaps {
  puts "eco: $inst $change"
}
puts "eco: [dict size $slew_swaps] drivers moved to SLVT for slew"
dict for {name reason} $stuck {
  puts "eco: $name stays within 5% of the slew limit: $reason"
}
set lines [with_output_to_variable report {report_check_types -max_slew -violators}]
set over 0
foreach line [split $report "\n"] {
  if {[regexp {VIOLATED} $line]} {
    puts "eco: still over the limit: $line"
    incr over
  }
}
# Pins left over the limit are listed for sign-off to judge; the stage goes on, so that the GDS and views
# follow.
puts "eco: $over pins over the slew limit after the swaps"
timing_line after

write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

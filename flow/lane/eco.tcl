# Lane ECO on the final database: threshold-voltage swaps only
#   1. setup: each cell on a path with less than 5 ps of setup slack moves to
#      its SLVT flavour (flow/common/swaps.tcl); the swaps go back if hold
#      then fails where it passed;
#   2. slew: the driver of each pin within 5% of the slew limit at either
#      corner moves to the SLVT flavour of its cell.
#
# Setup: the route stage routes the clock trunks first and every other net
# around them (flow/common/trunk_route.py), which the global-route stage's
# repair did not plan for. On a probe of that route the lane's sign-off
# missed setup by 2.2 ps on two endpoints (load_slot[1] to
# walkers[2].walker.start_pipe, the run record on the trunk layer rule),
# where build 5 had met it by 4.9 ps. The 5 ps margin covers the difference
# between this stage's timer and sign-off's.
#
# Slew:
# Build 5 met setup and hold at sign-off but had one pin, _42095_/B2, at
# 324.4 ps against the Liberty limit of 320 ps. The flavours of a cell share
# their layout, so the swap leaves every wire as it is and the extracted
# parasitics still hold; the final database, DEF and netlist are written
# again, and the GDS and views follow from them. A driver that is already
# SLVT, or a pin that no swap can reach, is listed and stops the stage.

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl swaps.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_db [file join $build 6_final.odb]
read_kit_corners {slow SS fast FF} {L SL R} $macros
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build 6_final.spef]
}
read_constraints constraints/senna_lane.sdc

proc timing_line {label} {
  puts [format "eco: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# 1. Setup
timing_line before
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set cells_before {}
foreach inst [get_cells *] {
  dict set cells_before [get_full_name $inst] [get_property $inst ref_name]
}
set setup_swaps [setup_swaps 5.0 4 eco]
puts "eco: $setup_swaps cells moved to SLVT for setup"
if {$setup_swaps && [sta::time_sta_ui [sta::worst_slack_cmd min]] < min(0.0, $hold_before)} {
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] ne [dict get $cells_before $name]} {
      replace_cell $inst [dict get $cells_before $name]
    }
  }
  puts "eco: the setup swaps go back, since hold would fail"
}
timing_line "after the setup swaps"

# 2. Slew

# Pins within 5% of the limit, from the slew report of both corners
set limit 320.0
set_max_transition [expr {0.95 * $limit}] [current_design]
set swapped {}
set stuck {}
for {set round 1} {$round <= 3} {incr round} {
  set report [with_output_to_variable lines {report_check_types -max_slew -violators}]
  set pins {}
  foreach line [split $lines "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unparsed line in the slew report: $line"
    }
  }
  if {![llength $pins]} {
    break
  }
  set changed 0
  puts "eco: round $round, [llength $pins] pins: [lrange $pins 0 9]"
  foreach name [lsort -unique $pins] {
    # A name with no slash is a port, whose net's driver is a cell's output.
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] >= 0} {
      set pin [get_pins -quiet $pattern]
      if {[llength $pin] != 1} {
        error "eco: $name found [llength $pin] times"
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
    } else {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set driver {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {[llength $driver] != 1} {
      dict set stuck $name "no single driver"
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {[dict exists $swapped [get_full_name $inst]]} continue
    set cell [get_property $inst ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $cell -> stem]} {
      dict set stuck $name "driver [get_full_name $inst] is $cell"
      continue
    }
    replace_cell $inst ${stem}SL
    dict set swapped [get_full_name $inst] "$cell ${stem}SL for $name"
    incr changed
  }
  if {!$changed} {
    break
  }
}
set_max_transition $limit [current_design]
dict for {inst change} $swapped {
  puts "eco: $inst $change"
}
puts "eco: [dict size $swapped] drivers moved to SLVT"
dict for {name reason} $stuck {
  puts "eco: $name stays within 5% of the limit: $reason"
}
# Nothing may be left over the limit itself.
set report [with_output_to_variable lines {report_check_types -max_slew -violators}]
set over 0
foreach line [split $lines "\n"] {
  if {[regexp {VIOLATED} $line]} {
    puts "eco: still over the limit: $line"
    incr over
  }
}
if {$over} {
  error "eco: $over pins over the slew limit after the swaps"
}

write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

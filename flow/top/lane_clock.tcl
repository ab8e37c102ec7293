# The lanes' clock branch and its balance against the top's registers
#
# Each lane clock pin gets a driver of its own in the free rows nearest to it, and one buffer in the middle of
# the spine feeds the four drivers from the clock port. The lanes' flops see the clock at the pin's arrival
# plus the lane's own insertion delay from its timing model, and the branch is balanced so that this lands on
# the mean arrival at the top's registers: whichever side is early gets a chain of buffers at its root.

set lane_root_master BUFx12f_ASAP7_75t_L
set lane_driver_master BUFx8_ASAP7_75t_L
set lane_delay_master BUFx4_ASAP7_75t_L

# The lane's insertion delay at a corner in ps: the model's max_clock_tree_path arc on the clock pin, taken at
# the smallest input slew, or 0 for a model without one.
proc lane_insertion_delay {{corner slow}} {
  global abstract_dir
  set handle [open [file join $abstract_dir senna_lane_$corner.lib]]
  set text [read $handle]
  close $handle
  set unit 1.0
  if {[regexp {time_unit : "1ns"} $text]} {
    set unit 1000.0
  }
  if {![regexp {timing_type : max_clock_tree_path;.*?cell_rise[^\{]*\{(.*?)\}} $text -> table]} {
    return 0.0
  }
  if {![regexp {values\s*\(\s*\\?\s*"([^"]*)"} $table -> row]} {
    error "lane_insertion_delay: no values in the clock tree arc"
  }
  return [expr {$unit * [lindex [split $row ,] 0]}]
}

# Free place nearest a point for a cell, in the spine or a channel, as {x y orient} in dbu
proc free_site_near {master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set place_x [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
    set site [[$row getSite] getWidth]
    set place_x [expr {[$box xMin] + (($place_x - [$box xMin]) / $site) * $site}]
    set cost [expr {abs($place_x + $width / 2 - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $place_x [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

proc place_clock_buffer {master name input x y} {
  lassign [free_site_near $master $x $y] place_x place_y orient
  set net [add_clock_buffer $master $name $input [list $place_x $place_y]]
  [[ord::get_db_block] findInst $name] setOrient $orient
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_mean_arrival {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match SDF* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins]
}

# How much later the lanes' flops see the clock than the top's registers on average
proc lane_gap {pins insertion} {
  set arrivals [lmap iterm $pins {pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion - [register_mean_arrival clk]}]
}

proc build_lane_branch {pins} {
  global lane_root_master lane_driver_master lane_delay_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  lassign [block_property spine] spine_west spine_east
  set pin_y [lindex [pin_centre [lindex $pins 0]] 1]

  # One buffer in the middle of the spine, at the pins' height
  set middle [dbu [expr {($spine_west + $spine_east) / 2}]]
  set trunk [place_clock_buffer [$db findMaster $lane_root_master] lane_clock_root $root $middle $pin_y]
  $trunk rename lane_clock_trunk

  # A driver for each lane beside its pin
  foreach iterm $pins {
    set lane [[$iterm getInst] getName]
    lassign [pin_centre $iterm] x y
    set net [place_clock_buffer [$db findMaster $lane_driver_master] lane_clock_driver_$lane $trunk $x $y]
    $iterm connect $net
  }
  estimate_parasitics -placement

  # Balance against the registers at the slow corner. The early side's feed gets one buffer at a time
  # near the clock port, as long as each brings the two closer.
  set insertion [lane_insertion_delay]
  set port_location [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]]
  set lane_feed {}
  set register_feeds {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getName] eq "lane_clock_root"} {
      lappend lane_feed $iterm
    } else {
      lappend register_feeds $iterm
    }
  }
  set gap [lane_gap $pins $insertion]
  puts [format "lane_clock: lanes' flops %.1f ps after the registers (%.1f ps inside the lane)" $gap $insertion]
  if {$gap > 0} {
    lassign [list $register_feeds register_clock_delay] feeds prefix
  } else {
    lassign [list $lane_feed lane_clock_delay] feeds prefix
  }
  set feed $root
  set count 0
  while {1} {
    set name ${prefix}_$count
    set next [place_clock_buffer [$db findMaster $lane_delay_master] $name $feed {*}$port_location]
    foreach iterm $feeds {
      $iterm disconnect
      $iterm connect $next
    }
    estimate_parasitics -placement
    set after [lane_gap $pins $insertion]
    if {abs($after) >= abs($gap)} {
      foreach iterm $feeds {
        $iterm disconnect
        $iterm connect $feed
      }
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $next
      estimate_parasitics -placement
      break
    }
    lassign [list $next $after] feed gap
    incr count
  }
  puts [format "lane_clock: %d buffers on the %s feed, %.1f ps left" $count \
    [expr {$prefix eq "lane_clock_delay" ? "lanes'" : "registers'"}] $gap]
  set lane_arrivals [lmap iterm $pins {pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set spread [expr {[tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::min {*}$lane_arrivals]}]
  return [list [expr {[register_mean_arrival clk] - $insertion}] $spread]
}

# Lines on the arrival at each lane clock pin, the lanes' flops and the top's registers, at the loaded corner
proc lane_clock_lines {{corner slow}} {
  set insertion [lane_insertion_delay $corner]
  set lines {}
  set arrivals {}
  foreach lane [instances_of senna_lane] {
    lappend arrivals [pin_arrival $lane/clk]
    lappend lines [format "lane_clock: %s clock pin at %.1f ps, its flops at %.1f ps" $lane [lindex $arrivals end] \
      [expr {[lindex $arrivals end] + $insertion}]]
  }
  lappend lines [format "lane_clock: top registers on clk at %.1f ps mean, on apb_pclk at %.1f ps mean" \
    [register_mean_arrival clk] [register_mean_arrival apb_pclk]]
  lappend lines [format "lane_clock: cross-lane skew %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  return [join $lines \n]
}

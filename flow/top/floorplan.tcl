# Floorplan of the top: outline, lanes, stack memories, pins and taps
source [file join [file dirname [info script]] settings.tcl]

# Design
read_kit_lefs $vts $ram_master
# The lane's abstract is read less its M5 obstruction, and the floorplan
# blocks M5 over each lane with an obstruction of the top's own instead (see
# "Lanes" below). With the abstract's full-area M5 obstruction the global
# router gave M6, the only layer that runs east-west over a lane, half its
# tracks' capacity there (350,712 against 626,671 in a one-lane experiment),
# which made run B's M6 overflow over the lanes the router's own count and
# made it drop the trunks' spacing rule (GRT-0273). A block obstruction on M5
# leaves M6 whole.
set lane_lef [file join $build senna_lane_top.lef]
set handle [open [file join $abstract_dir senna_lane.lef]]
set text [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text - obstructions]} {
  error "floorplan: the lane's abstract has no OBS section"
}
set kept {}
set dropped 0
set layer {}
foreach line [split $obstructions "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line - layer]} {
    if {$layer ne "M5"} {
      lappend kept $line
    }
    continue
  }
  if {$layer eq "M5"} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {!$dropped} {
  error "floorplan: the lane's abstract has no M5 obstruction"
}
set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[join $kept \n]\n  END\n"] $text]
set handle [open $lane_lef w]
puts -nonewline $handle $text
close $handle
read_lef $lane_lef
puts "floorplan: lane abstract read less its $dropped M5 obstruction shapes"
read_corner_liberty SS
read_verilog $::env(TOP_NETLIST)
link_design senna_re
read_constraints $::env(TOP_SDC)
set block [ord::get_db_block]
set flops [swap_scan_flops scan_en]
puts "floorplan: $flops flops swapped to scan flops"

# Outline
# The lanes set the die's width with the channels and the spine, and the 2:1
# outline then sets its height. The spine holds the stack memories and the
# top's cells at half the utilization of its rows. Where the lanes are shorter
# than the die, they sit in the middle of its height and leave margins north
# and south.
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]
set ram [[ord::get_db] findMaster $ram_master]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set site_width 0.054
set row_height 0.27
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set channel [snap_down [expr {$channel_limit - $lane_shift_limit}] $site_width]
set fixed_width [expr {4 * $lane_width + 2 * $channel}]
set die_height $lane_height
for {set pass 0} {$pass < 4} {incr pass} {
  set logic_width [expr {$cell_area * $cell_growth / $spine_utilization / $die_height}]
  set spine [expr {$logic_width + $ram_width + 4 * $lane_halo}]
  set die_height [snap_up [expr {max($lane_height, ($fixed_width + $spine) / 2)}] $row_height]
}
set die_width [expr {2 * $die_height}]
set spine [expr {$die_width - $fixed_width}]
set lane_y [snap_down [expr {($die_height - $lane_height) / 2}] 2.16]
puts [format "floorplan: cells %.0f um2, lane %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um nominal" \
  $cell_area $lane_width $lane_height $die_width $die_height $spine]

# The rows keep one row clear of the north and south edges, where pdngen
# would drop the rails' vias that reach past the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $kit_site
source [file join $kit_dir openRoad make_tracks.tcl]
puts "floorplan: [reserve_tracks] $reserved_layer tracks reserved"
lassign [reserved_centres] - half centres

# Lanes, west to east
# Lanes 0 and 1 face east, lanes 2 and 3 are mirrored to face west. Each lane
# moves by whole sites towards the spine, within the room the nominal channel
# leaves, to the place where the fewest of its M5 supply straps sit on a
# reserved M7 track: the via stacks down to those straps have an M7 cut.
set lane_straps {}
foreach mterm [$lane getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$lane getHeight] / 2} continue
      lappend lane_straps [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
}

# The stack's M7 cut is one minimum width wide, centred on the strap.
proc strap_collisions {straps x orient} {
  global lane_width half centres
  set count 0
  foreach strap $straps {
    lassign $strap low high
    set centre [expr {($low + $high) / 2}]
    set centre [expr {$orient eq "MY" ? $x + $lane_width - $centre : $x + $centre}]
    incr count [on_reserved_track [expr {$centre - $half}] [expr {$centre + $half}] $half $centres]
  }
  return $count
}

set lanes [instances_of $lane_master]
if {[llength $lanes] != 4} {
  error "floorplan: expected four lanes, found [llength $lanes]"
}
set nominal [list 0.0 [expr {$lane_width + $channel}] \
  [expr {$die_width - 2 * $lane_width - $channel}] [expr {$die_width - $lane_width}]]
set lane_x {}
foreach name $lanes x $nominal index {0 1 2 3} {
  set orient [expr {$index < 2 ? "R0" : "MY"}]
  set direction [expr {$index < 2 ? 1 : -1}]
  set best {}
  for {set step 0} {$step * $site_width <= $lane_shift_limit} {incr step} {
    set candidate [expr {$direction > 0 ? [snap_up $x $site_width] : [snap_down $x $site_width]}]
    set candidate [expr {$candidate + $direction * $step * $site_width}]
    if {$candidate < -1e-6 || $candidate + $lane_width > $die_width + 1e-6} continue
    set collisions [strap_collisions $lane_straps $candidate $orient]
    if {$best eq "" || $collisions < [lindex $best 1]} {
      set best [list $candidate $collisions]
    }
  }
  lassign $best x collisions
  place_macro -macro_name $name -location [list $x $lane_y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend lane_x [um [lindex [$inst getLocation] 0]]
  puts [format "floorplan: %s at %.3f %.3f %s, %d of %d M5 straps on a reserved track" \
    $name [lindex $lane_x end] $lane_y $orient $collisions [llength $lane_straps]]
}
# M5 over each lane is blocked but for a window at the lane's clock pin,
# which the top reaches from M6. The window is the pin's box widened by
# 0.5 um on each side.
set window 0.5
set blocked 0
foreach name $lanes {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set box [$inst getBBox]
  set pin [$clock_pin getBBox]
  set wx0 [expr {[$pin xMin] - [dbu $window]}]
  set wx1 [expr {[$pin xMax] + [dbu $window]}]
  set wy0 [expr {[$pin yMin] - [dbu $window]}]
  set wy1 [expr {[$pin yMax] + [dbu $window]}]
  set m5 [[$block getTech] findLayer M5]
  foreach rect [list \
      [list [$box xMin] [$box yMin] $wx0 [$box yMax]] \
      [list $wx1 [$box yMin] [$box xMax] [$box yMax]] \
      [list $wx0 [$box yMin] $wx1 $wy0] \
      [list $wx0 $wy1 $wx1 [$box yMax]]] {
    lassign $rect x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} continue
    odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1
    incr blocked
  }
}
puts "floorplan: $blocked M5 obstructions over the lanes, open at their clock pins"

set spine_west [expr {[lindex $lane_x 1] + $lane_width}]
set spine_east [lindex $lane_x 2]
set channels [list [expr {[lindex $lane_x 0] + $lane_width}] [lindex $lane_x 1] \
  [expr {[lindex $lane_x 2] + $lane_width}] [lindex $lane_x 3]]
foreach {west east} $channels {
  if {$east - $west > $channel_limit + 1e-6} {
    error [format "floorplan: a channel is %.3f um wide, over %.1f um" [expr {$east - $west}] $channel_limit]
  }
}
odb::dbStringProperty_create $block spine [list $spine_west $spine_east]
odb::dbStringProperty_create $block channels $channels
odb::dbStringProperty_create $block lanes [list $lane_y [expr {$lane_y + $lane_height}]]
puts [format "floorplan: spine %.3f to %.3f um (%.3f um), channels %.3f and %.3f um" \
  $spine_west $spine_east [expr {$spine_east - $spine_west}] \
  [expr {[lindex $channels 1] - [lindex $channels 0]}] [expr {[lindex $channels 3] - [lindex $channels 2]}]]

# Stack memories
# Two pairs, one at each end of the spine, each pair back to back with the
# pins facing outwards (west memory R0, east memory MY), so that the spine's
# middle, where the lanes' pins are, holds no memory: on run C nearly three
# of four nets at the router's markers crossed the single column of four
# memories in the spine's middle, over which M6 is the only layer east-west.
set rams [instances_of $ram_master]
if {[llength $rams] != 4} {
  error "floorplan: expected four stack memories, found [llength $rams]"
}
set ram_grid 2.16
set centre [expr {($spine_west + $spine_east) / 2}]
set west_x [snap_down [expr {$centre - $ram_halo - $ram_width}] $site_width]
set east_x [snap_up [expr {$centre + $ram_halo}] $site_width]
set south_y [snap_up [expr {$row_height + $ram_halo + 4.32}] $ram_grid]
set north_y [snap_down [expr {$die_height - $row_height - $ram_halo - 4.32 - $ram_height}] $ram_grid]
foreach name [lreverse $rams] place [list [list $west_x $south_y R0] [list $east_x $south_y MY] \
    [list $west_x $north_y R0] [list $east_x $north_y MY]] {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orient]
}
puts "floorplan: [check_macros] macros placed"

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Pin-edge bands
# Beside each stack memory's pin edge the rows stop ram_pin_band short of the
# memory, along its height, so the band holds no cell and, since the grid's
# rails follow the rows, no M2-to-M5 via stack either. Run E, with cells and
# stacks right up to the halo, left six of its seven router markers at the
# stacks' M3 landings within 6.4 um of a memory; runs F to H removed the
# stacks within 7 um but kept the cells, whose rails were then fed from one
# end only, and run H dropped 1.82% there (the top's share is 1.5%).
set band [dbu $ram_pin_band]
set bands {}
foreach name $rams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {lappend bands [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]}
    MY {lappend bands [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]}
    default {error "floorplan: $name stands [$inst getOrient], not R0 or MY"}
  }
}
set pieces 0
foreach entry $bands {
  lassign $entry x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    # Sites wholly west of the band, and wholly east of it
    set west_sites [expr {($x0 - $origin_x) / $step}]
    set east_first [expr {($x1 - $origin_x + $step - 1) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
      incr pieces
    }
    if {$east_first < $sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_first * $step}] $origin_y $orient \
        HORIZONTAL [expr {$sites - $east_first}] $step
      incr pieces
    }
  }
}
if {!$pieces} {
  error "floorplan: no row met a stack memory's pin-edge band"
}
puts [format "floorplan: rows cut %.2f um short of the stack memories' pin edges (%d pieces)" $ram_pin_band $pieces]

# Taps
# Tapcell cuts the rows under the lanes and memories with a halo that keeps
# the lanes' pins reachable and the memories' edges clear.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_halo -halo_width_y $ram_halo

report_design_area
write_db [file join $build 2_1_floorplan.odb]

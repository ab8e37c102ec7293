# Reports of the placed top: utilization, timing at the slow corner and a picture
source [file join [file dirname [info script]] settings.tcl]

read_stage [file join $build 3_place.odb] SS
read_constraints $::env(TOP_SDC)
check_constraints
set_kit_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set report [file join $build 3_place.rpt]
set handle [open $report w]

# Utilization
# The spine's rows and the cells on them, taps included, and the repeaters
# in each channel.
lassign [block_property spine] spine_west spine_east
set channels [block_property channels]
proc row_area {west east} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set low [expr {max([um [$box xMin]], $west)}]
    set high [expr {min([um [$box xMax]], $east)}]
    if {$high > $low} {
      set area [expr {$area + ($high - $low) * [um [$box dy]]}]
    }
  }
  return $area
}
proc cells_within {west east} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $west || $x > $east} continue
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    incr count
  }
  return [list $count $area]
}
lassign [cells_within $spine_west $spine_east] spine_cells spine_area
set spine_rows [row_area $spine_west $spine_east]
puts $handle [format "spine: %.3f to %.3f um, %d cells, %.0f um2 on %.0f um2 of rows, utilization %.1f%%" \
  $spine_west $spine_east $spine_cells $spine_area $spine_rows [expr {100 * $spine_area / $spine_rows}]]
foreach {west east} $channels name {west east} {
  lassign [cells_within $west $east] count area
  puts $handle [format "%s channel: %.3f to %.3f um (%.3f um), %d cells, %.0f um2 on %.0f um2 of rows" \
    $name $west $east [expr {$east - $west}] $count $area [row_area $west $east]]
}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr total
  set total_area [expr {$total_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts $handle [format "all cells: %d, %.0f um2" $total $total_area]

# Timing at the slow corner, with ideal clocks before the tree
puts $handle "\nslow corner, 5% derates, ideal clocks, placement parasitics with M6 wires"
close $handle
tee -append -file $report -quiet {report_worst_slack -max -digits 1}
tee -append -file $report -quiet {report_tns -max -digits 1}
tee -append -file $report -quiet {report_worst_slack -min -digits 1}

set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == $lane_master" *]]
set lane_outputs [get_pins -quiet $lane_pins -filter "direction == output"]
set lane_inputs [get_pins -quiet $lane_pins -filter "direction == input"]
foreach {title arguments} [list \
  "worst paths" {-group_path_count 10 -format end} \
  "worst path" {} \
  "lane to spine" [list -through $lane_outputs] \
  "spine to lane" [list -to $lane_inputs] \
  "pass-through in" [list -from [get_ports recon_in*]] \
  "pass-through out" [list -to [get_ports recon_out*]] \
  "coefficient port" [list -from [get_ports coef_*]] \
  "stack memories" [list -through [get_pins -of_objects [get_cells -filter "ref_name == $ram_master" *]]]] {
  set handle [open $report a]
  puts $handle "\n$title"
  close $handle
  tee -append -file $report -quiet [list report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 {*}$arguments]
}

# Picture
# The supply nets are hidden so that the lanes, cells and pins show.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $build 3_place.png]

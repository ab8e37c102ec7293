# Lane placement with ideal clocks

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl scan.tcl lef_rules.tcl clock.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

# Design
set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_db [file join $build 2_floorplan.odb]
read_kit_liberty SS {L SL R} $macros
read_constraints constraints/senna_lane.sdc
set_kit_rc

# Nothing is routed above M5 in the lane, and the clock nets keep to M4 and M5. The database does not keep
# these layers, so every later stage sets them again.
set_routing_layers -signal M2-M5 -clock M4-M5

# The kit's fractional drives crowd the pins, plain flops have no scan, and the clock gates stay as the RTL has them.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFF* */ICG*}]
set padded [pad_dense_cells]
puts "place: $padded masters padded by one site on each side"

# Crowding at the pins
# The interface nets fan in at the east window, and the write data and read data of the four level RAMs leave
# their pins on every M4 track of their east edge. Routing overflowed beside both at the full placement density,
# so we hold the cells within 14 um of the level RAMs and within 16 um of the east edge beside the window to 40%
# of the area while global placement runs.
set block [ord::get_db_block]
set pin_bottom inf
set pin_top -inf
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    set box [$bterm getBBox]
    set pin_bottom [expr {min($pin_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set pin_top [expr {max($pin_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set east [ord::dbu_to_microns [[$block getDieArea] xMax]]
set crowding [list [create_blockage -region [list [expr {$east - 16}] [expr {$pin_bottom - 6}] $east \
  [expr {$pin_top + 6}]] -max_density 40]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set edge [ord::dbu_to_microns [$box xMax]]
    lappend crowding [create_blockage -region [list $edge [ord::dbu_to_microns [$box yMin]] [expr {$edge + 14}] \
      [ord::dbu_to_microns [$box yMax]]] -max_density 40]
  }
}

# Global placement
# Routability-driven, since the 256-bit level RAM buses and the 515 interface pins meet in a channel of 40 um.
# The density leaves room for the padding. We leave timing-driven mode off, since its buffering passes took over
# half an hour each at this size, and the repair below closes the paths it would have shortened.
global_placement -routability_driven -density 0.65
foreach blockage $crowding {
  odb::dbBlockage_destroy $blockage
}

# Scan chains
# Until they are stitched the scan inputs of the flops are open, so check_setup waits for the end of the stage.
set stitched [stitch_scan_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
puts "place: $stitched flops in 4 scan chains"

# Port buffers
# Every port that switches meets a buffer of its own. buffer_ports passes over scan_en, which the SDC holds
# constant, so it gets its buffer apart.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer

# Electrical and timing repair
# Vt swaps come last in the sequence, so SLVT goes only where sizing and buffering fall short.
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 10

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Clock trunks at double spacing, ready for the clock tree
create_double_spacing_rule clock_trunk {M4 M5}
puts "place: [assign_clock_trunk_rule clk clock_trunk] clock trunk nets on the double-spacing rule"

check_constraints
write_db [file join $build 3_place.odb]

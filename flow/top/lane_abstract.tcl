# Abstract LEF and Liberty view of the lane for the top, one corner a session
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set stem [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(LANE_DB)
set block [ord::get_db_block]
if {[$block getName] ne $lane_master} {
  error "lane_abstract: the database holds [$block getName], not $lane_master"
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $memories} {
    lappend memories [[$inst getMaster] getName]
  }
}
read_kit_liberty $stem $vts $memories

# The abstract is the same at every corner, so the slow session writes it.
# write_abstract_lef leaves out SYMMETRY, which then allows R0 alone, and the
# top mirrors lanes 2 and 3.
if {$corner eq "slow"} {
  set lef [file join $abstract_dir senna_lane.lef]
  write_abstract_lef -bloat_occupied_layers $lef.part
  set handle [open $lef.part]
  set text [read $handle]
  close $handle
  if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    error "lane_abstract: no CLASS BLOCK in the abstract"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $lef.part
}

# A driving cell on the clock port would enter every arc of the model, so the
# lane's SDC is read with set_driving_cell switched off.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(LANE_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Before the lane has its tree, estimated wires would give its one clock net
# nanoseconds of delay, which the model takes as the clock's insertion delay.
# So only a routed lane brings its wires, and an earlier one is timed with an
# ideal clock and no wires.
set spef [file rootname $::env(LANE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set source "routed wires"
} else {
  unset_propagated_clock [all_clocks]
  set source "cells alone"
}
puts "lane_abstract: $corner view from $source of $::env(LANE_DB)"
set lib [file join $abstract_dir senna_lane_$corner.lib]
write_timing_model -library_name senna_lane_$corner -cell_name $lane_master $lib

# The model still counts the lane's clock gates, which drive their flops
# unbuffered before the tree, as nanoseconds of insertion delay on the clock
# pin, and the top's timer then moves every output by that much. So an
# earlier lane's model loses its clock tree arcs, and its clock counts as
# ideal like the top's. Its clock pin also carries the whole untreed clock
# net (over 600 fF), and takes the input of the lane's root buffer instead.
if {![file exists $spef]} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set root_cap [get_property [lindex [get_lib_pins */BUFx12f_ASAP7_75t_L/A] 0] capacitance]
  if {![regsub {(pin\("clk"\) \{\n\s*direction : input;\n\s*clock : true;\n\s*capacitance : )[0-9.]+;} \
      $text "\\1[format %.4f $root_cap];" text]} {
    error "lane_abstract: no clock pin capacitance in the model"
  }
  set pattern {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (?:min|max)_clock_tree_path;\n(?: {8}.*\n)*? {6}\}}
  set removed [regsub -all -line $pattern $text {} text]
  if {$removed != 2} {
    error "lane_abstract: $removed clock tree arcs found in the model, expected 2"
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
}

# Lane ECO on the routed database: timing repair on extracted parasitics and the router's last markers

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl lef_rules.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

# Design
set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_db [file join $build 5_route.odb]
read_kit_corners {slow SS fast FF} {L SL R} $macros
set ::clock_tree_built 1
read_constraints constraints/senna_lane.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFF* */ICG*}]

# Extracted parasitics of the routed lane, one file for both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
set spef [file join $build 5_route.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair
# Cells that repair sizes or adds are the only ones that may move, so the rest of the routing stays valid.
remove_fillers
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap" -max_passes 20 -setup_margin 2
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 6
set_dont_use $delay_cells
pad_dense_cells
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net that touches a changed or new cell are routed again.
set touched 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

# Detailed route from the kept wiring, which also works on the markers that the routing stage left
detailed_route -output_drc [file join $build 5_2_eco_drc.rpt] -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed route"

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db [file join $build 5_2_eco.odb]

# Lane clock tree, then repair of setup and hold at the slow and fast corners

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl lef_rules.tcl clock.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

# Design
set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_db [file join $build 3_place.odb]
read_kit_corners {slow SS fast FF} {L SL R} $macros
read_constraints constraints/senna_lane.sdc
set_kit_rc

# Repair sees the shift paths only with the scan enable free, so we lift its case analysis. The enable itself is
# static in both of sign-off's modes, so its own paths are left untimed here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFF* */ICG*}]

# Clock tree
# The kit's clock wire estimate is 51 ohm/um, while the trunks run on M4 and M5 at about 20.
set_wire_rc -clock -layer M5
set detached [detach_macro_clocks clk]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
puts "cts: [attach_macro_clocks clk $detached] macro clock pins on buffers of their own"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
puts "cts: [trim_delay_chain clk] delay buffers taken off the free branch"

# Trunks at double spacing on M4 and M5
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_double_spacing_rule clock_trunk {M4 M5}
}
puts "cts: [assign_clock_trunk_rule clk clock_trunk] clock trunk nets on the double-spacing rule"

# New clock buffers go to legal sites before repair.
set padded [pad_dense_cells]
detailed_placement

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints constraints/senna_lane.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair
# The RAMs need 50 ps of hold on every input, which takes a few buffers on each path from a nearby register. The
# kit's delay cells do it with half the cells of plain buffers, so hold repair alone may use them. Legalizing the
# hold buffers moves cells on setup paths, so a second round follows the first at a smaller hold margin.
set delay_cells [get_lib_cells */HB*]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 10
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 10
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
write_db [file join $build 4_cts.odb]

# The functional mode's case analysis again for the check
set_case_analysis 0 [get_ports scan_en]
check_constraints

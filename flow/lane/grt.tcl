# Lane global routing on M2 to M5, with repair

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl lef_rules.tcl clock.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

# Design
set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_db [file join $build 4_cts.odb]
read_kit_corners {slow SS fast FF} {L SL R} $macros
set ::clock_tree_built 1
read_constraints constraints/senna_lane.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_kit_rc

# Nothing is routed above M5, and the clock trunks keep to M4 and M5. The tree builder's leaf nets count as
# signals here.
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFF* */ICG*}]

# Global route
# At the kit's usual 0.25 of each layer held back, the router was still left with overflow beside the level RAMs'
# pins after 100 rounds, and at 0.15 on every layer it finished clean. The detailed router then spent most of
# its markers on M2 (7,518 end-of-line keep-outs in the first round), where the cells' pins are reached. We hold
# back half of M2 and 0.3 of M3, which moves the long wires up to M4 and M5 and still leaves no overflow.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
global_route -congestion_iterations 100 -congestion_report_file [file join $build 5_route_congestion.rpt] -verbose

# Repair at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# The extracted lane-wide nets came out slower than the router's estimate: 187 pins were over sign-off's 320 ps
# slew limit (worst 364 ps) after a repair without margin. The margins hold repair 20% under the limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 30
# Flat timing of the top read the lane's hold 4 to 6 ps worse than the lane alone, so the lane keeps 10 ps.
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
# Hold repair leaves a few registers under its margin (RSZ-0064): on build 4 the readout slot register
# store.readout[1], fed from the rdo ports, missed hold by 11.1 ps at the fast corner at sign-off with 78.7 ps
# of setup to spare, and two level RAM write registers by a few ps. In two rounds, each register still under
# the margin here with at least 40 ps of setup to spare takes a delay cell straight at its data pin.
set mended 0
for {set round 1} {$round <= 2} {incr round} {
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] >= 10 || [get_property $pin slack_max] < 40} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name hold_mend_$mended \
      -net_name hold_mend_$mended
    incr mended
  }
  estimate_parasitics -global_routing
}
puts "grt: $mended delay cells put at registers' data pins"
set_dont_use $delay_cells
set padded [pad_dense_cells]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $build 5_route_congestion_repair.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db [file join $build 5_1_grt.odb]

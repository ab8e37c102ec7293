# Clock trees of the top, the lanes' branch, then repair of setup and hold at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]
source [file join $common clock.tcl]

read_db [file join $build 3_place.odb]
read_corners {slow fast}
read_constraints $::env(TOP_SDC)
set_kit_rc
set block [ord::get_db_block]

# Repair sees the shift paths only with the scan enable free. The enable is static in both of sign-off's modes,
# so its own paths stay untimed here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */DFF* */ICG*}]
set_wire_rc -clock -layer M6

# Register trees
# The lanes and the stack memories come off the core clock's net first. The builder would put them on a
# macro tree of their own, clocked well apart from the registers.
set detached [detach_macro_clocks clk]
set lane_pins {}
set ram_pins {}
foreach iterm $detached {
  if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
    lappend lane_pins $iterm
  } else {
    lappend ram_pins $iterm
  }
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
puts "cts: [attach_macro_clocks clk $ram_pins] stack memory clock pins on buffers of their own"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Lane branch
source [file join [file dirname [info script]] lane_clock.tcl]
lassign [build_lane_branch $lane_pins] lane_target lane_spread
puts [format "cts: lane clock pins aimed at %.1f ps, spread %.1f ps at the slow corner" $lane_target $lane_spread]

# Later clock for the pass-through's input gates
# Each of the input stage's 16 clock gates stands at a leaf of the register
# tree, two buffer stages ahead of its registers. On the trial top (the grt
# stage of commit 09578d9's flow) the gates were clocked 135 ps before the
# registers' mean at the slow corner, and their enable, straight from
# recon_in_valid across lane 1, missed its setup by up to 51 ps; their data
# had about 100 ps to spare. Three buffers ahead of each gate delay the gate
# and its registers by about 60 ps, which leaves the registers still before
# the mean, so the ports' hold is kept.
set skew_master BUFx4_ASAP7_75t_L
set skewed 0
for {set stage 0} {$stage < 16} {incr stage} {
  set gate [$block findInst "u_passthrough.g_stage\\\[$stage\\\].u_stage_gate.gate"]
  if {$gate eq "NULL"} {
    error "cts: no input clock gate for pass-through stage $stage"
  }
  lassign [$gate getLocation] x y
  for {set step 1} {$step <= 3} {incr step} {
    insert_buffer -buffer_cell $skew_master -load_pins [get_pins "u_passthrough.g_stage\\\[$stage\\\].u_stage_gate.gate/CLK"] \
      -location [list [um $x] [um $y]] -buffer_name passthrough_skew_${stage}_$step -net_name passthrough_skew_${stage}_$step
    incr skewed
  }
}
puts "cts: $skewed buffers ahead of the pass-through's input clock gates"

# Trunks at double spacing
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_double_spacing_rule clock_trunk {M6 M7}
}
set trunks 0
foreach port {clk apb_pclk} {
  incr trunks [assign_clock_trunk_rule $port clock_trunk]
}
# The wire into a lane's clock pin leads on to the lane's own buffers, so it is a trunk too.
foreach iterm $lane_pins {
  assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
  incr trunks
}
puts "cts: $trunks clock trunk nets on the double-spacing rule"

# New clock buffers go to legal sites before repair.
pad_dense_cells
detailed_placement -max_displacement {1700 100}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
puts [lane_clock_lines]

# Repair
# The stack memories need 50 ps of hold on every input. Hold repair alone may use the kit's delay cells,
# which do it with half the cells of plain buffers.
set delay_cells [get_lib_cells */HB*]
repair_design
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap" -max_passes 10
unset_dont_use $delay_cells
set before [instance_names]
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
puts "cts: [move_hold_buffers_to_loads $before] hold buffers moved beside their loads"
detailed_placement -max_displacement {1700 100}
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap" -max_passes 10
unset_dont_use $delay_cells
set before [instance_names]
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
puts "cts: [move_hold_buffers_to_loads $before] hold buffers moved beside their loads"
puts "cts: [buffer_ports_alone] port buffers put back after repair"
detailed_placement -max_displacement {1700 100}
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
write_db [file join $build 4_cts.odb]

set_case_analysis 0 [get_ports scan_en]
check_constraints

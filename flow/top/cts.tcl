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

# The pass-through's input clock gates (see "Pass-through input stage" below) become ICGx4 in SLVT and lose
# the builder's buffers under them, before any parasitics are estimated, which remove_buffers refuses after.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set input_gates {}
set gate_buffers {}
for {set stage 0} {$stage < 16} {incr stage} {
  set gate [$block findInst "u_passthrough.g_stage\\\[$stage\\\].u_stage_gate.gate"]
  if {$gate eq "NULL"} {
    error "cts: no input clock gate for pass-through stage $stage"
  }
  $gate swapMaster $gate_master
  lappend input_gates $gate
  foreach cell [get_cells -quiet "clkbuf_*u_passthrough.g_stage?${stage}?.u_stage_gate.gated_clk*"] {
    lappend gate_buffers $cell
  }
}
# remove_buffers with no argument would take out every buffer, the trees too.
if {![llength $gate_buffers]} {
  error "cts: the builder put no buffers under the pass-through's input clock gates"
}
remove_buffers {*}$gate_buffers
puts "cts: [llength $gate_buffers] clock buffers under the pass-through's input clock gates removed"

puts "cts: [attach_macro_clocks clk $ram_pins] stack memory clock pins on buffers of their own"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Lane branch
source [file join [file dirname [info script]] lane_clock.tcl]
lassign [build_lane_branch $lane_pins] lane_target lane_spread
puts [format "cts: lane clock pins aimed at %.1f ps, spread %.1f ps at the slow corner" $lane_target $lane_spread]

# Pass-through input stage
# Each of the input stage's 16 clock gates takes its enable straight from
# recon_in_valid, across lane 1, and must see it a setup time ahead of its own
# clock. On the trial of run C's floorplan, at this stage with the flow of
# commit 3ba51a1 less the buffers ahead of the gates, the gates stood at
# leaves of the register tree, 73 ps before the registers' mean (late
# arrivals), the builder hung two levels of buffers (about 90 ps with the
# gate) under each, and the enable missed setup by 65.1 ps, of which 58.7 ps
# was the gate's own setup. Three changes, each measured on that database:
# the gates are ICGx4 in SLVT (setup 38.7 ps; above), without the builder's
# buffers under them, so that each gate drives its 32 registers (45 ps from
# gate clock to register; the enable then missed by 25.9 ps), and delay
# buffers ahead of each gate's clock pin bring its registers to the target
# below after the registers' mean (slow corner, late arrival). Sign-off holds
# registers on port paths within 47.2 ps of the mean (5% of the period), and
# the gates' clock arrives the later the nearer the registers come to that
# bound.
set gate_target 25.0
set delay_master BUFx4_ASAP7_75t_L

proc gate_register_arrival {stage} {
  set registers [get_pins -quiet -of_objects [get_cells -quiet "u_passthrough.g_stage?${stage}?.words*"] -filter "name == CLK"]
  if {[llength $registers] != 32} {
    error "cts: pass-through stage $stage has [llength $registers] registers, expected 32"
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / 32}]
}

set delays 0
for {set round 0} {$round < 8} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set added 0
  for {set stage 0} {$stage < 16} {incr stage} {
    # A buffer moves the registers by about 20 ps, so one goes in while they are more than 12 ps short.
    if {[gate_register_arrival $stage] >= $mean + $gate_target - 12.0} continue
    set gate [lindex $input_gates $stage]
    lassign [$gate getLocation] x y
    # insert_buffer appends its own count to both names, so the net's name
    # has a stem of its own (run E gave a buffer and its net one name, which
    # sign-off's Verilog reader refused).
    set name passthrough_delay_${stage}_$round
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins -of_objects [get_cells -quiet \
      "u_passthrough.g_stage?${stage}?.u_stage_gate.gate"] -filter "name == CLK"] \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
    incr added
  }
  if {!$added} break
  incr delays $added
  estimate_parasitics -placement
}
set mean [mean_clock_arrival clk slow]
for {set stage 0} {$stage < 16} {incr stage} {
  puts [format "cts: pass-through stage %d registers at %+.1f ps from the mean" $stage \
    [expr {[gate_register_arrival $stage] - $mean}]]
}
puts "cts: $delays delay buffers ahead of the pass-through's input clock gates"

# Other clock gates
# Every other clock gate whose registers sit on average more than 12 ps
# before the registers' mean takes delay buffers ahead of its clock pin (see
# balance_clock_gates in settings.tcl). The global-route stage does the same
# with its wires' parasitics.
set other_gates [other_clock_gates $input_gates]
puts "cts: [balance_clock_gates $other_gates $delay_master cts placement] delay buffers ahead of\
  [llength $other_gates] other clock gates"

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
lane_hold_margin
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
# The pass-through's input clock gates take their enable straight from recon_in_valid.
report_checks -path_delay max -through [get_pins -hierarchical u_passthrough.g_stage*.u_stage_gate.gate/ENA] \
  -format full_clock_expanded -digits 1
write_db [file join $build 4_cts.odb]

set_case_analysis 0 [get_ports scan_en]
check_constraints

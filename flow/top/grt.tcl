# Global routing of the top on M2 to M7, with repair at its parasitics
source [file join [file dirname [info script]] settings.tcl]
source [file join $common clock.tcl]

read_db [file join $build 4_cts.odb]
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
lane_hold_margin
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_kit_rc
set block [ord::get_db_block]

# Signals stop at M7, whose reserved tracks the floorplan took out of the grid. Clock nets that feed other
# clock cells keep to M6 and M7, and the router counts the leaf nets as signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */DFF* */ICG*}]

# Global route
# Over a lane the global router gave M6 half its tracks' capacity while the
# lane's abstract carried a full-area M5 obstruction: 1,503,213 of M6's
# resources and an M6 overflow of 1,481 and 1,093 in this stage's two rounds
# on the trial without the change below, and 2,602 at run B's route stage,
# where it lay over the lanes and trunks lost their spacing rule (GRT-0273). The
# floorplan now blocks M5 over the lanes by obstructions of the top's own,
# which leave M6 whole: 2,596,440 resources and an overflow of 47 and 29 on
# the trial with them. The stage goes on with what overflow is left
# after two rounds, which the log reports. Later rounds took longer each
# time, the eleventh over 17 minutes.
# In the spine, M2 and M3 took three of five of the detailed router's
# markers on the first routed top (7,944 and 7,684 of 26,000, against 1,973
# on M6 and 273 on M7), while M7 carried 4% of its capacity. The lower
# layers are held back further, so that the global router lifts the spine's
# longer wires.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.15
global_route -congestion_iterations 2 -allow_congestion \
  -congestion_report_file [file join $build 5_1_grt_congestion.rpt] -verbose

# Repair at global route
# Incremental global routing with the router's overflow over the lanes had
# not finished the first pass of repair_design after 15 minutes, so each
# round of repair works on a whole global route's parasitics without
# rerouting, and the next round routes the repaired netlist again from the
# start, as the route stage does. Buffers and resized cells are legalized in
# the spine and channels.
#
# The first routed top had 193 pins over sign-off's 320 ps slew limit, at
# channel repeaters and hold buffers that drove wire across a lane, after a
# stage that repaired timing only; slew and load are now repaired with the
# lane's margins. On the trial of commit 09578d9's flow, a second hold round
# at the placement's estimates left -51.4 ps, which the route stage's global
# route read as -105.0 ps: the second round now works at a second global
# route, and setup is repaired after hold once more.
# Hold repair here may use the two smaller delay cells only. On run C's first
# global-route stage, the hold round put 152 delay cells on pass-through
# inputs that had 3 to 10 ps of hold to spare at the fast corner, mostly
# HB4xp67, and each moved beside its channel repeater at the far end of the
# port's wire: there its input slew of 256 ps gave 185 ps at the slow corner,
# and the route stage's global route read setup -82.6 ps on those inputs
# (hold +183 ps with the cell). The nets of the input ports are also kept
# from hold repair, so that a delay goes in further on, where the cell moves
# beside its registers and sees a channel repeater's slew.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_*}]
# The input ports' nets, the clock ports' aside, by name
proc input_port_nets {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk apb_pclk}} continue
    lappend names [$net getName]
  }
  if {[llength $names] < 600} {
    error "grt: only [llength $names] input port nets found"
  }
  return [get_nets $names]
}
proc grt_round {round} {
  global delay_cells
  estimate_parasitics -global_routing
  puts "grt: round $round at global route"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap" -max_passes 10
  unset_dont_use $delay_cells
  set port_nets [input_port_nets]
  set_dont_touch $port_nets
  set before [instance_names]
  repair_timing -hold -hold_margin 5
  unset_dont_touch $port_nets
  set_dont_use $delay_cells
  puts "grt: round $round, [move_hold_buffers_to_loads $before] hold buffers moved beside their loads"
  repair_timing -setup -sequence "sizeup,swap,vt_swap" -max_passes 5
  puts "grt: round $round, [buffer_ports_alone] port buffers put back after repair"
  pad_dense_cells
  detailed_placement -max_displacement {1700 100}
}
# Clock gates against the registers' mean, with the first global route's
# parasitics; the pass-through's input gates keep the delays that the tree
# stage gave them. The tree stage adds a buffer for a gate more than 12 ps
# early (balance_clock_gates in settings.tcl); here the bound is 5 ps, since
# the extracted wires put u_dispatch.g_load[1]'s registers 17 ps earlier
# than the global route's on run C. On run D this stage's first global
# route put that gate 6.2 ps early and u_dispatch.g_load[3]'s 5.0 ps.
estimate_parasitics -global_routing
set input_gates {}
for {set stage 0} {$stage < 16} {incr stage} {
  lappend input_gates [$block findInst "u_passthrough.g_stage\\\[$stage\\\].u_stage_gate.gate"]
}
if {"NULL" in $input_gates} {
  error "grt: a pass-through input clock gate is missing"
}
set mean [mean_clock_arrival clk slow]
set gate_counts {}
foreach entry [other_clock_gates $input_gates] {
  lassign $entry gate pins
  set offset [expr {[gate_mean_arrival $pins] - $mean}]
  set count [expr {$offset < -5.0 ? max(1, int(floor(-$offset / 20.0 + 0.5))) : 0}]
  puts [format "grt: %s, %d registers at %+.1f ps from the mean (global-route parasitics), %d delay buffers" \
    [$gate getName] [llength $pins] $offset $count]
  if {$count} {
    lappend gate_counts $gate $count
  }
}
# insert_buffer places each new buffer with the detailed placer, which has to
# have run once in the session (it crashed with SIGFPE in legalCellPos
# otherwise). Buffers that odb puts in instead leave the estimator's state
# inconsistent for the repairs (EST-0104), even after a new global route.
set gate_delays 0
if {[llength $gate_counts]} {
  detailed_placement -max_displacement {1700 100}
}
foreach {gate count} $gate_counts {
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name grt_gate_delay_[$gate getId]_$index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin $gate CLK] \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
    incr gate_delays
  }
}
puts "grt: $gate_delays delay buffers ahead of clock gates"
grt_round 1
# The router writes its congestion report to a file of a garbled name in the working folder unless it is named.
global_route -congestion_iterations 2 -allow_congestion \
  -congestion_report_file [file join $build 5_1_grt_congestion_2.rpt] -verbose
grt_round 2
check_placement -verbose
global_connect
check_supplies {VDD VSS}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

write_db [file join $build 5_1_grt.odb]

# Global routing of the top on M2 to M7 again, and the lane's M5 obstruction, for the detailed routing of
# flow/common/trunk_route.sh (clock trunks first, then every other net around them); flow/top/route_finish.tcl
# then takes the routed database on to filler.
source [file join [file dirname [info script]] settings.tcl]
source [file join $common clock.tcl]

read_db [file join $build 5_1_grt.odb]
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_kit_rc
set block [ord::get_db_block]

# Signals stop at M7, whose reserved tracks the floorplan took out of the grid. Clock nets that feed other
# clock cells keep to M6 and M7, and the router counts the leaf nets as signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */DFF* */ICG*}]

# Global route
# The netlist repaired at the grt stage is routed again from the start, with
# the grt stage's settings (see flow/top/grt.tcl).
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
  -congestion_report_file [file join $build 5_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# The lane's M5 obstruction
# The floorplan read the lane's abstract less its full-area M5 obstruction,
# so that the global router keeps M6's capacity over the lanes, and blocked
# M5 over each lane with obstructions of the top's own, open at the lane's
# clock pin. On run C the detailed router then ran a signal's M5 jog through
# that opening, onto the lane's own M5 clock wiring, which the top did not
# see (an lvs short), and sign-off's macros check found the layout's lane
# unlike the lane's view. The detailed router and every later stage see the
# lane as its view draws it: the master takes the view's M5 obstruction back
# here. Run B, whose lane kept the obstruction throughout, had no router
# marker at any lane's clock pin.
set lane_view_lef [file join $abstract_dir senna_lane.lef]
set handle [open $lane_view_lef]
set text [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text - obstructions]} {
  error "route: the lane's view has no OBS section"
}
set lane [[ord::get_db] findMaster $lane_master]
set m5 [[$block getTech] findLayer M5]
set units [[$block getTech] getDbUnitsPerMicron]
foreach box [$lane getObstructions] {
  if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
    error "route: the lane's master already has an M5 obstruction"
  }
}
set restored 0
set layer {}
foreach line [split $obstructions "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line - layer]} continue
  if {$layer ne "M5"} continue
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line - x0 y0 x1 y1]} {
    error "route: unread line in the lane's M5 obstruction: $line"
  }
  odb::dbBox_create $lane $m5 {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
  incr restored
}
if {!$restored} {
  error "route: the lane's view has no M5 obstruction"
}
puts "route: $restored M5 obstruction shapes of the lane's view restored on its master"

write_db [file join $build 5_2_groute.odb]

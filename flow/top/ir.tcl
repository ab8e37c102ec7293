# Static drop of the placed top from the bumps, at the typical corner
source [file join [file dirname [info script]] settings.tcl]

read_stage [file join $build 3_place.odb] TT
read_constraints $::env(TOP_SDC)
set_kit_rc
estimate_parasitics -placement
set block [ord::get_db_block]
source [file join $build bumps.tcl]

# The kit gives M8 and M9 no resistance; sign-off reads 0.4 ohm a square on
# both, which is 0.01 kohm/um at their minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# The lanes' Liberty views carry no power, so each lane enters with its
# planned power, and each stack memory with the figure of the limits file.
set lane_mw $::env(LANE_POWER_MW)
foreach lane [instances_of $lane_master] {
  set_pdnsim_inst_power -inst $lane -power [expr {$lane_mw * 1e-3}]
}
foreach ram [instances_of $ram_master] {
  set_pdnsim_inst_power -inst $ram -power 1e-3
}
set supply 0.7
set report [file join $build 3_place_ir.rpt]
set handle [open $report w]
puts $handle [format "lanes at %.1f mW each, stack memories at 1.0 mW each, supply %.2f V" $lane_mw $supply]
close $handle
tee -append -file $report -quiet {report_power}

foreach net {VDD VSS} {
  set sources [file join $build bumps_$net.src]
  set handle [open $sources w]
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $bump_size [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $handle
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  tee -append -file $report -quiet [list analyze_power_grid -net $net -vsrc $sources \
    -voltage_file [file join $build 3_place_ir_$net.csv]]
}

# Static IR drop of the placed lane at the typical corner, fed over its M5 strap pins

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_db [file join $build 3_place.odb]
read_kit_liberty TT {L SL R} $macros
read_constraints constraints/senna_lane.sdc
set_kit_rc
estimate_parasitics -placement

# The RAMs draw the power that the lane's limits give them, since their Liberty has none.
set macro_power {fakeram7_64x256 2.0e-3 fakeram7_128x64 1.5e-3 fakeregfile_128x64 1.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# Inputs toggle at 20% of the clock, and the ideal clock leaves the tree out.
set_power_activity -input -activity 0.2
report_power

set limit 0.5
set worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  tee -variable log [list analyze_power_grid -net $net -source_type FULL]
  if {![regexp {Worstcase IR drop:\s*(\S+)} $log -> drop]} {
    error "power: no drop reported for $net"
  }
  set percent [expr {100.0 * $drop / 0.7}]
  puts [format "power: %s worst static drop %.2f mV, %.3f%% of 0.7 V" $net [expr {1000 * $drop}] $percent]
  set worst [expr {max($worst, $percent)}]
}
if {$worst > $limit} {
  error [format "power: static drop %.3f%% is over the lane's %.1f%%" $worst $limit]
}

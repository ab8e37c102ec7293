# Lane figures after a stage, with ideal clocks until the tree is built

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl report.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)
set stage $::env(REPORT_STAGE)

set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_db [file join $build $stage.odb]
read_kit_liberty SS {L SL R} $macros

# The routed lane is timed with its extracted parasitics and its clock tree, the placed lane with ideal clocks.
set routed [file exists [file join $build $stage.spef]]
set ::clock_tree_built $routed
if {$routed} {
  read_spef [file join $build $stage.spef]
  read_constraints constraints/senna_lane.sdc
  puts "== $stage, slow corner, 5% derates, 28 ps setup uncertainty, extracted, propagated clocks"
} else {
  read_constraints constraints/senna_lane.sdc
  set_kit_rc
  estimate_parasitics -placement
  puts "== $stage, slow corner, 5% derates, 28 ps setup uncertainty, ideal clocks"
}
report_design_area
report_utilization
report_cells

puts "\n== Setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_paths 20

puts "\n== Worst paths"
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} -digits 1

if {!$routed} {
  write_def [file join $build $stage.def]
}

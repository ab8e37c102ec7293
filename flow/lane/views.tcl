# Lane views for the top: abstract, netlist, and the timing model of one corner a session

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)
set corner $::env(VIEW_CORNER)
set views [file join $build views]
file mkdir $views

set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
read_db [file join $build 6_final.odb]
read_kit_liberty [dict get {slow SS typical TT fast FF} $corner] {L SL R} $macros

# Abstract and netlist, the same at every corner
# write_abstract_lef leaves out SYMMETRY, which allows R0 alone, and the top mirrors two of its lanes.
if {$corner eq "slow"} {
  set lef [file join $views senna_lane.lef]
  write_abstract_lef -bloat_occupied_layers $lef.part
  set handle [open $lef.part]
  set text [read $handle]
  close $handle
  if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    error "views: no CLASS BLOCK in the abstract"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $lef.part
  write_verilog [file join $views senna_lane.v]
}

# A driving cell on the clock port would enter every arc of the model, so the SDC is read with set_driving_cell
# switched off. The scan enable is left free, so that the model keeps the scan input's checks for shift mode.
read_spef [file join $build 6_final.spef]
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/senna_lane.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

write_timing_model -library_name senna_lane_$corner -cell_name senna_lane [file join $views senna_lane_$corner.lib]

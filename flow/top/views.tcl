# Hand-off views of the top, one part a session: the abstract, netlist, parasitics and constraints, or the
# timing model of one corner
source [file join [file dirname [info script]] settings.tcl]

set part $::env(VIEW_PART)
set views [file join $build views]
file mkdir $views
set corner [expr {$part eq "abstract" ? "slow" : $part}]
read_stage [file join $build 6_final.odb] [dict get {slow SS typical TT fast FF} $corner]
read_spef [file join $build 6_final.spef]
set ::clock_tree_built 1

# The script is sourced at the top level, where return is refused, so the two parts are the two arms of one if.
if {$part eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers [file join $views senna_re.lef]
  file copy -force [file join $build 6_final.v] [file join $views senna_re.v]
  file copy -force [file join $build 6_final.spef] [file join $views senna_re.spef]
  read_constraints $::env(TOP_SDC)
  write_sdc -digits 3 [file join $views senna_re.sdc]
} else {
  # A driving cell on the clock port would enter every arc of the model, so the SDC is read with
  # set_driving_cell switched off.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_constraints $::env(TOP_SDC)
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
  write_timing_model -library_name senna_re_$part -cell_name senna_re [file join $views senna_re_$part.lib]
}

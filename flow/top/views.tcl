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
  # The chip may route across the block on the free M7 tracks and between the M8 and M9 straps, so those
  # layers keep their shapes. Each layer below is one obstruction over the block, from the bloated abstract.
  set lef [file join $views senna_re.lef]
  write_abstract_lef -bloat_occupied_layers $lef.bloated
  write_abstract_lef -bloat_factor 0 $lef.detailed
  set handle [open $lef.bloated]
  set bloated [read $handle]
  close $handle
  set handle [open $lef.detailed]
  set detailed [read $handle]
  close $handle
  set open_layers {M7 M8 M9}
  set obstructions {}
  foreach {text detail} [list $bloated 0 $detailed 1] {
    set first [string first "\n  OBS\n" $text]
    set last [string first "\n  END\n" $text $first]
    if {$first < 0 || $last < 0} {
      error "views: no obstructions in the abstract"
    }
    set keep 0
    foreach line [split [string range $text [expr {$first + 7}] [expr {$last - 1}]] \n] {
      if {[string match "    LAYER *" $line]} {
        set keep [expr {([lindex $line 1] in $open_layers) == $detail}]
      }
      if {$keep} {
        lappend obstructions $line
      }
    }
  }
  set first [string first "\n  OBS\n" $bloated]
  set last [string first "\n  END\n" $bloated $first]
  set handle [open $lef w]
  puts -nonewline $handle [string replace $bloated [expr {$first + 7}] [expr {$last - 1}] [join $obstructions \n]]
  close $handle
  file delete $lef.bloated $lef.detailed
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

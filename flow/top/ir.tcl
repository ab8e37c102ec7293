# Static drop of a stage of the top from the bumps, at the typical corner
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(IR_STAGE)
read_stage [file join $build $stage.odb] TT
set spef [file join $build $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $::env(TOP_SDC)
} else {
  read_constraints $::env(TOP_SDC)
  set_kit_rc
  estimate_parasitics -placement
}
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
set report [file join $build ${stage}_ir.rpt]
set handle [open $report w]
puts $handle [format "lanes at %.1f mW each, stack memories at 1.0 mW each, supply %.2f V" $lane_mw $supply]
close $handle
tee -append -file $report -quiet {report_power}

# Each bump feeds its strap at the points that sign-off takes as the net's sources.
foreach net {VDD VSS} {
  set sources [file join $build bumps_$net.src]
  set handle [open $sources w]
  foreach point [dict get $bump_points $net] {
    lassign $point layer x y
    puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $m9_width [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $handle
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  tee -append -file $report -quiet [list analyze_power_grid -net $net -vsrc $sources \
    -voltage_file [file join $build ${stage}_ir_$net.csv]]
}

# Worst drop at a standard cell and at the macros, apart, since the solver feeds each macro's whole current
# into one node.
set handle [open $report a]
puts $handle [format "%-4s %9s %20s %20s" net average "worst at a cell" "worst at a macro"]
foreach net {VDD VSS} {
  set csv [open [file join $build ${stage}_ir_$net.csv]]
  gets $csv
  set cell_worst {0 {}}
  set macro_worst {0 {}}
  set sum 0.0
  set count 0
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name - - x y voltage
    set drop [expr {100.0 * ($net eq "VDD" ? $supply - $voltage : $voltage) / $supply}]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      if {$drop > [lindex $macro_worst 0]} {
        set macro_worst [list $drop $name]
      }
      continue
    }
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > [lindex $cell_worst 0]} {
      set cell_worst [list $drop "$name at $x $y"]
    }
  }
  close $csv
  puts $handle [format "%-4s %8.2f%% %19.2f%% %19.2f%%" $net [expr {$sum / $count}] [lindex $cell_worst 0] [lindex $macro_worst 0]]
  puts $handle "     worst cell [lindex $cell_worst 1], worst macro [lindex $macro_worst 1]"
}
close $handle

# Static drop of a stage of the top from the bumps, at the typical corner
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(IR_STAGE)
# A tag keeps a trial's report and voltages apart from the stage's own.
set tag [expr {[info exists ::env(IR_TAG)] ? $::env(IR_TAG) : ""}]
# The stage's copy with a current tap on each stack over a lane (ir_taps.tcl)
read_stage [file join $build ${stage}_ir_taps.odb] TT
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

# Activity
# Inputs toggle at 0.2, as in the lane's analysis. The case analysis holds
# scan_en, yet the power report gave it the default activity on a net that
# reaches every scan flop: 143 uW in its port buffer alone, which dropped
# 1.42% against 1.1% beside it at run I's placement, and half the top's own
# power in the scan flops' muxes. Sign-off's workload gives that net no
# switching at all.
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0

# The kit gives M8 and M9 no resistance; sign-off reads 0.4 ohm a square on
# both, which is 0.01 kohm/um at their minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# The lanes' Liberty views carry no power, so each lane enters with its
# planned power, spread evenly over the taps on its via stacks to each net
# (ir_taps.tcl); the lane itself draws nothing. Each stack memory enters
# with the figure of the limits file.
set lane_mw $::env(LANE_POWER_MW)
set taps {}
set handle [open [file join $build ${stage}_ir_taps.txt]]
while {[gets $handle line] >= 0} {
  lassign $line lane net count
  dict set taps $lane $net $count
}
close $handle
foreach lane [instances_of $lane_master] {
  set_pdnsim_inst_power -inst $lane -power 0
}
set tapped 0
foreach inst [$block getInsts] {
  if {[regexp {^ir_tap_(.+)_(VDD|VSS)_[0-9]+$} [$inst getName] -> lane net]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_mw * 1e-3 / [dict get $taps $lane $net]}]
    incr tapped
  }
}
if {$tapped < 800} {
  error "ir: $tapped current taps found"
}
foreach ram [instances_of $ram_master] {
  set_pdnsim_inst_power -inst $ram -power 1e-3
}
set supply 0.7
set report [file join $build ${stage}_ir${tag}.rpt]
set handle [open $report w]
puts $handle [format "lanes at %.1f mW each over %d taps, stack memories at 1.0 mW each, supply %.2f V" $lane_mw $tapped $supply]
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
    -voltage_file [file join $build ${stage}${tag}_ir_$net.csv]]
}

# Worst drop at a standard cell and at a lane's tap, apart. The lanes
# themselves and the stack memories have one node each, which the solver
# feeds with the instance's whole current; the lanes carry none here.
set limit 1.5
set handle [open $report a]
puts $handle [format "%-4s %9s %20s %20s" net average "worst at a cell" "worst at a lane tap"]
set worst 0.0
foreach net {VDD VSS} {
  set csv [open [file join $build ${stage}${tag}_ir_$net.csv]]
  gets $csv
  set cell_worst {0 {}}
  set tap_worst {0 {}}
  set sum 0.0
  set count 0
  set taps_read 0
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name - - x y voltage
    set drop [expr {100.0 * ($net eq "VDD" ? $supply - $voltage : $voltage) / $supply}]
    if {[string match ir_tap_* $name]} {
      incr taps_read
      if {$drop > [lindex $tap_worst 0]} {
        set tap_worst [list $drop "$name at $x $y"]
      }
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ir: $name in the solver's voltages is no instance"
    }
    if {[[$inst getMaster] isBlock]} continue
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > [lindex $cell_worst 0]} {
      set cell_worst [list $drop "$name at $x $y"]
    }
  }
  close $csv
  if {!$count || !$taps_read} {
    error "ir: the $net voltages hold $count cells and $taps_read taps"
  }
  set worst [expr {max($worst, [lindex $cell_worst 0], [lindex $tap_worst 0])}]
  puts $handle [format "%-4s %8.2f%% %19.2f%% %19.2f%%" $net [expr {$sum / $count}] [lindex $cell_worst 0] [lindex $tap_worst 0]]
  puts $handle "     worst cell [lindex $cell_worst 1], worst tap [lindex $tap_worst 1]"
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts $handle [format "ir: worst drop %.2f%% against the top's share of %.1f%%: %s" $worst $limit $verdict]
close $handle
puts [format "ir: worst drop %.2f%% against %.1f%%: %s" $worst $limit $verdict]
if {[info exists ::env(IR_STRICT)] && $::env(IR_STRICT) && $verdict ne "PASS"} {
  error "ir: worst drop [format %.2f $worst]% over the top's share of $limit%"
}

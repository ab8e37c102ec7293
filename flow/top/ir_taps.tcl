# Current taps for the top's drop analysis
#
# The solver feeds a macro's whole current into one node: on the first routed
# top, sign-off read 8.88% of drop at a node inside lane 0, and top cells
# within a few um of that node's height read up to 1.8%, against at most
# 0.55% elsewhere. A lane draws its current through its M5 straps, which meet
# the top's grid at the M5 to M8 via stacks. This script gives each stack
# over a lane a tap, a cell of no function with one pin on M5 on the stack's
# landing, so that the drop analysis (ir.tcl) can spread the lane's power
# evenly over its stacks. It works on the database alone, and writes a copy
# of the stage with the taps; the stage's own database is not changed.
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(IR_STAGE)
read_db [file join $build $stage.odb]
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set m5 [$tech findLayer M5]

# A tap is 60 nm square, inside the stack's M5 landing.
set half 30
set lib [odb::dbLib_create $db ir_taps $tech "/"]
set masters {}
foreach net {VDD VSS} {
  set master [odb::dbMaster_create $lib IR_TAP_$net]
  $master setWidth [expr {2 * $half}]
  $master setHeight [expr {2 * $half}]
  $master setType CORE
  set mterm [odb::dbMTerm_create $master $net INOUT [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
  odb::dbBox_create [odb::dbMPin_create $mterm] $m5 0 0 [expr {2 * $half}] [expr {2 * $half}]
  $master setFrozen
  dict set masters $net $master
}

set lanes [lmap name [instances_of $lane_master] {$block findInst $name}]
if {[llength $lanes] != 4} {
  error "ir_taps: [llength $lanes] lanes found, expected 4"
}
set count 0
set handle [open [file join $build ${stage}_ir_taps.txt] w]
foreach net {VDD VSS} {
  set per_lane {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5"} continue
      lassign [$box getViaXY] x y
      foreach lane $lanes {
        set outline [$lane getBBox]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          set tap [odb::dbInst_create $block [dict get $masters $net] ir_tap_[$lane getName]_${net}_[incr count]]
          $tap setLocation [expr {$x - $half}] [expr {$y - $half}]
          $tap setPlacementStatus FIRM
          [$tap findITerm $net] connect [$block findNet $net]
          dict incr per_lane [$lane getName]
        }
      }
    }
  }
  foreach lane $lanes {
    set name [$lane getName]
    set taps [expr {[dict exists $per_lane $name] ? [dict get $per_lane $name] : 0}]
    if {$taps < 100} {
      error "ir_taps: $name has $taps $net stacks, expected some hundreds"
    }
    puts $handle "$name $net $taps"
    puts "ir_taps: $name has $taps $net taps"
  }
}
close $handle
write_db [file join $build ${stage}_ir_taps.odb]

# Timing of the routed top at one corner, from its extracted parasitics, with the lanes' clock balance
source [file join [file dirname [info script]] settings.tcl]
source [file join $common clock.tcl]
source [file join [file dirname [info script]] lane_clock.tcl]

set corner $::env(REPORT_CORNER)
read_stage [file join $build 6_final.odb] [dict get {slow SS typical TT fast FF} $corner]
read_spef [file join $build 6_final.spef]
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set block [ord::get_db_block]
set report [file join $build 6_final_timing_$corner.rpt]
set handle [open $report w]
puts $handle "$corner corner, 5% derates, extracted parasitics, propagated clocks, functional mode"
close $handle

foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_clock_skew -setup -digits 1}
  {report_clock_skew -hold -digits 1}
  {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
  {report_checks -path_delay min -group_path_count 5 -format end -digits 1}
  {report_checks -path_delay max -fields {fanout capacitance slew} -digits 1}
  {report_checks -path_delay min -fields {fanout capacitance slew} -digits 1}
} {
  tee -append -file $report -quiet $command
}
set handle [open $report a]
puts $handle [lane_clock_lines $corner]
close $handle

# Clock wiring by layer: the trunks, which should run on M6 and M7 but for their drops to the pins, and the
# leaf nets
set trunks {}
foreach port {clk apb_pclk} {
  lappend trunks {*}[clock_trunk_nets $port]
}
foreach lane [instances_of $lane_master] {
  lappend trunks [[[[ord::get_db_block] findInst $lane] findITerm clk] getNet]
}
set lengths {trunk {} leaf {}}
# The wire's shapes through the path iterator (dbWire getShape refuses a shape argument from Tcl; the
# first routed top stopped here). The iterator reuses its shape, so each is read at once.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set kind [expr {$net in $trunks ? "trunk" : "leaf"}]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] eq "NULL"} continue
      set layer [[$shape getTechLayer] getName]
      set length [um [expr {max([$shape getDX], [$shape getDY])}]]
      dict set lengths $kind $layer [expr {[dict exists $lengths $kind $layer] ? [dict get $lengths $kind $layer] + $length : $length}]
    }
  }
}
set handle [open $report a]
foreach kind {trunk leaf} {
  set total [tcl::mathop::+ 0.0 {*}[dict values [dict get $lengths $kind]]]
  set upper 0.0
  foreach layer {M6 M7} {
    if {[dict exists $lengths $kind $layer]} {
      set upper [expr {$upper + [dict get $lengths $kind $layer]}]
    }
  }
  puts $handle [format "clock %s wires: %.0f um, %.1f%% on M6 and M7, by layer %s" $kind $total \
    [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}] [lsort -stride 2 -index 0 [dict get $lengths $kind]]]
}
close $handle

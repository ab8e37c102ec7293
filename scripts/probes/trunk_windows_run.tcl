# Probe driver: openroad -exit with PROBE_LEVEL (lane or top), PROBE_IN, PROBE_OUT, ROUNDS, MARGIN (um) and THREADS
source [file join [file dirname [info script]] trunk_windows.tcl]

set_thread_count $::env(THREADS)
read_db $::env(PROBE_IN)
if {$::env(PROBE_LEVEL) eq "lane"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set ports {clk}
  set layers {M4 M5}
} else {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set ports {clk apb_pclk}
  set layers {M6 M7}
}
set left [repair_trunk_layers $ports $layers $::env(ROUNDS) $::env(MARGIN) 30 \
  [file join [file dirname $::env(PROBE_OUT)] trunk_windows_drc.rpt]]
if {[catch {detailed_route_num_drvs} markers]} {
  set markers "no router run,"
}
puts "trunk_windows: $left segments left, $markers markers"
write_db $::env(PROBE_OUT)

# The routed lane (flow/common/trunk_route.sh, on M2 to M5): a last router pass, and filler in every row

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl lef_rules.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

# Detailed route
# The router ran here on every net at once (build 5: 30 rounds at most, its markers falling from 13,687 after the
# first), and the clock trunks then left M4 and M5 near other nets' pins. flow/common/trunk_route.sh now routes
# the trunks first, in groups, and every other net around them; this stage takes its database on.
# The database is 5_2_trunks.odb, or its copy with the nets of pins where a try of this stage stopped unrouted
# (ROUTE_DB, set by flow/common/route_retry.sh).
read_db $::env(ROUTE_DB)
set_routing_layers -signal M2-M5 -clock M4-M5

# Last router pass
# The trunk route's last step routed every other net with the trunks held as obstructions, and its router
# counted no markers at its end, yet the probe lane's sign-off found three M2 end-of-line markers there, and a
# new router session on the probe top's routed database counted 92 in its first round. Here the router reads
# the whole routed lane once more, every net an ordinary net, and repairs what it finds, on the pin access that
# the trunk route found (-no_pin_access).
detailed_route -output_drc [file join $build 5_route_drc.rpt] -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1 \
  -no_pin_access
puts "route: [detailed_route_num_drvs] violations after the last router pass"

# Markers left by the router stay in the database for the sign-off's routing check and for the ECO stage.
write_db [file join $build 5_route.odb]

# Filler in every gap of every row, the taps kept
# The placer wants a filler of each threshold voltage that the rows hold.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db [file join $build 5_route.odb]

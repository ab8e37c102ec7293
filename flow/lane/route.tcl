# Lane detailed routing on M2 to M5 and filler in every row

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl lef_rules.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(LANE_BUILD)

read_db [file join $build 5_1_grt.odb]
set_routing_layers -signal M2-M5 -clock M4-M5

# Detailed route
# The router's markers stalled near 2,300 from its fifth round on in one run, so we bound the rounds and keep
# a marker report every fifth round.
detailed_route -output_drc [file join $build 5_route_drc.rpt] -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"

# Markers left by the router stay in the database for the sign-off's routing check and for the ECO stage.
write_db [file join $build 5_route.odb]

# Filler in every gap of every row, the taps kept
# The placer wants a filler of each threshold voltage that the rows hold.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db [file join $build 5_route.odb]

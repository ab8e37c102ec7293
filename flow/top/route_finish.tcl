# The routed top's last router pass, antennas and filler in the spine and channels, from the detailed routing
# of flow/common/trunk_route.sh
source [file join [file dirname [info script]] settings.tcl]
# The database is 5_3_trunks.odb, or its copy with the nets of pins where a try of this stage stopped unrouted
# (ROUTE_DB, set by flow/common/route_retry.sh).
read_db $::env(ROUTE_DB)
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Detailed route
# Earlier builds ran the router here on every net at once, for five rounds
# (run C's four rounds left 9,283, 2,440, 1,612 and 322 markers). The clock
# trunks then left the trunk layers near other nets' pins, so the router now
# runs in flow/common/trunk_route.sh, with the trunks first, in groups.

# Last router pass
# The trunk route's last step routed every other net with the trunks held
# as obstructions, and its router counted no markers at its end, yet a new
# router session on the probe top's routed database counted 92 in its first
# round (the run record on the trunk layer rule). Here the router reads the
# whole routed top once more, every net an ordinary net, and repairs what it
# finds, on the pin access that the trunk route found (-no_pin_access).
detailed_route -output_drc [file join $build 5_route_drc.rpt] -drc_report_iter_step 1 -droute_end_iter 30 \
  -verbose 1 -no_pin_access
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the last router pass"

# Antennas
# The kit's technology LEF states no antenna rules, so the check on the
# routed wires finds nothing to repair. It runs so that a rule added to the
# LEF would stop the stage here.
set antennas [check_antennas]
if {$antennas} {
  error "route: $antennas nets break the antenna rules"
}

# The routed database is written before the filler, so that a failure there
# does not lose the route.
write_db [file join $build 5_route.odb]

# Filler in every gap of the spine's and channels' rows, the taps kept
# The placer wants a filler of each threshold voltage that the rows hold
# (DPL-0050 with the RVT filler alone).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Markers left by the router stay in the database for sign-off's routing check.
write_db [file join $build 5_route.odb]

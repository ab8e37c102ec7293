# Top ECO with routing: a delay cell ahead of each register that misses hold
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $build 6_final.odb]
read_corners {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build 6_final.spef]
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_kit_rc
set block [ord::get_db_block]

proc timing_line {label} {
  puts [format "eco_route: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
timing_line before

# Registers under the hold margin
# On run E's final database the swaps left hold at -3.5 ps at the fast
# corner, on pass-through input registers whose only driver is a channel
# repeater already in RVT, so no flavour swap could reach them. A delay cell
# goes ahead of each such data pin where the pin's setup slack allows it.
set hold_margin 3.0
set setup_floor 60.0
set delay_master HB1xp67_ASAP7_75t_R
set pins {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend pins [get_full_name [get_property $path endpoint]]
}
set pins [lsort -unique $pins]
set chosen {}
foreach name $pins {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  if {![regexp {^SDF} [get_property $cell ref_name]] || [get_property $pin direction] ne "input"} {
    puts "eco_route: $name is no register data pin, left"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $setup_floor} {
    puts [format "eco_route: %s has %.1f ps of setup, under %.0f ps, left" $name $setup $setup_floor]
    continue
  }
  lappend chosen $name
}
puts "eco_route: [llength $pins] pins under $hold_margin ps of hold, [llength $chosen] take a delay cell"
if {![llength $chosen]} {
  puts "eco_route: nothing to mend, the final database stays as it is"
  exit
}

# Edits
# Every placed cell is locked, so that the placer moves the new cells alone.
# insert_buffer needs the detailed placer set up in the session.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
set touched {}
set index 0
foreach name $chosen {
  set pin [get_pins $name]
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set driven [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  lassign [$register getLocation] x y
  incr index
  # insert_buffer appends a number to the net name it is given.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_master -load_pins $pin \
    -location [list [um $x] [um $y]] -buffer_name hold_eco_$index -net_name hold_eco_net_$index]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend touched $driven
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file join $build 6_eco_route_congestion.rpt]

# Routing of the touched nets, with the route stage's settings
detailed_route -output_drc [file join $build 6_eco_route_drc.rpt] -drc_report_iter_step 1 \
  -droute_end_iter 5 -verbose 1
puts "eco_route: [detailed_route_num_drvs] violations after detailed route"
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef [file join $build 6_final.spef]

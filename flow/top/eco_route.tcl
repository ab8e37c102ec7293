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
# A later pass names its cells and the lanes' routing master apart from the first's.
set tag [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne "" ? "_$::env(ECO_PASS)" : ""}]
set delay_master HB1xp67_ASAP7_75t_R
set pins {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend pins [get_full_name [get_property $path endpoint]]
}

# The flat timing of both levels counts the port budgets from the mean arrival
# over the lanes' flops as well, which the lanes' views hide here, and on the
# rebuild of commit 5201317 that mean lay 50 to 80 ps before the clock at the
# pass-through's later stages: 206 input registers missed hold there by up to
# 16.0 ps at the slow corner while this analysis passed them. The pins that
# flow/top/flat_hold.sh lists under the margin take a delay cell too.
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
  set handle [open $::env(ECO_HOLD_PINS)]
  set flat 0
  foreach line [split [read $handle] \n] {
    set name [lindex $line 0]
    if {$name eq ""} continue
    if {[llength [split $name /]] != 2} {
      puts "eco_route: $name lies inside a lane, left"
      continue
    }
    if {![llength [get_pins -quiet $name]]} {
      error "eco_route: the flat timing's pin $name is not in the design"
    }
    lappend pins $name
    incr flat
  }
  close $handle
  puts "eco_route: $flat pins under $hold_margin ps of hold in the flat timing"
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

# Drivers of pins over the slew limit
# The swap ECO has already moved such drivers to SLVT. Where a buffer's
# loads fall in two groups with 4 um or more between them along x, a buffer
# of the same cell goes at the centre of the group farther from the driver
# and drives that group; else the buffer takes the buffer of at least twice
# its drive, in the same flavour. The placer legalizes both near their
# places. On run F the swap ECO left 13 pins up to 322.2 ps at the slow
# corner behind two BUFx6f spine buffers of 58 and 63 loads, 35 of them 14
# to 22 um east of the driver; twice the drive left 29 of them at up to
# 341 ps once rerouted, the wire's own delay.
set slew_limit 320.0
set split_gap 4.0
set split_loads 16
set buffer_drives {2 3 4f 5 6f 8 10 12f 16f 24}
set upsized {}
set splits {}
set lines [with_output_to_variable report {report_check_types -max_slew -violators}]
foreach line [split $report "\n"] {
  if {![regexp {VIOLATED} $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
    error "eco_route: unparsed line in the slew report: $line"
  }
  if {[string first / $name] < 0} {
    puts "eco_route: port $name over the slew limit, left"
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "eco_route: $name found [llength $pin] times"
  }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    puts "eco_route: $name has no single driver, left"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  if {[dict exists $upsized $inst_name] || [dict exists $splits $inst_name]} continue
  set cell [get_property $inst ref_name]
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(SL|L|R)$} $cell -> drive flavour]} {
    puts "eco_route: $name is driven by $inst_name, a $cell, left"
    continue
  }

  # The loads' groups along x
  lassign [[sta::sta_to_db_inst $inst] getLocation] driver_x driver_y
  set entries {}
  set blocks 0
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    if {[[$load_inst getMaster] isBlock]} {
      incr blocks
      continue
    }
    lassign [$load_inst getLocation] x y
    lappend entries [list $x $y $load]
  }
  set entries [lsort -integer -index 0 $entries]
  set best_gap 0
  set best_index -1
  for {set index 1} {$index < [llength $entries]} {incr index} {
    set gap [expr {[lindex $entries $index 0] - [lindex $entries [expr {$index - 1}] 0]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best_index $index
    }
  }
  # Without such a gap, a net of many loads splits at its median along the
  # longer side of its loads' box: run I's scan enable net behind a BUFx24
  # had 81 flops in 11 um by 12 um, and its wire alone took the far ones to
  # 416 ps.
  set groups {}
  if {!$blocks && $best_index > 0 && [um $best_gap] >= $split_gap} {
    set groups [list [lrange $entries 0 [expr {$best_index - 1}]] [lrange $entries $best_index end]]
  } elseif {!$blocks && [llength $entries] >= $split_loads} {
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set entries [lsort -integer -index $axis $entries]
    set half [expr {[llength $entries] / 2}]
    set groups [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]]
  }
  if {[llength $groups]} {
    set far {}
    set far_distance -1
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $centre [lmap entry $group {lindex $entry 2}]]
      }
    }
    lassign $far centre group_pins
    dict set splits $inst_name [list $cell $centre $group_pins]
    puts [format "eco_route: %s (%s) drives %d of its loads through a new buffer at %.2f %.2f, %.1f um from it, for slew" \
      $inst_name $cell [llength $group_pins] [um [lindex $centre 0]] [um [lindex $centre 1]] [um $far_distance]]
    continue
  }

  set target {}
  foreach step $buffer_drives {
    if {[string trimright $step f] >= 2 * $drive} {
      set target BUFx${step}_ASAP7_75t_$flavour
      break
    }
  }
  if {$target eq ""} {
    puts "eco_route: $name is driven by $inst_name, a $cell, the strongest buffer, left"
    continue
  }
  dict set upsized $inst_name [list $cell $target]
}
# Clock gates over the clock slew limit
# Sign-off holds clock pins to 60 ps at the typical corner, which this stage
# does not load. On run I a pass-through input gate (ICGx4) drove its 32
# registers in two groups 27 um apart, which read 71.0 ps there and 90.2 ps
# at the slow corner, while no other gate's registers read over 63.8 ps at
# the slow corner. A gate whose registers read more than 72 ps at the slow
# corner (57 ps at the typical corner by that net's ratio) takes the gate of
# at least twice its drive in its flavour: ICGx8DC took that net to 51.2 ps
# at the typical corner in one session, with its enable's setup slack from
# 40.5 to 24.3 ps, but read 60.24 ps once rerouted (I2). Where the
# registers also fall in two groups 4 um or more apart along the longer side
# of their box, the gate moves to the larger group's centre and a copy of
# its old cell at the other group's centre drives that group.
set clock_slew_floor 72.0
set clones {}
set gate_drives {1 2 3 4 5 6p67DC 8DC}
set gates 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^ICGx([0-9]+)(p([0-9]+))?(DC)?_ASAP7_75t_(SL|L|R)$} $cell -> whole - fraction - flavour]} continue
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set worst 0.0
  set entries {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [[$iterm getInst] getLocation] x y
    lappend entries [list $x $y [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  if {$worst <= $clock_slew_floor} continue
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set entries [lsort -integer -index $axis $entries]
  set best_gap 0
  set best_index -1
  for {set index 1} {$index < [llength $entries]} {incr index} {
    set gap [expr {[lindex $entries $index $axis] - [lindex $entries [expr {$index - 1}] $axis]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best_index $index
    }
  }
  if {$best_index > 0 && [um $best_gap] >= $split_gap} {
    set groups [list [lrange $entries 0 [expr {$best_index - 1}]] [lrange $entries $best_index end]]
    if {[llength [lindex $groups 0]] < [llength [lindex $groups 1]]} {
      set groups [lreverse $groups]
    }
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    dict set clones [$inst getName] [list $cell {*}$centres [lmap entry [lindex $groups 1] {lrange $entry 2 3}]]
    puts [format "eco_route: %s moves to its %d registers at %.2f %.2f, and a copy at %.2f %.2f drives the other %d" \
      [$inst getName] [llength [lindex $groups 0]] [um [lindex $centres 0 0]] [um [lindex $centres 0 1]] \
      [um [lindex $centres 1 0]] [um [lindex $centres 1 1]] [llength [lindex $groups 1]]]
  }
  set target {}
  foreach step $gate_drives {
    regexp {^([0-9]+)(p([0-9]+))?} $step -> step_whole - step_fraction
    if {$step_whole + ($step_fraction eq "" ? 0 : "0.$step_fraction") >= 2 * $drive &&
        [llength [get_lib_cells -quiet */ICGx${step}_ASAP7_75t_$flavour]]} {
      set target ICGx${step}_ASAP7_75t_$flavour
      break
    }
  }
  if {$target eq ""} {
    puts [format "eco_route: %s, a %s, reads %.1f ps at its registers and has no stronger gate, left" [$inst getName] $cell $worst]
    continue
  }
  puts [format "eco_route: %s reads %.1f ps at its registers at the slow corner, %s to %s" [$inst getName] $worst $cell $target]
  dict set upsized [$inst getName] [list $cell $target]
  incr gates
}
puts "eco_route: $gates clock gates take twice their drive for clock slew"

# Delay cells on nearly failing setup paths
# Flat timing of both levels reads input port paths up to 4.5 ps worse than
# this stage, whose lane views stand in for the lanes' own registers. On run
# I it missed by 2.2 ps from rst_n through an HB4xp67 of 198 ps, put in by
# the global-route stage's hold repair, into a register with 67 ps of hold
# slack. A delay cell on a path within 10 ps of missing setup takes the next
# smaller delay cell where it has 40 ps of hold slack or more.
set setup_floor_delay 10.0
set hold_keep 40.0
set delay_steps {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set smaller 0
# A hold query renews the timing and frees the paths found, so the paths'
# delay cells are gathered first.
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_floor_delay -group_path_count 200 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^HB[1-4]xp67_ASAP7_75t_} [get_property $cell ref_name]] && ![dict exists $candidates [get_full_name $pin]]} {
      dict set candidates [get_full_name $pin] $slack
    }
  }
}
dict for {pin_name slack} $candidates {
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set inst_name [get_full_name $cell]
  regexp {^(HB[1-4]xp67)_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> step flavour
  set index [lsearch $delay_steps $step]
  set hold [get_property $pin slack_min]
  if {$index == 0 || $hold < $hold_keep || [dict exists $upsized $inst_name]} continue
  set target [lindex $delay_steps [expr {$index - 1}]]_ASAP7_75t_$flavour
  puts [format "eco_route: %s (%s) on a path at %.1f ps of setup, hold %.1f ps, to %s" $inst_name \
    [get_property $cell ref_name] $slack $hold $target]
  dict set upsized $inst_name [list [get_property $cell ref_name] $target]
  incr smaller
}
puts "eco_route: $smaller delay cells one size smaller for setup"

dict for {inst_name change} $upsized {
  puts "eco_route: $inst_name [lindex $change 0] to [lindex $change 1]"
}
puts "eco_route: [dict size $splits] buffers split their loads and [dict size $upsized] cells change size"
if {![llength $chosen] && ![dict size $upsized] && ![dict size $splits] && ![dict size $clones]} {
  puts "eco_route: nothing to mend, the final database stays as it is"
  exit
}

# Edits
# Every placed cell but the upsized buffers is locked, so that the placer
# moves the new and upsized cells alone. insert_buffer needs the detailed
# placer set up in the session.
remove_fillers
# The placer keeps the manufacturability padding of flow/top/place.tcl, one
# empty site beside each cell with five or more signal pins (run F's second
# routed ECO put 15 delay cells against their registers without it, which
# make check-rules-top refused).
pad_dense_cells
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $upsized [$inst getName]] &&
      ![dict exists $clones [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set_routing_layers -signal M2-M7 -clock M6-M7

# The lanes as the global router saw them
# The route stage gave the lane's master its view's M5 obstruction back for
# detailed routing. With it the global router halves M6's capacity over the
# lanes (see flow/top/floorplan.tcl), and on run F's first routed ECO the
# incremental global route took five pass-through input nets that cross
# lane 1 on M6 60 um south round the lane instead (their delay cells' inputs
# then read up to 415 ps of slew). For the incremental global route the
# lanes take a master of the view less its M5 obstruction, under a name of
# its own, as the floorplan read it; they take their own master back before
# detailed routing.
set lane [[ord::get_db] findMaster $lane_master]
set handle [open [file join $abstract_dir senna_lane.lef]]
set text [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text - obstructions]} {
  error "eco_route: the lane's view has no OBS section"
}
set kept {}
set dropped 0
set layer {}
foreach line [split $obstructions "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line - layer]} {
    if {$layer ne "M5"} {
      lappend kept $line
    }
    continue
  }
  if {$layer eq "M5"} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {!$dropped} {
  error "eco_route: the lane's view has no M5 obstruction"
}
set grt_name ${lane_master}_eco_grt$tag
set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[join $kept \n]\n  END\n"] $text]
set renamed 0
foreach {pattern replacement} [list "\nMACRO $lane_master\n" "\nMACRO $grt_name\n" \
    "\n  FOREIGN $lane_master " "\n  FOREIGN $grt_name " "\nEND $lane_master\n" "\nEND $grt_name\n"] {
  set count [regsub -all -- [string map {[ \\[ ] \\] . \\.} $pattern] $text $replacement text]
  if {$count != 1} {
    error "eco_route: the lane's view has $count lines like [string trim $pattern]"
  }
}
set grt_lef [file join $build ${grt_name}.lef]
set handle [open $grt_lef w]
puts -nonewline $handle $text
close $handle
read_lef $grt_lef
set grt_lane [[ord::get_db] findMaster $grt_name]
if {$grt_lane eq "NULL"} {
  error "eco_route: no master $grt_name after reading $grt_lef"
}
# The timer compares the arcs of the two masters' cells on a swap (and
# stops without a cell), so the new master has the lane's timing views
# under its name, at each corner of the session.
foreach corner {slow fast} {
  set handle [open [file join $abstract_dir senna_lane_$corner.lib]]
  set text [read $handle]
  close $handle
  foreach {old_text new_text} [list "library (senna_lane_$corner)" "library (${grt_name}_$corner)" \
      "cell (\"$lane_master\")" "cell (\"$grt_name\")"] {
    set count [llength [regexp -all -inline -indices -- [string map {( \\( ) \\) . \\.} $old_text] $text]]
    if {$count != 1} {
      error "eco_route: the lane's $corner view has $count lines like $old_text"
    }
    set text [string map [list $old_text $new_text] $text]
  }
  set grt_lib [file join $build ${grt_name}_$corner.lib]
  set handle [open $grt_lib w]
  puts -nonewline $handle $text
  close $handle
  read_liberty -corner $corner $grt_lib
}
set lanes [instances_of $lane_master]
foreach name $lanes {
  if {![[$block findInst $name] swapMaster $grt_lane]} {
    error "eco_route: $name did not take the master $grt_name"
  }
}
puts "eco_route: [llength $lanes] lanes on a master less the view's $dropped M5 obstruction shapes for the global route"

global_route -start_incremental
set touched {}
dict for {inst_name change} $upsized {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route: no instance $inst_name"
  }
  replace_cell [get_cells $inst_name] [lindex $change 1]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set clone_index 0
dict for {inst_name clone} $clones {
  lassign $clone cell keep_centre copy_centre copy_pins
  set gate [$block findInst $inst_name]
  $gate setLocation {*}$keep_centre
  incr clone_index
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $cell] gate_copy${tag}_$clone_index]
  foreach term {CLK ENA SE} {
    set net [[$gate findITerm $term] getNet]
    [$copy findITerm $term] connect $net
    lappend touched [$net getName]
  }
  set old_net [[$gate findITerm GCLK] getNet]
  set net [odb::dbNet_create $block gate_copy_net${tag}_$clone_index]
  $net setSigType [$old_net getSigType]
  [$copy findITerm GCLK] connect $net
  foreach entry $copy_pins {
    lassign $entry register term
    set iterm [[$block findInst $register] findITerm $term]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}$copy_centre
  $copy setPlacementStatus PLACED
  lappend touched [$old_net getName] [$net getName]
}
set split_index 0
dict for {inst_name split} $splits {
  lassign $split cell centre group_pins
  incr split_index
  set driven [[sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects [get_cells $inst_name] \
    -filter "direction == output"]]] getName]
  # insert_buffer appends a number to the names it is given.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $group_pins \
    -location [list [um [lindex $centre 0]] [um [lindex $centre 1]]] \
    -buffer_name slew_split${tag}_$split_index -net_name slew_split_net${tag}_$split_index]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend touched $driven
}
set index 0
foreach name $chosen {
  set pin [get_pins $name]
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set driven [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  lassign [$register getLocation] x y
  incr index
  # insert_buffer appends a number to the net name it is given.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_master -load_pins $pin \
    -location [list [um $x] [um $y]] -buffer_name hold_eco${tag}_$index -net_name hold_eco_net${tag}_$index]]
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
foreach name $lanes {
  if {![[$block findInst $name] swapMaster $lane]} {
    error "eco_route: $name did not take its own master back"
  }
}
puts "eco_route: the lanes take their own master back for detailed routing"

# Routing of the touched nets, with the route stage's settings
detailed_route -output_drc [file join $build 6_eco_route_drc.rpt] -drc_report_iter_step 1 \
  -droute_end_iter 5 -verbose 1
puts "eco_route: [detailed_route_num_drvs] violations after detailed route"

# Markers left
# The signal nets at markers that the rounds left lose their wires and are
# routed once more from their guides (I3 left a short and a cut spacing
# beside the load split's buffer after its fifth round). On run J that gave
# the same two markers again (an M3 spacing to a VSS stack and a V3 cut
# spacing in the packed rows at the spine's south end) within the router's
# first five iterations, and taking also the wires of the 155 other signal
# nets within 1 um of them left 65 markers after five. The router's later
# iterations rip up and reroute around markers at rising costs, so these
# rounds run 30 iterations. A second round also takes the wires of every
# other signal net with a shape within 1 um of a marker. Clock nets keep
# their wires: their trunk rule and balance were set before.
set marker_reach [dbu 1.0]
proc marker_boxes {report} {
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $report] {
    lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  return $boxes
}
proc nets_near_markers {boxes reach} {
  set near {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF ANALOG}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # The terminals' box, widened by 10 um for detours, keeps the shape walk to nets nearby.
    set bbox [$net getTermBBox]
    set slack [expr {$reach + [dbu 10.0]}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] < $x0 - $slack || [$bbox xMin] > $x1 + $slack || \
          [$bbox yMax] < $y0 - $slack || [$bbox yMin] > $y1 + $slack} continue
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      set path [odb::dbWirePath]
      set item [odb::dbWirePathShape]
      set found 0
      while {!$found && [$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
          set shape [$item cget -shape]
          if {[$shape xMax] >= $x0 - $reach && [$shape xMin] <= $x1 + $reach && \
              [$shape yMax] >= $y0 - $reach && [$shape yMin] <= $y1 + $reach} {
            lappend near [$net getName]
            set found 1
            break
          }
        }
      }
      if {[lindex $near end] eq [$net getName]} break
    }
  }
  return $near
}
for {set retry 1} {$retry <= 2 && [detailed_route_num_drvs] > 0} {incr retry} {
  set handle [open [file join $build 6_eco_route_drc.rpt]]
  set report [read $handle]
  close $handle
  set marked {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco_route: marker net $name not found"
    }
    if {[$net getSigType] in {POWER GROUND} || [dict exists $marked [$net getName]]} continue
    dict set marked [$net getName] 1
  }
  if {![dict size $marked]} {
    error "eco_route: [detailed_route_num_drvs] markers name no signal net"
  }
  set neighbours 0
  if {$retry > 1} {
    set boxes [marker_boxes $report]
    if {![llength $boxes]} {
      error "eco_route: no marker box read from the report"
    }
    foreach name [nets_near_markers $boxes $marker_reach] {
      if {![dict exists $marked $name]} {
        dict set marked $name 1
        incr neighbours
      }
    }
  }
  foreach name [dict keys $marked] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_route: round $retry, [dict size $marked] nets at the markers routed again, $neighbours of them\
    neighbours within [um $marker_reach] um ([join [lrange [dict keys $marked] 0 19] {, }])"
  detailed_route -output_drc [file join $build 6_eco_route_drc.rpt] -drc_report_iter_step 1 \
    -droute_end_iter 30 -verbose 1
  puts "eco_route: [detailed_route_num_drvs] violations after detailed route"
}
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

# Placement of the spine logic with the lanes fixed, and the channels' repeaters
source [file join [file dirname [info script]] settings.tcl]

read_stage [file join $build 2_floorplan.odb] SS
read_constraints $::env(TOP_SDC)
set_kit_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# Signal estimates keep the kit's per-unit figures. With M6's resistance the
# placed top read 150 ps better than at global route, where the spine's nets
# run on M2 to M4; the dispatcher's paths then failed with no repair left.

# The kit's fractional drives crowd the pins, and flops and clock gates are
# chosen before placement.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */DFF* */ICG*}]
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [block_property spine] spine_west spine_east
set channels [block_property channels]

# Manufacturability padding
puts "place: [pad_dense_cells] masters padded"

# Channel repeaters
# Every net between the spine and a terminal beyond a channel (a pin on the
# west or east edge, or a pin of lane 0 or 3) gets one buffer in that
# channel, so its wire crosses the lane beside it straight on M6. A port's
# buffer stands at the port's height. Only ports and lane pins have places yet, and
# every other terminal counts as near. The buffer drives the far sinks, or is
# driven by the far driver and drives the rest. Clock nets are left to the
# tree.
set repeater_master BUFx4_ASAP7_75t_L
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}

proc terminal_place {object} {
  set box [$object getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Terminals of a net as {object place drives pin}, where pin is empty for a
# port and place is empty for a cell that has none yet.
proc net_terminals {net} {
  set terminals {}
  foreach bterm [$net getBTerms] {
    lappend terminals [list $bterm [terminal_place $bterm] [expr {[$bterm getIoType] eq "INPUT"}] {}]
  }
  foreach iterm [$net getITerms] {
    set place [expr {[[$iterm getInst] isPlaced] ? [terminal_place $iterm] : {}}]
    lappend terminals [list $iterm $place [$iterm isOutputSignal] \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $terminals
}

# A lane's pins sit in its interface window, 40 um tall, and its far nets
# would cross the next lane in that band alone, where M6 has too few tracks
# for them (up to 188 nets in 10 um at the first global route). So the
# repeaters of lane pins spread, in the order of their pins, over the lanes'
# whole height.
lassign [block_property lanes] lanes_south lanes_north
set repeaters 0
set repeater_names {}
foreach {side channel_west channel_east} [list west {*}[lrange $channels 0 1] east {*}[lrange $channels 2 3]] {
  # Terminals in the channel count as far, so a lane's scan port below the
  # channel needs no repeater.
  set limit [expr {$side eq "west" ? $channel_east : $channel_west}]
  set x [expr {($channel_west + $channel_east) / 2}]
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
    set far {}
    set near {}
    set driver_far 0
    foreach terminal [net_terminals $net] {
      lassign $terminal object place drives pin
      set terminal_x [lindex $place 0]
      if {$place ne "" && (($side eq "west" && $terminal_x <= $limit) || ($side eq "east" && $terminal_x >= $limit))} {
        lappend far $terminal
        set driver_far [expr {$driver_far || $drives}]
      } else {
        lappend near $terminal
      }
    }
    if {![llength $far] || ![llength $near]} continue
    set loads {}
    set port_load 0
    foreach terminal [expr {$driver_far ? $near : $far}] {
      lassign $terminal object place drives pin
      if {$drives} continue
      if {$pin eq ""} {
        set port_load 1
      }
      lappend loads $pin
    }
    set lane_pin [expr {[lindex $far 0 3] ne ""}]
    lappend crossings [list [$net getName] [lindex $far 0 1 1] $lane_pin $port_load $loads [llength $near]]
  }

  # Heights of the lane pins' repeaters
  set lane_crossings [lsort -real -index 1 [lsearch -all -inline -index 2 $crossings 1]]
  set heights {}
  if {[llength $lane_crossings]} {
    set step [expr {($lanes_north - $lanes_south) / [llength $lane_crossings]}]
    foreach entry $lane_crossings {
      dict set heights [lindex $entry 0] [expr {$lanes_south + ([dict size $heights] + 0.5) * $step}]
    }
  }

  foreach entry $crossings {
    lassign $entry net_name y lane_pin port_load loads near_count
    if {$lane_pin} {
      set y [dict get $heights $net_name]
    }
    set name channel_repeater_[incr repeaters]
    if {$port_load} {
      # A port among the far loads: the net's driver is its only near terminal,
      # so the buffer takes the whole net.
      if {$near_count != 1} {
        error "place: $net_name crosses the $side channel to a port and has other near terminals"
      }
      set inserted [insert_buffer -buffer_cell $repeater_master -net $net_name -location [list $x $y] \
        -buffer_name $name]
    } else {
      # insert_buffer takes a single load on its own, without the net, and
      # then names the buffer itself.
      set net_argument [expr {[llength $loads] > 1 ? [list -net $net_name] : {}}]
      set inserted [insert_buffer -buffer_cell $repeater_master {*}$net_argument -load_pins $loads \
        -location [list $x $y] -buffer_name $name]
    }
    lappend repeater_names [[sta::sta_to_db_inst $inserted] getName]
  }
}
puts "place: $repeaters channel repeaters"

# Lane scan ports below a channel
# A net between a pin of lane 0 or 3 and a scan port below the channel beside
# it crosses no lane, so it gets no repeater above. On the trial of run C the
# placement stage's repair took the 117 um of such a net to buffers in the
# spine, 100 um away (u_lane3/scan_out[3] to scan_out[15] through place5701
# and wire4074), and the port missed setup by 130 ps after the tree, where
# run B, with no buffer on the net, met it. A repeater midway down the channel
# takes half the wire each side and stays fixed there.
set scan_repeaters 0
foreach {channel_west channel_east} $channels {
  set x [expr {($channel_west + $channel_east) / 2}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
    set terminals [net_terminals $net]
    if {[llength $terminals] != 2} continue
    set ports [lsearch -all -inline -index 3 $terminals {}]
    if {[llength $ports] != 1} continue
    set pins [lsearch -all -inline -index 3 -not $terminals {}]
    lassign [lindex $ports 0] port port_place port_drives
    lassign [lindex $pins 0] iterm pin_place pin_drives pin
    if {$pin_place eq "" || [[[$iterm getInst] getMaster] getName] ne $lane_master} continue
    set inside 1
    foreach place [list $port_place $pin_place] {
      if {[lindex $place 0] < $channel_west - 0.5 || [lindex $place 0] > $channel_east + 0.5} {
        set inside 0
      }
    }
    if {!$inside || abs([lindex $port_place 1] - [lindex $pin_place 1]) < 40.0} continue
    set y [expr {([lindex $port_place 1] + [lindex $pin_place 1]) / 2}]
    set name channel_repeater_[incr repeaters]
    if {$pin_drives} {
      set inserted [insert_buffer -buffer_cell $repeater_master -net [$net getName] -location [list $x $y] \
        -buffer_name $name]
    } else {
      set inserted [insert_buffer -buffer_cell $repeater_master -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $name]
    }
    lappend repeater_names [[sta::sta_to_db_inst $inserted] getName]
    incr scan_repeaters
  }
}
puts "place: $scan_repeaters repeaters on lane pins' nets to ports below the channels"

# Repeaters on legal sites
# Each repeater takes the free sites nearest its height in its channel's
# rows, nearest the channel's middle, and then stays fixed.
set taps {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    dict lappend taps [[$inst getBBox] yMin] [$inst getBBox]
  }
}
set channel_rows {}
foreach {west east} $channels {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [dbu $west] || [$box xMax] > [dbu $east]} continue
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach taken [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
      if {[$taken xMax] <= [$box xMin] || [$taken xMin] >= [$box xMax]} continue
      set kept {}
      foreach span $spans {
        lassign $span low high
        if {[$taken xMin] > $low} {
          lappend kept [list $low [expr {min($high, [$taken xMin])}]]
        }
        if {[$taken xMax] < $high} {
          lappend kept [list [expr {max($low, [$taken xMax])}] $high]
        }
      }
      set spans $kept
    }
    lappend rows [list [$box yMin] [$box xMin] [$row getOrient] [[$row getSite] getWidth] $spans]
  }
  lappend channel_rows [lsort -integer -index 0 $rows]
}

# The best free place in one row for a cell of the given width, as {cost x span}
proc row_place {entry width middle target} {
  lassign $entry y origin orient site spans
  set best {}
  set index 0
  foreach span $spans {
    lassign $span low high
    set x [expr {max($low, min($high - $width, $middle - $width / 2))}]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
    if {$x + $width > $high} {
      set x [expr {$x - $site}]
    }
    if {$x >= $low && $x + $width <= $high} {
      set cost [expr {abs($y - $target) + abs($x + $width / 2 - $middle)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $index]
      }
    }
    incr index
  }
  return $best
}

foreach name $repeater_names {
  set repeater [$block findInst $name]
  set width [[$repeater getMaster] getWidth]
  lassign [$repeater getLocation] target_x target
  set channel [expr {$target_x < [dbu [expr {($spine_west + $spine_east) / 2}]] ? 0 : 1}]
  set middle [dbu [expr {([lindex $channels [expr {2 * $channel}]] + [lindex $channels [expr {2 * $channel + 1}]]) / 2}]]
  set rows [lindex $channel_rows $channel]
  set start [lsearch -sorted -integer -index 0 -bisect $rows $target]
  set best {}
  for {set step 0} {$step < [llength $rows]} {incr step} {
    set reached 0
    foreach index [list [expr {$start - $step}] [expr {$start + $step + 1}]] {
      if {$index < 0 || $index >= [llength $rows]} continue
      set entry [lindex $rows $index]
      if {$best ne "" && abs([lindex $entry 0] - $target) > [lindex $best 0]} continue
      set reached 1
      set found [row_place $entry $width $middle $target]
      if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
        set best [concat $found $index]
      }
    }
    if {!$reached && $best ne ""} break
  }
  if {$best eq ""} {
    error "place: no free site for repeater $name"
  }
  lassign $best cost x span_index index
  lassign [lindex $rows $index] y origin orient site spans
  $repeater setOrient $orient
  $repeater setLocation $x $y
  $repeater setPlacementStatus FIRM
  lassign [lindex $spans $span_index] low high
  set pieces {}
  if {$x > $low} {
    lappend pieces [list $low $x]
  }
  if {$x + $width < $high} {
    lappend pieces [list [expr {$x + $width}] $high]
  }
  lset rows $index [list $y $origin $orient $site [lreplace $spans $span_index $span_index {*}$pieces]]
  lset channel_rows $channel $rows
}

# Global placement
# The top's logic goes into a fence over the spine, which holds every
# movable cell but the repeaters, for the global placer alone, which does
# not see placement blockages. The legalizer is slow with a fence and needs
# none, since the lanes wall the spine in on both sides. Timing drives the placement, since lane and
# pass-through paths cross up to half the die, and routability too, since
# about 2,000 lane and pass-through wires enter the spine at mid-height.
set region [odb::dbRegion_create $block spine]
odb::dbBox_create $region [dbu $spine_west] [$core yMin] [dbu $spine_east] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region spine]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
  }
}
# The spine's rows are about 43% full, and at a target density of 0.6 the logic
# gathered at mid-height: on the first routed top nine of ten of the detailed
# router's markers lay there, on M2 to M4. A target of 0.5 spreads it.
global_placement -density 0.5 -timing_driven -routability_driven
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Pass-through input stages together
# Each input stage's clock gate drives its 32 registers with no buffer under
# it (see the clock tree stage), so the registers must stand in one group.
# Each register's data come from a channel repeater on the west side and go
# to an inverter on the east side of the spine, so the placer may put it
# anywhere on that line: on run I, stage 8's words 27 to 31 stood at x 231.5
# um and the other 27 at x 200 to 204 um, and the gate read 71.0 ps of clock
# slew at the typical corner (ICGx4) and 60.24 ps (ICGx8DC) against
# sign-off's 60 ps. A register more than 8 um across or 10 um along the
# spine from its stage's median moves onto the median in that direction, on
# the same line as before, so its data wires keep their length; the
# legalizer then gives it a free site beside the others.
proc gather_input_stages {} {
  set block [ord::get_db_block]
  array set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_passthrough\.g_stage\\\[(\d+)\\\]\.words} [$inst getName] -> stage]} {
      lappend members($stage) $inst
    }
  }
  set moved 0
  for {set stage 0} {$stage < 16} {incr stage} {
    if {![info exists members($stage)] || [llength $members($stage)] != 32} {
      error "place: pass-through stage $stage has no 32 registers"
    }
    set xs {}
    set ys {}
    foreach inst $members($stage) {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set median_x [lindex [lsort -integer $xs] 16]
    set median_y [lindex [lsort -integer $ys] 16]
    foreach inst $members($stage) {
      lassign [$inst getLocation] x y
      set new_x [expr {abs($x - $median_x) > [dbu 8.0] ? $median_x : $x}]
      set new_y [expr {abs($y - $median_y) > [dbu 10.0] ? $median_y : $y}]
      if {$new_x != $x || $new_y != $y} {
        puts [format "place: %s moves from (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] \
          [um $x] [um $y] [um $new_x] [um $new_y]]
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
  }
  return $moved
}
puts "place: [gather_input_stages] pass-through input registers moved to their stage's group"

# Scan chains
# Chains 16 to 18 take the core clock's flops and chain 19 the APB clock's,
# so that no chain crosses between clocks; the lanes' chains 0 to 15 run
# through the lanes' own ports.
proc stitch_clock_domain {clock inputs outputs} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  rename scan_flops all_scan_flops
  proc scan_flops {} [list return $flops]
  set count [stitch_scan_chains $inputs $outputs]
  rename scan_flops {}
  rename all_scan_flops scan_flops
  return $count
}
set stitched [stitch_clock_domain clk {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]}]
incr stitched [stitch_clock_domain apb_pclk {scan_in[19]} {scan_out[19]}]
# No chain may end on a synchronizer's first stage, which sign-off's
# crossings check fails; chain 19 of the first routed top ended on
# u_apb.u_sync.first_stage[5]. The nearest flop ahead of the chain's end
# that is no such stage moves to the end; the flops between keep their order.
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc end_chain_off_synchronizers {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  # The chain reaches the port straight, or through the port's buffer once there is one.
  set mover $port
  set driver [chain_driver [$port getNet]]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set mover [[$driver getInst] findITerm A]
  }
  set driver [chain_driver [$mover getNet]]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    error "place: $port_name is driven by no scan flop"
  }
  set last [$driver getInst]
  set flop $last
  set follower NULL
  set passed 0
  while {[string match {*u_sync.first_stage*} [$flop getName]]} {
    set driver [chain_driver [[$flop findITerm SI] getNet]]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      error "place: chain $port_name has only synchronizer stages at its end"
    }
    set follower $flop
    set flop [$driver getInst]
    incr passed
  }
  if {!$passed} {
    return 0
  }
  if {[llength [[[$flop findITerm QN] getNet] getBTerms]]} {
    error "place: [$flop getName] drives a port and cannot end chain $port_name"
  }
  set ahead [[$flop findITerm SI] getNet]
  set flop_out [[$flop findITerm QN] getNet]
  set last_out [[$last findITerm QN] getNet]
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect $ahead
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $last_out
  $mover disconnect
  $mover connect $flop_out
  return $passed
}
foreach chain {16 17 18 19} {
  set swaps [end_chain_off_synchronizers "scan_out\[$chain\]"]
  if {$swaps} {
    puts "place: chain $chain ends off the synchronizers, its last flop moved past $swaps of their stages"
  }
}
if {$stitched != [llength [scan_flops]]} {
  error "place: $stitched of [llength [scan_flops]] scan flops on a chain"
}
puts "place: $stitched flops on four chains"

# Port buffers
# The scan outputs are stitched by now. Repair may take a port's buffer out again, so it is checked once
# more after repair.
puts "place: [buffer_ports_alone] port buffers"

# Long input port nets
# On run C eleven register data pins broke sign-off's 320 ps slew limit, by
# much the same at every corner (398 ps at the slow, 370 ps at the fast), so
# the wire's resistance made it rather than the driver: coefficient ports at
# the north edge whose BUFx4 port buffer drove 100 to 125 um of wire down the
# spine to four registers on both sides of the stack memories. A port
# buffer whose farthest load lies more than 80 um away takes a second buffer
# halfway to its loads' centre. Nets that go on to a lane or a channel
# repeater keep the repeaters they have.
set port_reach 80.0
set port_repeaters 0
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set ports [$input_net getBTerms]
  if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} continue
  set net [[$inst findITerm Y] getNet]
  lassign [terminal_place [$inst findITerm Y]] buffer_x buffer_y
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  set reach 0.0
  set kept 0
  foreach terminal [net_terminals $net] {
    lassign $terminal object place drives pin
    if {$drives} continue
    if {$pin eq "" || $place eq "" || [[[$object getInst] getMaster] isBlock] || \
        [[$object getInst] getName] in $repeater_names} {
      set kept 1
      break
    }
    lassign $place x y
    lappend loads $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set reach [expr {max($reach, abs($x - $buffer_x) + abs($y - $buffer_y))}]
  }
  if {$kept || ![llength $loads] || $reach <= $port_reach} continue
  set x [expr {($buffer_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($buffer_y + $sum_y / [llength $loads]) / 2}]
  set name port_repeater_[incr port_repeaters]
  set net_argument [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
  insert_buffer -buffer_cell $repeater_master {*}$net_argument -load_pins $loads -location [list $x $y] \
    -buffer_name $name
}
puts "place: $port_repeaters input port nets longer than $port_reach um take a repeater halfway"
check_constraints

# Legal placement, then the electrical and setup repairs
# The wires across the lanes have their repeaters in the channels, so wire
# length alone adds none over a lane. The buffers that slew repair still
# puts over a lane move up to a lane's width to the nearest rows, in the
# spine or a channel.
detailed_placement
estimate_parasitics -placement
# Repair leaves unbuffering out: it took port buffers and channel repeaters
# away, and left a coefficient port driving 150 um of wire (28 fF).
repair_design -max_wire_length 250
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap" -max_passes 10
puts "place: [buffer_ports_alone] port buffers after repair"
# Repair sizes some repeaters up, so they may move now to clear their neighbours.
foreach name $repeater_names {
  set repeater [$block findInst $name]
  if {$repeater ne "NULL"} {
    $repeater setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement {1700 100}
check_placement -verbose
check_macros

# Only repeaters and taps stand in the channels.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  foreach {west east} $channels {
    if {[$box xMax] > [dbu $west] && [$box xMin] < [dbu $east]} {
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend intruders [$inst getName]
      }
    }
  }
}
if {[llength $intruders]} {
  error "place: [llength $intruders] cells other than repeaters in the channels: [lrange $intruders 0 9]"
}

# Repeaters and repair buffers join the supplies.
global_connect
check_supplies {VDD VSS}

write_db [file join $build 3_place.odb]

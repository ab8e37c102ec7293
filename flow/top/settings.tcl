# Settings and shared procedures of the top's physical flow

set common [file join [file dirname [info script]] .. common]
foreach file {views.tcl checks.tcl scan.tcl lef_rules.tcl} {
  source [file join $common $file]
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
set build $::env(TOP_BUILD)
set abstract_dir $::env(LANE_ABSTRACT)

# views
set vts {L SL R}
set ram_master fakeram7_256x32
set lane_master senna_lane
set tap_master TAPCELL_ASAP7_75t_R

# floorplan
set channel_limit 12.0
set lane_shift_limit 0.6
set lane_halo 2.16
set ram_halo 1.08
# Beside a stack memory's pin edge the rows stop this far short of it, so
# that the band holds neither cells nor the grid's via stacks (flow/top/
# floorplan.tcl): the memories' pins are reached on M3 and M4 there.
set ram_pin_band 4.32
set spine_utilization 0.5
set cell_growth 1.15

# power grid: M5 straps in the spine and channels, an M8 and M9 mesh, with
# offsets to the first (power) strap's centre from the core's corner
set m5_width 0.12
set m5_pitch 1.92
set m5_offset 0.144
set m8_width 1.8
set m8_pitch 10.8
set m8_offset 2.7
# with a narrow VSS strap along the south edge (flow/top/pdn.tcl)
set m8_edge_width 0.5
set m8_edge_offset 0.28
set m9_width 1.8
set m9_pitch 8.0
# M9's offset centres the bump array: VDD bumps from 8.7 um and VSS bumps to
# 8.7 um from the east edge, eleven columns each. With VSS from 40 um and ten
# columns, VSS dropped 1.98% at the west edge with the lanes' current spread
# over their stacks; centred, the worst was 1.37% at the floorplan.
set m9_offset 8.7
set bump_pitch 40.0
set bump_size 12.0

# reserved tracks
set reserved_layer M7
set reserved_every 5

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Cell views of a corner (SS, TT or FF) with the stack memories and the lane's model
proc read_corner_liberty {corner} {
  global vts ram_master abstract_dir
  read_kit_liberty $corner $vts $ram_master
  read_liberty [file join $abstract_dir senna_lane_[dict get {SS slow TT typical FF fast} $corner].lib]
}

# Several corners in one session, by the lane views' names (slow, typical, fast)
proc read_corners {names} {
  global vts ram_master abstract_dir
  set corners {}
  foreach name $names {
    lappend corners $name [dict get {slow SS typical TT fast FF} $name]
  }
  read_kit_corners $corners $vts $ram_master
  foreach name $names {
    read_liberty -corner $name [file join $abstract_dir senna_lane_$name.lib]
  }
}

proc read_stage {db corner} {
  read_corner_liberty $corner
  read_db $db
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc block_property {name} {
  set property [odb::dbStringProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "the block records no $name"
  }
  return [$property getValue]
}

# Supply straps of a layer as {net low high} in um across the straps, power
# first, as pdngen draws them from the core's edge at the given origin.
proc supply_straps {layer origin extent} {
  set name [string tolower $layer]
  set width [set ::${name}_width]
  set pitch [set ::${name}_pitch]
  set straps {}
  for {set centre [expr {$origin + [set ::${name}_offset]}]} {$centre + $width / 2 <= $extent} \
      {set centre [expr {$centre + $pitch / 2}]} {
    set net [expr {[llength $straps] % 2 ? "VSS" : "VDD"}]
    lappend straps [list $net [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
  }
  if {$layer eq "M8"} {
    set centre [expr {$origin + $::m8_edge_offset}]
    lappend straps [list VSS [expr {$centre - $::m8_edge_width / 2}] [expr {$centre + $::m8_edge_width / 2}]]
  }
  return $straps
}

# Every fifth M7 track across the die stays free. The floorplan takes those
# tracks out of the layer's grid and records them on the block, since the
# grid no longer shows them afterwards.
proc reserve_tracks {} {
  global reserved_layer reserved_every
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $reserved_layer]
  set reserved [reserved_tracks $reserved_layer $reserved_every]
  set grid [$block findTrackGrid $layer]
  if {[$grid getNumGridPatternsX] != 1} {
    error "$reserved_layer has [$grid getNumGridPatternsX] track patterns, expected the kit's one"
  }
  lassign [$grid getGridPatternX 0] origin count step
  set horizontal {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend horizontal [$grid getGridPatternY $index]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  for {set offset 1} {$offset < $reserved_every} {incr offset} {
    set free [expr {($count - $offset + $reserved_every - 1) / $reserved_every}]
    $grid addGridPatternX [expr {$origin + $offset * $step}] $free [expr {$reserved_every * $step}]
  }
  foreach pattern $horizontal {
    $grid addGridPatternY {*}$pattern
  }
  odb::dbStringProperty_create $block reserved_tracks [concat $reserved_layer $reserved]
  return [llength $reserved]
}

# A shape sits on a reserved track when it comes within half a minimum width
# of the track's centre. Returns the layer, the half width and the centres in um.
proc reserved_centres {} {
  set value [block_property reserved_tracks]
  set layer [lindex $value 0]
  set half [expr {[um [[[[ord::get_db] getTech] findLayer $layer] getWidth]] / 2}]
  return [list $layer $half [lsort -real [lrange $value 1 end]]]
}

proc on_reserved_track {low high half centres} {
  set index [expr {max([lsearch -sorted -real -bisect $centres [expr {$low - $half}]], 0)}]
  for {} {$index < [llength $centres]} {incr index} {
    set centre [lindex $centres $index]
    if {$centre - $half >= $high} {
      return 0
    }
    if {$centre + $half > $low} {
      return 1
    }
  }
  return 0
}

# Every port that switches, but the clock ports, meets a buffer of its own beside its pin. The port keeps its net,
# and a new buffer takes the net's cells over to a net of its own. Returns the number of buffers added.
proc buffer_ports_alone {} {
  set block [ord::get_db_block]
  set clock_nets [lmap port {clk apb_pclk} {[[$block findBTerm $port] getNet] getName}]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
    set iterms [$net getITerms]
    # An unread input (apb_pwdata[31:4]) keeps no buffer: on run B such buffers drove nets without wires,
    # which the flat timing run counted among its drivers without parasitics.
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set name port_buffer_[$bterm getId]
    for {set copy 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr copy} {
      set name port_buffer_[$bterm getId]_$copy
    }
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    [$buffer findITerm A] connect [expr {$input ? $net : $inner}]
    [$buffer findITerm Y] connect [expr {$input ? $inner : $net}]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {min(max([um [expr {([$box yMin] + [$box yMax]) / 2}]], [um [$core yMin]]), [um [$core yMax]] - 0.27)}]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# Names of the block's instances now, as a dict, to tell later which are new.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Hold repair puts its buffer where the driver stands, so that a weak delay
# cell drives the whole wire after it: on the first routed top one HB4xp67
# drove 15 fF across a lane in 242 ps and made both the pass-through's setup
# and the slew limit fail. Each hold buffer that is not in before and whose
# loads lie within reach (um) of each other moves beside them, so that the
# driver, a port buffer, channel repeater or lane pin, drives the wire. The
# legalizer then finds it a site. Returns the number of buffers moved.
proc move_hold_buffers_to_loads {before {reach 20.0}} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || ![string match hold* $name]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} continue
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    if {[um [expr {$x_high - $x_low}]] > $reach || [um [expr {$y_high - $y_low}]] > $reach} continue
    set master [$inst getMaster]
    set x [expr {($x_low + $x_high) / 2 - [$master getWidth] / 2}]
    set y [expr {($y_low + $y_high) / 2 - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < [dbu 2.0]} continue
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Hold margin on the lanes' outputs
# Sign-off times the lanes by their timing views, and met hold on run C by
# 2.0 ps; flat timing of the same layout (both netlists and parasitics)
# missed it by 9.9 ps at the fast corner and 5.1 ps at the slow one, on
# paths from a lane's output into top registers (u_core_regs.running_sample,
# the pass-through's stages). The flow's hold repair and the ECO stage time
# the lanes' arcs 7% faster on early paths (0.88 against the kit's 0.95),
# about 12 ps of a lane's clock-to-output at the fast corner. Sign-off's
# constraints keep the kit's derates.
proc lane_hold_margin {} {
  global lane_master
  set lanes [get_cells -quiet -filter "ref_name == $lane_master" *]
  if {[llength $lanes] != 4} {
    error "lane_hold_margin: [llength $lanes] lanes found, expected 4"
  }
  set_timing_derate -early -cell_delay 0.88 $lanes
}

# Clock gates and the registers' mean
# On run C sign-off's port skew was 52.2 ps against 47.2 ps at the slow
# corner: 235 of 2,635 port registers lay over, the worst the dispatcher's
# load registers behind u_dispatch.g_load[1]'s data clock gate, 52 ps before
# the registers' mean; that gate's 257 registers sat 23.6 ps before it on
# average with the final parasitics, but 7 ps after it with the tree
# stage's. The tree builder balances gated branches against free ones only
# coarsely. A clock gate whose registers sit on average more than 12 ps
# before the mean takes delay buffers ahead of its clock pin, one for each
# 20 ps short (about a buffer's delay), at the tree stage with placement
# parasitics and again at the global-route stage with its wires'.

# The timer's pin of an instance's terminal; odb escapes the brackets in the
# names, which the timer's patterns match as any character.
proc sta_pin {inst terminal} {
  set pattern "[string map {\\[ ? \\] ?} [$inst getName]]/$terminal"
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    error "sta_pin: [llength $pins] pins match $pattern"
  }
  return $pins
}

# The registers' clock pins behind a clock gate, through the tree's buffers
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [sta_pin $inst CLK]
      }
    }
  }
  return $found
}

proc gate_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock gates other than those given, with their registers, as {inst pins}
proc other_clock_gates {skipped} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $skipped} continue
    set pins [gated_registers $inst]
    if {[llength $pins]} {
      lappend gates [list $inst $pins]
    }
  }
  return $gates
}

# Delay buffers ahead of the gates that are early, all at once from the
# present parasitics; returns how many went in. The stage's parasitics are
# estimated again by the caller.
proc balance_clock_gates {gates master stage parasitics} {
  set mean [mean_clock_arrival clk slow]
  set added 0
  foreach entry $gates {
    lassign $entry gate pins
    set offset [expr {[gate_mean_arrival $pins] - $mean}]
    set count [expr {$offset < -12.0 ? int(floor(-$offset / 20.0 + 0.5)) : 0}]
    if {$offset < -12.0 && !$count} {
      set count 1
    }
    puts [format "%s: %s, %d registers at %+.1f ps from the mean (%s parasitics), %d delay buffers" \
      $stage [$gate getName] [llength $pins] $offset $parasitics $count]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name ${stage}_gate_delay_[$gate getId]_$index
      insert_buffer -buffer_cell $master -load_pins [sta_pin $gate CLK] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
      incr added
    }
  }
  return $added
}

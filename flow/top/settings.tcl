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

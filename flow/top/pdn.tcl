# Power grid of the top: rails, M5 straps in the spine and channels, an M8
# and M9 mesh, via stacks to the lanes' straps, and the bump sources
source [file join [file dirname [info script]] settings.tcl]

read_stage [file join $build 2_1_floorplan.odb] SS
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M5 straps fill the spine and the channels, and pdngen leaves them out over
# the lanes, whose abstracts block M5. M8 runs east-west and M9 north-south
# over the whole die; M9 carries the top's supply pins. The M5 to M8 stack
# has cuts on V5, V6 and V7 only, with no straps on M6 or M7. The cut pitches
# keep V6 cuts 45 nm apart and V8 cuts clear of each other in the deck.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -starts_with POWER
# The rows under the south stack memories lie between the die's edge and the
# first VSS strap on M8, which crosses the memories, and VSS reached them
# only over the M5 straps: 1.67% at run I's placement, against 1.24% on VDD,
# whose first strap crosses those rows. A narrow VSS strap runs along the
# south edge. pdngen drops it without a word if it touches the core's edge or
# comes within about 1.2 um of the first VDD strap.
add_pdn_stripe -grid core -layer M8 -width $m8_edge_width -pitch $m8_pitch -offset $m8_edge_offset \
  -nets VSS -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# In the spine the stacks are six cuts long, as over the lanes: at the
# strap's full width (1.8 um) each stack's M6 patch took every M6 track
# under the M8 strap, a third of the spine's M6 tracks, and 1,983 of the
# 3,345 markers left after run B's detailed routing lay on M6 in the spine,
# most beside those stacks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: their M5 supply pins meet the M8 straps through stacks six cuts
# long. A stack as long as the strap is wide takes every M6 track under it,
# and M6 is the only layer that runs east-west over a lane. At full length the
# first global route overflowed M6 over lanes 1 and 2 by 16,500.
define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# Stack memories: their M4 supply pins meet the M5 straps over them.
# The grid's halo ends 0.54 um short of the rows' cut at the memories' ends:
# the rail on the cut, 1.08 um from a memory, otherwise loses its stacks, and
# the last row under the south pair was then fed only from beyond the pair
# (2.10% at run I's first placement).
set ram_end_halo [expr {$ram_halo - 0.54}]
define_pdn_grid -name rams -macro -cells $ram_master -halo [list $ram_halo $ram_end_halo $ram_halo $ram_end_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Pin-edge bands
# The rows stop ram_pin_band short of each stack memory's pin edge
# (floorplan.tcl), and the rails and their M2-to-M5 stacks with them; no
# stack may stand in such a band.
set band [dbu $ram_pin_band]
set regions {}
foreach name [instances_of $ram_master] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {lappend regions [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]}
    MY {lappend regions [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]}
    default {error "pdn: $name stands [$inst getOrient], not R0 or MY"}
  }
}
set in_band 0
set beside 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      lassign [$box getViaXY] x y
      foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {$y <= $y0 || $y >= $y1} continue
        if {$x > $x0 && $x < $x1} {
          incr in_band
        } elseif {$x >= $x0 - $band && $x <= $x1 + $band} {
          incr beside
        }
      }
    }
  }
}
if {$in_band} {
  error "pdn: $in_band M2-to-M5 stacks in the stack memories' pin-edge bands"
}
if {!$beside} {
  error "pdn: no M2-to-M5 stack found beside the stack memories' pin-edge bands"
}
puts "pdn: no M2-to-M5 stack in the pin-edge bands, $beside within [format %.2f $ram_pin_band] um beyond them"

# Reserved tracks
# A stack down to a lane strap that lies on a reserved track goes, its three
# cuts and its M6 patch together. The spine's
# own straps sit between reserved tracks by their offset.
lassign [reserved_centres] reserved_layer half centres
set removed 0
set kept 0
set patches_removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stacks {}
    set hits {}
    set patches {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] in {M6 M7}} {
          lappend patches $box
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ni {M5 M6 M7}} continue
      set place [$box getViaXY]
      dict lappend stacks $place $box
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] ne $reserved_layer} continue
        set low [um [expr {[lindex $place 0] + [$shape xMin]}]]
        set high [um [expr {[lindex $place 0] + [$shape xMax]}]]
        if {[on_reserved_track $low $high $half $centres]} {
          dict set hits $place [list [$box yMin] [$box yMax]]
        }
      }
    }

    # pdngen also draws M6 and M7 patches on the stacks, centred on the
    # stack's x, which go with it.
    set removed_x {}
    dict for {place span} $hits {
      dict lappend removed_x [lindex $place 0] $span
    }
    foreach box $patches {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![dict exists $removed_x $x]} continue
      foreach span [dict get $removed_x $x] {
        lassign $span low high
        if {[$box yMin] < $high && [$box yMax] > $low} {
          odb::dbSBox_destroy $box
          incr patches_removed
          break
        }
      }
    }
    dict for {place boxes} $stacks {
      if {[dict exists $hits $place]} {
        foreach box $boxes {
          odb::dbSBox_destroy $box
        }
        incr removed
      } else {
        incr kept
      }
    }
  }
}
puts "pdn: $kept M5 to M8 stacks, $removed removed from reserved tracks"
puts "pdn: $patches_removed M6 and M7 patches removed with them"
# The straps as drawn must be those that the floorplan kept the pins clear of.
set core [$block getCoreArea]
set drawn {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M8 M9}} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8"} {
        if {[$box getDX] < [$core dx] / 2} continue
        dict set drawn $layer [list $net [um [$box yMin]] [um [$box yMax]]] 1
      } else {
        if {[$box getDY] < [$core dy] / 2} continue
        dict set drawn $layer [list $net [um [$box xMin]] [um [$box xMax]]] 1
      }
    }
  }
}
foreach {layer origin extent} [list M5 [$core xMin] [$core xMax] M8 [$core yMin] [$core yMax] M9 [$core xMin] [$core xMax]] {
  set expected {}
  foreach strap [supply_straps $layer [um $origin] [um $extent]] {
    lassign $strap net low high
    lappend expected [list $net [format %.3f $low] [format %.3f $high]]
  }
  foreach strap [dict keys [dict get $drawn $layer]] {
    lassign $strap net low high
    if {[list $net [format %.3f $low] [format %.3f $high]] ni $expected} {
      error "pdn: a $net strap on $layer at $low to $high um is not where the floorplan expects it"
    }
  }
}
lassign [reserved_centres] reserved_layer half centres
foreach strap [dict keys [dict get $drawn M5]] {
  lassign $strap net low high
  set centre [expr {($low + $high) / 2}]
  if {[on_reserved_track [expr {$centre - $half}] [expr {$centre + $half}] $half $centres]} {
    error "pdn: the $net strap on M5 at $low um lies on a reserved track"
  }
}

check_supplies {VDD VSS}

# Bumps
# VDD bumps stand on a 40 um square grid and VSS bumps on the same grid moved
# by half a pitch in both directions, each on an M9 strap of its own net.
# Each bump feeds its strap at five points across its pad. The list goes to
# a Tcl file for the flow's drop analysis and to sign-off's power include.
set m9_vdd [expr {[um [$core xMin]] + $m9_offset}]
set half_pitch [expr {$bump_pitch / 2}]
set x_first {}
for {set x $m9_vdd} {$x < $m9_vdd + $bump_pitch} {set x [expr {$x + $m9_pitch}]} {
  if {$x < $bump_size / 2} continue
  set count [expr {int(($die_width - $bump_size / 2 - $x) / $half_pitch) + 1}]
  set error [expr {abs($x + ($count - 1) * $half_pitch / 2 - $die_width / 2)}]
  if {$x_first eq "" || $error < $best_error} {
    lassign [list $x $count $error] x_first columns best_error
  }
}
set rows [expr {int(($die_height - $bump_size) / $half_pitch) + 1}]
set y_first [expr {($die_height - ($rows - 1) * $half_pitch) / 2}]
set bumps {VDD {} VSS {}}
set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {($column + $row) % 2} continue
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$x_first + $column * $half_pitch}]
    set y [expr {$y_first + $row * $half_pitch}]
    if {$x - $bump_size / 2 < 0 || $x + $bump_size / 2 > $die_width} continue
    dict lappend bumps $net [list $x $y]
    foreach step {-2 -1 0 1 2} {
      dict lappend points $net [list M9 $x [expr {$y + $step * $bump_size / 5}]]
    }
  }
}
foreach net {VDD VSS} {
  foreach point [dict get $points $net] {
    lassign $point layer x y
    set found 0
    foreach strap [dict keys [dict get $drawn M9]] {
      lassign $strap strap_net low high
      if {$strap_net eq $net && $x >= $low && $x <= $high && $y >= [um [$core yMin]] && $y <= [um [$core yMax]]} {
        set found 1
      }
    }
    if {!$found} {
      error "pdn: the $net bump point at $x $y is on no M9 strap of $net"
    }
  }
}
set handle [open [file join $build bumps.tcl] w]
puts $handle "set bump_size $bump_size"
puts $handle "set bumps [list $bumps]"
puts $handle "set bump_points [list $points]"
close $handle
set handle [open $::env(TOP_POWER_INCLUDE) w]
puts $handle "# Bump points of the top as sign-off's power sources."
puts $handle "# Generated by the power grid stage (flow/top/pdn.tcl): edit that script, not this file."
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \["
  foreach point [dict get $points $net] {
    puts $handle [format {  ["%s", %.3f, %.3f],} {*}$point]
  }
  puts $handle "\]"
}
close $handle
puts "pdn: [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS bumps"

write_db [file join $build 2_floorplan.odb]

# Pins of the top, sourced by the floorplan once the lanes and spine are known

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $found} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# Track centres of a layer between two coordinates, clear of the intervals
# given in um across the tracks.
proc free_tracks {layer_name low high blocked} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set centres [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set found {}
  foreach centre [lsort -integer -unique $centres] {
    set position [um $centre]
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach interval $blocked {
      lassign $interval from to
      if {$position >= $from && $position <= $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend found $position
    }
  }
  return $found
}

# Pins along one edge on every stride-th free track, centred in the range.
proc place_edge {ports edge layer positions stride} {
  global die_width die_height
  set needed [expr {([llength $ports] - 1) * $stride + 1}]
  if {$needed > [llength $positions]} {
    error "[llength $ports] pins need $needed tracks of $layer on the $edge edge, [llength $positions] are free"
  }
  set first [expr {([llength $positions] - $needed) / 2}]
  set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set length 0.4
  foreach port $ports {
    set position [lindex $positions $first]
    switch $edge {
      north { set location [list $position [expr {$die_height - $length / 2}]]; set size [list $width $length] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
      west { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
      east { set location [list [expr {$die_width - $length / 2}] $position]; set size [list $length $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    incr first $stride
  }
}

# Vertical edges: M6 tracks clear of the M8 straps, whose via stacks to the
# lanes' straps take the M6 tracks under them.
set m8_blocked {}
set core [$block getCoreArea]
foreach strap [supply_straps M8 [um [$core yMin]] [um [$core yMax]]] {
  lassign $strap net low high
  lappend m8_blocked [list [expr {$low - 0.1}] [expr {$high + 0.1}]]
}
set m6_free [free_tracks M6 0.5 [expr {$die_height - 0.5}] $m8_blocked]
# The pass-through's wires cross two lanes on M6, which is the only layer
# running east-west over them, so their pins spread over the whole edge.
set west_ports [ports_matching {recon_in_valid recon_in_data*}]
set east_ports [ports_matching {recon_out_valid recon_out_data*}]
set stride [expr {max(2, ([llength $m6_free] - 1) / ([llength $west_ports] - 1))}]
place_edge $west_ports west M6 $m6_free $stride
place_edge $east_ports east M6 $m6_free $stride

# Horizontal edges: M5 tracks over the spine, clear of the spine's M5 straps.
set m5_blocked {}
foreach strap [supply_straps M5 [um [$core xMin]] [um [$core xMax]]] {
  lassign $strap net low high
  lappend m5_blocked [list [expr {$low - 0.08}] [expr {$high + 0.08}]]
}
set spine_margin 1.0
set m5_free [free_tracks M5 [expr {$spine_west + $spine_margin}] [expr {$spine_east - $spine_margin}] $m5_blocked]

# The lanes' own scan ports stand on the south edge beside their lane: below
# the channels for lanes 0 and 3, and at the ends of the spine for lanes 1
# and 2. A chain's wire then runs down beside its lane instead of across the
# die, which took up to 300 ps of the half period that functional mode
# leaves these ports.
set lane_scan {}
foreach port [ports_matching {scan_in* scan_out*}] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      dict lappend lane_scan [[$iterm getInst] getName] $port
    }
  }
}
set placed_scan {}
foreach name $lanes index {0 1 2 3} {
  if {![dict exists $lane_scan $name]} continue
  set ports [dict get $lane_scan $name]
  set count [expr {2 * [llength $ports]}]
  switch $index {
    0 {
      set free [free_tracks M5 [expr {[lindex $channels 0] + 0.5}] [expr {[lindex $channels 1] - 0.5}] $m5_blocked]
    }
    1 {
      set free [lrange $m5_free 0 [expr {$count - 1}]]
      set m5_free [lrange $m5_free $count end]
    }
    2 {
      set free [lrange $m5_free end-[expr {$count - 1}] end]
      set m5_free [lrange $m5_free 0 end-$count]
    }
    3 {
      set free [free_tracks M5 [expr {[lindex $channels 2] + 0.5}] [expr {[lindex $channels 3] - 0.5}] $m5_blocked]
    }
  }
  place_edge $ports south M5 $free 2
  lappend placed_scan {*}$ports
}

set north_ports [ports_matching {coef_valid coef_ready coef_desc* coef_data* cmd_valid cmd_ready cmd_data*}]
set south_ports {}
foreach port [ports_matching {rate_valid rate_ready rate_data* rst_n apb_presetn apb_p* scan_en scan_in* scan_out*}] {
  if {$port ni $placed_scan && $port ne "apb_pclk"} {
    lappend south_ports $port
  }
}
set stride [expr {[llength $m5_free] >= 2 * [llength $north_ports] ? 2 : 1}]
place_edge $north_ports north M5 $m5_free $stride
set stride [expr {[llength $m5_free] >= 2 * [llength $south_ports] ? 2 : 1}]
place_edge $south_ports south M5 $m5_free $stride

# The clock enters on M7 at the middle of the spine's south edge, on a track
# that the reservation left free.
set middle [expr {($spine_west + $spine_east) / 2}]
set m7_free [free_tracks M7 [expr {$middle - 2.0}] [expr {$middle + 2.0}] {}]
place_edge [ports_matching clk] south M7 [list [lindex $m7_free [expr {[llength $m7_free] / 2}]]] 1
# The APB clock enters on M7 too, 2.5 to 3 um west of it, so that both clock
# trunks start on their own layers: with apb_pclk on an M5 pin among the APB
# ports, the trunk's wire from the pin to its first via up was the one
# segment off the trunk layers that the trunk route left at the top (the run
# record on the trunk layer rule).
set m7_apb [free_tracks M7 [expr {$middle - 3.0}] [expr {$middle - 2.5}] {}]
place_edge [ports_matching apb_pclk] south M7 [list [lindex $m7_apb [expr {[llength $m7_apb] / 2}]]] 1

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# Floorplan and scan targets of a placed level, run as openroad -exit with CHECK_LEVEL and CHECK_DB

set level $::env(CHECK_LEVEL)
if {$level ni {lane top}} {
  error "check_floorplan: no targets for level $level"
}
if {![file exists $::env(CHECK_DB)]} {
  error "check_floorplan: no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# For the check's own test, one macro of the named master turns to the other orientation.
if {[info exists ::env(CHECK_FLIP_MACRO)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CHECK_FLIP_MACRO)} {
      $inst setPlacementStatus PLACED
      $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
      puts "check_floorplan: [$inst getName] turned to [$inst getOrient]"
      break
    }
  }
}

proc verdict {name errors} {
  if {[llength $errors]} {
    puts "FAIL $name"
    foreach error [lrange $errors 0 9] {
      puts "  $error"
    }
    if {[llength $errors] > 10} {
      puts "  ... [expr {[llength $errors] - 10}] more"
    }
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Top targets
# The four lanes stand in a row inside the die, with a channel of at most 12 um between each outer lane and its
# neighbour, and the spine between lanes 1 and 2.
if {$level eq "top"} {
  set channel_limit 12.0
  set die [$block getDieArea]

  # For the check's own test, one lane moves east by CHECK_SHIFT_LANE = "name microns".
  if {[info exists ::env(CHECK_SHIFT_LANE)]} {
    lassign $::env(CHECK_SHIFT_LANE) name shift
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu $shift]}] $y
    puts "check_floorplan: $name moved $shift um east"
  }

  set errors {}
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "senna_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [$box xMin] [$box xMax] [$inst getName]]
      if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        lappend errors "[$inst getName] reaches outside the die"
      }
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set widths {}
  if {[llength $lanes] != 4} {
    lappend errors "[llength $lanes] lanes, four are needed"
  } else {
    foreach {west east} {0 1 2 3} {
      lassign [lindex $lanes $west] - west_edge west_name
      lassign [lindex $lanes $east] east_edge - east_name
      set width [um [expr {$east_edge - $west_edge}]]
      lappend widths [format %.3f $width]
      if {$width < 0 || $width > $channel_limit} {
        lappend errors [format "the channel between %s and %s is %.3f um wide" $west_name $east_name $width]
      }
    }
    set spine [um [expr {[lindex $lanes 2 0] - [lindex $lanes 1 1]}]]
    if {$spine <= 0} {
      lappend errors "no spine between [lindex $lanes 1 2] and [lindex $lanes 2 2]"
    }
  }
  verdict "channels: [join $widths { and }] um between the outer lanes and their neighbours, at most $channel_limit um" \
    $errors

  # Stack memories
  # Two pairs, one at each end of the spine, back to back on its centre line:
  # the west memory R0 and the east one MY, so that every signal pin faces
  # outwards, and each lower edge on the 2.16 um grid that puts the M4 pins on
  # tracks.
  set errors {}
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      lappend rams $inst
    }
  }
  if {[llength $rams] != 4} {
    lappend errors "[llength $rams] stack memories, four are needed"
  } elseif {[llength $lanes] == 4} {
    set centre [expr {([lindex $lanes 1 1] + [lindex $lanes 2 0]) / 2}]
    set rows {}
    foreach inst $rams {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    if {[dict size $rows] != 2} {
      lappend errors "the stack memories stand at [dict size $rows] heights, two pairs are needed"
    }
    dict for {bottom pair} $rows {
      if {$bottom % [ord::microns_to_dbu 2.16]} {
        lappend errors [format "stack memories at %.3f um, off the 2.16 um grid" [um $bottom]]
      }
      if {[llength $pair] != 2} {
        lappend errors [format "%d stack memories at %.3f um, a pair is needed" [llength $pair] [um $bottom]]
        continue
      }
      set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
      lassign $pair west east
      set middle [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
      if {abs($middle - $centre) > [ord::microns_to_dbu 0.5]} {
        lappend errors [format "the pair at %.3f um is centred at %.3f um, the spine at %.3f um" \
          [um $bottom] [um $middle] [um $centre]]
      }
      foreach inst $pair side {west east} orient {R0 MY} {
        if {[$inst getOrient] ne $orient} {
          lappend errors "[$inst getName] ([$inst getOrient]) is the $side memory of its pair and must be $orient"
        }
        set box [$inst getBBox]
        set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          set pin [$iterm getBBox]
          if {[$pin xMin] > $edge || [$pin xMax] < $edge} {
            lappend errors "[$inst getName] ([$inst getOrient]) has its pins away from the $side side"
            break
          }
        }
      }
    }
  }
  verdict "stack memories: two pairs back to back on the spine's centre line, pins outwards" $errors
  puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures of 2 checks failed"
  exit [expr {$failures ? 1 : 0}]
}

# Lane targets
regexp {parameter\s+(?:int\s+)?SLOTS\s*=\s*(\d+)} [read [open rtl/senna_lane.sv]] -> slots
if {![info exists slots]} {
  error "check_floorplan: no SLOTS parameter in rtl/senna_lane.sv"
}
set west_macros {fakeram7_64x256}
set east_macros {fakeregfile_128x64 fakeram7_128x64}
set macro_count [expr {2 * $slots + 1}]
set utilization_range {45.0 60.0}
set halo 2.0
set tap_distance 25.0
set pin_layers {M2 M4}
set clock_layer M5
set top_layer M5
set chains 4

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# Filler counts as free space, so the routed lane reads as the placed one did.
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign $utilization_range low high
verdict [format "utilization %.1f%% within %s%%" $utilization $utilization_range] \
  [expr {$utilization < $low || $utilization > $high ? [list "outside the range"] : {}}]

# Macro count, columns and pins facing the cells
set errors {}
if {[llength $macros] != $macro_count} {
  lappend errors "[llength $macros] macros, SLOTS = $slots asks for $macro_count"
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      lappend pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
  set pin_x [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  if {$master in $west_macros} {
    if {[$box xMin] != [$core xMin]} {
      lappend errors "$name is not on the west edge of the core"
    }
    if {[$box xMax] - $pin_x > [ord::microns_to_dbu 1.0]} {
      lappend errors "$name ([$inst getOrient]) has its pins away from the east side"
    }
  } elseif {$master in $east_macros} {
    if {[$box xMax] != [$core xMax]} {
      lappend errors "$name is not on the east edge of the core"
    }
    if {$pin_x - [$box xMin] > [ord::microns_to_dbu 1.0]} {
      lappend errors "$name ([$inst getOrient]) has its pins away from the west side"
    }
  } else {
    lappend errors "$name is an unexpected $master"
  }
}
verdict "macros: $macro_count in their columns, pins facing the cells" $errors

# No cell within the halo of a macro, and taps close enough along every row
set errors {}
set margin [ord::microns_to_dbu [expr {$halo - 0.001}]]
foreach inst $macros {
  set box [$inst getBBox]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < [$box xMax] + $margin && [$other xMax] > [$box xMin] - $margin &&
        [$other yMin] < [$box yMax] + $margin && [$other yMax] > [$box yMin] - $margin} {
      lappend errors "[$cell getName] is within $halo um of [$inst getName]"
    }
  }
}
# Each cell's two wells are shared with the rows below and above, so a tap in either row counts for that well.
set taps {}
foreach cell $cells {
  if {[[$cell getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$cell getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu $tap_distance]
foreach cell $cells {
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  foreach neighbour [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
    set nearest inf
    foreach row [list $y $neighbour] {
      if {[dict exists $taps $row]} {
        foreach tap [dict get $taps $row] {
          set nearest [expr {min($nearest, abs($tap - $x))}]
        }
      }
    }
    if {$nearest > $reach} {
      lappend errors "[$cell getName] is [format %.1f [um $nearest]] um from a tap"
      break
    }
  }
}
verdict "keep-outs: $halo um around macros, taps every $tap_distance um" $errors

# Interface pins on M2 and M4 in the east window, each bus contiguous, and the clock on M5 inside
set window_bottom [$core yMin]
set window_top [$core yMax]
set east_boxes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in $east_macros} {
    lappend east_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set gap 0
set previous [$core yMin]
foreach box [concat [lsort -integer -index 0 $east_boxes] [list [list [$core yMax] [$core yMax]]]] {
  lassign $box bottom top
  if {$bottom - $previous > $gap} {
    set gap [expr {$bottom - $previous}]
    set window_bottom $previous
    set window_top $bottom
  }
  set previous [expr {max($previous, $top)}]
}
set errors {}
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend errors "$name has no single pin shape"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {$name eq "clk"} {
    if {$layer ne $clock_layer || [$shape xMax] >= [$die xMax] || [$shape yMin] < $window_bottom ||
        [$shape yMax] > $window_top} {
      lappend errors "clk is on $layer at [um [$shape xMin]] [um [$shape yMin]], not on $clock_layer inside behind the window"
    }
    continue
  }
  if {$layer ni $pin_layers} {
    lappend errors "$name is on $layer"
  }
  if {[$shape xMax] != [$die xMax] || [$shape yMin] < $window_bottom || [$shape yMax] > $window_top} {
    lappend errors "$name at [um [$shape xMin]] [um [$shape yMin]] is outside the east window"
  }
  lappend order [list [$shape yMin] [regsub {\[\d+\]$} $name ""]]
}
set seen {}
set previous ""
foreach entry [lsort -integer -index 0 $order] {
  set bus [lindex $entry 1]
  if {$bus ne $previous && [dict exists $seen $bus]} {
    lappend errors "bus $bus is split"
  }
  dict set seen $bus 1
  set previous $bus
}
verdict [format "pins: %d in the east window %.1f to %.1f um on %s, clk on %s" [llength $order] \
  [um $window_bottom] [um $window_top] $pin_layers $clock_layer] $errors

# No signal or supply shape above the top layer
set errors {}
set top [layer_index $top_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top} {
        lappend errors "[$net getName] has a supply shape on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $top} {
        lappend errors "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top} {
        lappend errors "[$bterm getName] has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach script [glob flow/$level/*.tcl] {
  set handle [open $script]
  foreach {- ranges} [regexp -all -inline -line {^\s*set_routing_layers\s+(.*)$} [read $handle]] {
    foreach {- high} [regexp -all -inline {M\d+-(M\d+)} $ranges] {
      if {[layer_index $high] > $top} {
        lappend errors "$script routes up to $high"
      }
    }
  }
  close $handle
}
set rule [$block findNonDefaultRule clock_trunk]
set clock_net [[$block findBTerm clk] getNet]
if {$rule eq "NULL" || [$clock_net getNonDefaultRule] ne $rule} {
  lappend errors "the clock trunk has no clock_trunk rule"
} else {
  foreach layer {M4 M5} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    if {[[$rule getLayerRule $tech_layer] getSpacing] != 2 * [$tech_layer getSpacing]} {
      lappend errors "clock_trunk is not at twice the LEF spacing on $layer"
    }
  }
}
verdict "layers: nothing above $top_layer, clock trunk at double spacing on M4 and M5" $errors

# Every flop a scan flop with its enable from scan_en, in chains from scan_in to scan_out
proc through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

set errors {}
set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend errors "[$inst getName] is a $master without scan"
  } elseif {[regexp {^SDF} $master]} {
    dict set flops [$inst getName] 0
  }
}
set enable_loads {}
foreach load [through_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load kind iterm
  if {$kind eq "iterm"} {
    dict set enable_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}
dict for {name -} $flops {
  if {![dict exists $enable_loads $name/SE]} {
    lappend errors "$name/SE is not driven from scan_en"
  }
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output "scan_out\[$chain\]"
  if {$input eq "NULL" || [$block findBTerm $output] eq "NULL"} {
    lappend errors "no port scan_in\[$chain\] or $output"
    continue
  }
  set net [$input getNet]
  set length 0
  while 1 {
    set next {}
    set ends 0
    foreach load [through_buffers $net] {
      lassign $load kind term
      if {$kind eq "bterm"} {
        incr ends [expr {[$term getName] eq $output}]
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next [$term getInst]
      }
    }
    if {$ends} {
      break
    }
    if {[llength $next] != 1} {
      lappend errors "chain $chain reaches [llength $next] scan inputs after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $flops [$flop getName]] || [dict get $flops [$flop getName]]} {
      lappend errors "chain $chain passes [$flop getName] twice or through a non-scan cell"
      break
    }
    dict set flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
dict for {name stitched} $flops {
  if {!$stitched} {
    lappend errors "$name is on no chain"
  }
}
verdict "scan: [dict size $flops] flops on $chains chains of $lengths" $errors

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures of 6 checks failed"
exit [expr {$failures ? 1 : 0}]

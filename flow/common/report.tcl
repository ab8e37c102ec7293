# Figures of a placed level

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP"}]
}

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Cells and taps over the core less the macros, and the same with the macros counted in
proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[is_filler $master]} {
      continue
    }
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[is_tap $master]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set outside [expr {100.0 * ($cells + $taps) / ($core_area - $macros)}]
  set overall [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  puts [format "utilization: core %.0f um2, macros %.0f um2, cells %.0f um2, taps %.0f um2" $core_area $macros $cells $taps]
  puts [format "utilization: %.1f%% of the core outside the macros, %.1f%% with the macros" $outside $overall]
  return $outside
}

# Standard cells by kind and by Vt flavour, with taps counted apart
proc report_cells {} {
  set counts {total 0 flops 0 clock_gates 0 taps 0 buffers 0 L 0 SL 0 R 0 macros 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[is_filler $master]} {
      continue
    }
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[is_tap $master]} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  set total [dict get $counts total]
  puts [format "cells: %d standard cells (%d flops, %d clock gates, %d buffers), %d taps, %d macros" \
    $total [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] \
    [dict get $counts taps] [dict get $counts macros]]
  puts [format "cells: LVT %d (%.1f%%), SLVT %d (%.1f%%), RVT %d (%.1f%%)" \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}]]
  return $counts
}

# The worst setup paths, one line each with the slack, the cells of logic, the start and the end
proc report_worst_paths {count} {
  puts [format "%-9s %-6s %-60s %s" slack cells startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set end [$path_end pin]
    set cells {}
    set started 0
    foreach pin [lreverse [$path pins]] {
      set started [expr {$started || $pin eq $start}]
      set inst [get_full_name [$pin instance]]
      if {$started && $pin ne $start && $pin ne $end && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    puts [format "%-9.1f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] [llength $cells] \
      [get_full_name $start] [get_full_name $end]]
  }
}

# SLVT share of a level's standard cells, from CHECK_DB or CHECK_NETLIST, at most 25%

set limit 25.0
set physical_only {^(TAPCELL|FILLER|DECAP)}

proc fail {message} {
  puts "check_vt: FAIL $message"
  exit 1
}

proc add_cell {counts_name master} {
  upvar $counts_name counts
  if {[regexp $::physical_only $master]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict lappend counts unknown $master
  }
}

# Counts of a database block. A macro that has a database of its own in CHECK_PARTS
# (master=path, space separated) counts with its cells, others count as macros.
proc count_block {block parts} {
  set counts [dict create L 0 SL 0 R 0 physical 0 macros 0 unknown {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {[dict exists $parts $name]} {
        dict for {key value} [dict get $parts $name] {
          if {$key eq "unknown"} {
            dict lappend counts unknown {*}$value
          } else {
            dict incr counts $key $value
          }
        }
      } else {
        dict incr counts macros
      }
      continue
    }
    add_cell counts $name
  }
  return $counts
}

set parts {}
if {[info exists ::env(CHECK_PARTS)]} {
  foreach entry $::env(CHECK_PARTS) {
    lassign [split $entry =] master path
    if {![file exists $path]} {
      fail "no database $path for $master"
    }
    set part_db [odb::dbDatabase_create]
    odb::read_db $part_db $path
    dict set parts $master [count_block [[$part_db getChip] getBlock] {}]
    puts "check_vt: each $master counts with the cells of $path"
  }
}

# Design
if {[info exists ::env(CHECK_DB)]} {
  set source $::env(CHECK_DB)
  if {![file exists $source]} {
    fail "no database $source"
  }
  read_db $source
  set block [ord::get_db_block]
  set design [$block getName]
  set counts [count_block $block $parts]
} elseif {[info exists ::env(CHECK_NETLIST)]} {
  set source $::env(CHECK_NETLIST)
  if {![file exists $source]} {
    fail "no netlist $source"
  }
  # A netlist names no macro as such, so we take the macros of the design description.
  set handle [open design.json]
  if {![regexp {"macros"\s*:\s*\[([^]]*)\]} [read $handle] -> listed]} {
    fail "no macro list in design.json"
  }
  close $handle
  set macros [regexp -all -inline {[A-Za-z_]\w*} $listed]
  set counts [dict create L 0 SL 0 R 0 physical 0 macros 0 unknown {}]
  set modules 0
  set handle [open $source]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_]\w*)} $line -> design]} {
      incr modules
    } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]} {
      if {$master in $macros} {
        dict incr counts macros
      } elseif {$master ni {module input output inout wire assign}} {
        add_cell counts $master
      }
    }
  }
  close $handle
  if {$modules != 1} {
    fail "$source holds $modules modules, a flat netlist of one is needed"
  }
} else {
  fail "neither CHECK_DB nor CHECK_NETLIST is set"
}

# Share
set unknown [lsort -unique [dict get $counts unknown]]
if {[llength $unknown]} {
  fail "cells of no known Vt in $source: [lrange $unknown 0 9]"
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  fail "no standard cell in $source"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt: %s from %s: %d standard cells, LVT %d, RVT %d, SLVT %d, and %d taps or fillers, %d macros left out" \
  $design $source $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [dict get $counts physical] [dict get $counts macros]]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% of %s is above %.0f%%" $share $design $limit]
}
puts [format "check_vt: PASS SLVT share %.2f%% of %s, at most %.0f%%" $share $design $limit]

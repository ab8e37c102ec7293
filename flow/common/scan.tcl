# Scan flops and chains, edited in the open database

# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour and name, with its scan enable on the given port's net.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "swap_scan_flops: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Removes a tie cell or buffer left without loads, and what drove it in turn
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Chains by location. The flops (all scan flops unless given) are cut into equal bands from south to north, one
# chain each, and each band is walked row by row in alternating directions. A chain runs from its scan input
# through SI to QN, so it inverts at every flop, and ends on the scan output in place of the constant the RTL
# drives there. A level with two clocks stitches each clock's flops apart.
proc stitch_scan_chains {inputs outputs {flops {}}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {![llength $flops]} {
    set flops [scan_flops]
  }
  set placed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend placed [list [expr {$y / $row_height}] $x $flop]
  }
  set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
  set chains [llength $inputs]
  set total [llength $placed]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set order {}
    set row {}
    set previous_row -1
    set reverse 0
    foreach entry [concat $band [list {-1 0 NULL}]] {
      lassign $entry row_index x flop
      if {$row_index != $previous_row && [llength $row]} {
        lappend order {*}[expr {$reverse ? [lreverse $row] : $row}]
        set reverse [expr {!$reverse}]
        set row {}
      }
      lappend row $flop
      set previous_row $row_index
    }

    # The last flop drives the scan output, so it must not drive a port already.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![llength [[[[lindex $order $index] findITerm QN] getNet] getBTerms]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set net [[$block findBTerm [lindex $inputs $chain]] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }

    set port [$block findBTerm [lindex $outputs $chain]]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    remove_dead_driver $old
    # A constant that also feeds other pins, the RAMs' tied inputs or another constant output, keeps its net,
    # which still has the scan output's name. It takes the name of a port it drives, or a name of its own, so
    # that a written netlist does not drive the scan output twice.
    if {[$block findNet [$port getName]] ne "NULL" && [[$block findNet [$port getName]] getId] == [$old getId]} {
      set others [$old getBTerms]
      if {[llength $others]} {
        $old rename [[lindex $others 0] getName]
      } else {
        $old rename "scan_constant_$chain"
      }
    }
  }
  return $total
}

# A clock trunk is every net from a clock port through buffers, inverters and clock gates that still drives another
# such cell. The leaf nets, which drive only registers and macros, are left out.

proc clock_trunk_nets {port} {
  set block [ord::get_db_block]
  set trunks {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set stages {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]} {
        lappend stages [$iterm getInst]
      }
    }
    if {![llength $stages]} {
      continue
    }
    lappend trunks $net
    foreach inst $stages {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return $trunks
}

proc assign_clock_trunk_rule {port rule} {
  set nets [clock_trunk_nets $port]
  foreach net $nets {
    assign_ndr -ndr $rule -net [$net getName]
  }
  return [llength $nets]
}

# The tree builder puts macros on a tree of their own and clocks them well ahead of the registers. We take the
# macros' clock pins off the port's net before the tree is built and hang them on the register tree afterwards.
proc detach_macro_clocks {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend detached $iterm
    }
  }
  foreach iterm $detached {
    $iterm disconnect
  }
  return $detached
}

# Buffers of the ungated tree below a clock port whose outputs drive registers
proc leaf_clock_buffers {port} {
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set output [$pin getNet]
        }
      }
      lappend pending $output
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc buffer_pins {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc add_clock_buffer {master name input location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  lassign [buffer_pins $buffer] buffer_input buffer_output
  $buffer_input connect $input
  $buffer_output connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

# Each macro gets a copy of the branch that ends in the leaf buffer nearest to it: a buffer like the leaf's driver,
# placed beside that driver, and for each clock pin a buffer like the leaf, 2.5 um out from the macro's edge. The
# long wire then drives a buffer input rather than the macro's clock pin. The wire and the macro's 25 fF pin cost
# about one level of the tree, so the copy is fed from the net above the driver's input where there is one. With
# the driver's own input, the RAMs came out 20 to 30 ps after the registers.
proc attach_macro_clocks {port iterms} {
  set leaves [leaf_clock_buffers $port]
  if {![llength $leaves]} {
    error "attach_macro_clocks: no leaf buffers below $port"
  }
  set offset [ord::microns_to_dbu 2.5]
  set branches {}
  set count 0
  foreach iterm $iterms {
    set macro [$iterm getInst]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {![dict exists $branches [$macro getName]]} {
      set nearest {}
      foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $leaf]
        }
      }
      set leaf [lindex $nearest 1]
      set driver [driver_of [[lindex [buffer_pins $leaf] 0] getNet]]
      set feed [[lindex [buffer_pins $driver] 0] getNet]
      set above [driver_of $feed]
      if {$above ne "NULL" && [regexp {^BUF} [[$above getMaster] getName]]} {
        set feed [[lindex [buffer_pins $above] 0] getNet]
      }
      set branch [add_clock_buffer [$driver getMaster] macro_clock_branch_[dict size $branches] $feed \
        [$driver getLocation]]
      dict set branches [$macro getName] [list $branch [$leaf getMaster]]
    }
    lassign [dict get $branches [$macro getName]] branch master
    set box [$macro getBBox]
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
      set x [expr {[$box xMax] + $offset}]
    } else {
      set x [expr {[$box xMin] - $offset - [$master getWidth]}]
    }
    $iterm connect [add_clock_buffer $master macro_clock_leaf_$count $branch [list $x $pin_y]]
    incr count
  }
  return $count
}

# Register clock pins below a clock port as {branch {pin ...}}, where a branch is named by the first instance
# below the port's net
proc register_branches {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set branches {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set branch ""
    while {$net ne "NULL" && $net ne $root} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set branch [$driver getName]
      set clock_input [$driver findITerm CLK]
      if {$clock_input eq "NULL"} {
        set clock_input [lindex [buffer_pins $driver] 0]
      }
      set net [$clock_input getNet]
    }
    if {$net eq $root} {
      dict lappend branches $branch $pin
    }
  }
  return $branches
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder balances the free branch against the gated one with a chain of delay buffers, and the chain
# came out one buffer long: the free registers were 9 ps later on average than the gated ones at the slow
# corner. We take buffers off the end of the chain while its branch is later than the others by more than half
# a buffer's delay.
proc trim_delay_chain {port} {
  set removed 0
  while {1} {
    set chain {}
    set others {}
    dict for {branch pins} [register_branches $port] {
      if {[string match delaybuf_* $branch]} {
        set chain $pins
      } else {
        lappend others {*}$pins
      }
    }
    if {![llength $chain] || ![llength $others]} {
      break
    }
    set last NULL
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set ends_chain 1
      foreach iterm [[[lindex [buffer_pins $inst] 1] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
          set ends_chain 0
        }
      }
      if {$ends_chain} {
        set last $inst
      }
    }
    if {$last eq "NULL"} {
      break
    }
    lassign [buffer_pins $last] input output
    set step [expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise] -
      [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
    if {[mean_arrival $chain] - [mean_arrival $others] <= $step / 2} {
      break
    }
    set feed [$input getNet]
    set drained [$output getNet]
    set loads {}
    foreach iterm [$drained getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $last
    foreach iterm $loads {
      $iterm connect $feed
    }
    odb::dbNet_destroy $drained
    estimate_parasitics -placement
    incr removed
  }
  return $removed
}

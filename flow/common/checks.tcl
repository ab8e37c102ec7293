# Checks that stop a stage of either level

# Reads an SDC and stops on any STA warning, since an unmatched name only warns. OpenROAD's warnings reach
# only tee, and plain sta has no tee.
proc read_constraints {file} {
  if {[info commands tee] ne ""} {
    tee -variable log -quiet [list read_sdc $file]
  } else {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set log [sta::redirect_string_end]
    if {$failed} {
      error $message
    }
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $log]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    error "read_constraints: $file raised [llength $warnings] warnings"
  }
}

# Stops on an unconstrained endpoint, an unclocked register or any other setup issue
proc check_constraints {} {
  tee -variable log -quiet {check_setup -verbose}
  if {[string trim $log] ne ""} {
    puts $log
    error "check_constraints: check_setup found issues"
  }
}

# Every macro inside the core, in an orientation its LEF allows, on the manufacturing grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name is outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} {
      lappend allowed MX
    }
    if {[$master getSymmetryY]} {
      lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
      lappend allowed R180
    }
    if {$orient ni $allowed} {
      lappend errors "$name has orientation $orient, its LEF allows $allowed"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $errors]} {
    puts [join $errors \n]
    error "check_macros: [llength $errors] errors"
  }
  return [llength $macros]
}

# Every supply pin of every instance on a supply net, and each supply net a connected grid
proc check_supplies {nets} {
  set errors {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {[llength $errors]} {
    puts [join [lrange $errors 0 20] \n]
    error "check_supplies: [llength $errors] supply pins unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

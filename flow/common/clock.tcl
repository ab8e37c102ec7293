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

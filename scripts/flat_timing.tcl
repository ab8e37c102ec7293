# Flat timing of the top with its four lanes, one corner and one mode a session, run as sta -exit

source [file join [file dirname [info script]] .. flow common views.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER slow]
set mode [setting SIGNOFF_MODE func]
set top_netlist [setting FLAT_TOP_NETLIST build/senna_re/6_final.v]
set lane_netlist [setting FLAT_LANE_NETLIST build/senna_lane/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/senna_re/6_final.spef]
set lane_spef [setting FLAT_LANE_SPEF build/senna_lane/6_final.spef]
set lanes [setting FLAT_LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set sdc constraints/senna_re.sdc
set macros {fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}

if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing or empty file $file"
  }
}

# Runs a command and fails on any warning or error it prints, since STA only warns about unmatched names. Taps
# and filler have no Liberty view and link as empty black boxes, which is what they are.
set physical {^(TAPCELL|FILLER|DECAP)}
proc strict {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  set warnings {}
  foreach line [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $log] {
    if {![regexp {module (\S+) not found} $line -> master] || ![regexp $::physical $master]} {
      lappend warnings $line
    }
  }
  if {$failed} {
    lappend warnings $message
  }
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] \n]
    fail "$label: [llength $warnings] warnings or errors"
  }
}

# Views and netlists
set start [clock seconds]
suppress_msg 1212
read_kit_liberty [dict get {slow SS typical TT fast FF} $corner] {L SL R} $macros
strict "reading $lane_netlist" [list read_verilog $lane_netlist]
strict "reading $top_netlist" [list read_verilog $top_netlist]
strict "linking senna_re" {link_design senna_re}

foreach lane $lanes {
  set inst [get_cells -quiet $lane]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne "senna_lane"} {
    fail "no senna_lane instance $lane in $top_netlist"
  }
}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  if {[get_property $inst liberty_cell] eq ""} {
    if {[regexp $physical [get_property $inst ref_name]] && ![llength [get_pins -quiet -of_objects $inst]]} {
      continue
    }
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
}

# Parasitics
strict "reading $top_spef" [list read_spef $top_spef]
foreach lane $lanes {
  strict "reading $lane_spef for $lane" [list read_spef -path $lane $lane_spef]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts $annotation
  fail "no count of unannotated drivers"
}
puts [join [lrange [split [string trim $annotation] \n] 0 20] \n]

# A driver whose net has no load has no wire and so no parasitics: run C's 44 were the 28 unread apb_pwdata
# ports and 16 unused output bits of the lanes' snapshot memories. Those are left out and counted apart; every
# other listed driver counts. A listed name that is neither a port nor a pin fails the check.
proc load_count {name} {
  if {[string first / $name] < 0} {
    if {![llength [get_ports -quiet $name]]} {
      fail "the unannotated driver $name is no port"
    }
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "the unannotated driver $name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}
set listed {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found } $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
if {[llength $listed] != $unannotated} {
  fail "$unannotated unannotated drivers reported, [llength $listed] listed"
}
set unloaded 0
set loaded {}
foreach name $listed {
  if {[load_count $name]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "flat_timing: $corner $mode $unloaded drivers without parasitics drive nothing and are left out"
if {[llength $loaded]} {
  puts "drivers with loads and no parasitics, such as [lrange $loaded 0 4]"
}
puts "flat_timing: $corner $mode unannotated [llength $loaded]"

# Constraints as the sign-off run reads them, with the built tree propagated
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
strict "reading $sdc in mode $mode" [list read_constraints $sdc]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Slack
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

foreach {check side} {setup max hold min} {
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set endpoint none
  if {[llength $worst]} {
    set endpoint [get_full_name [[lindex $worst 0] pin]]
  }
  puts "flat_timing: $corner $mode $check wns $wns tns $tns at $endpoint"
  report_checks -path_delay $side -group_path_count 1 -digits 1 -format full_clock_expanded
}

# Hold endpoints under a margin, for the top's routed ECO
set hold_list [setting FLAT_HOLD_LIST ""]
if {$hold_list ne ""} {
  set margin [setting FLAT_HOLD_MARGIN 3.0]
  set handle [open $hold_list w]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    puts $handle [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle
}

# Clock arrival at the lanes' flops
# Each flop's latency is taken midway between its early and late arrival, which takes out the derates, and the
# skew is the latest of all four lanes' flops less the earliest.
proc latency {pin clock side} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
    $paths finish
  }
  return $found
}

if {$mode eq "func"} {
  set limit [setting FLAT_SKEW_LIMIT_PS 100]
  set flops {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set lane [lindex [split $name /] 0]
    if {$lane in $lanes && [regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} {
      dict lappend flops $lane $pin
    }
  }
  set everywhere {}
  foreach lane $lanes {
    if {![dict exists $flops $lane]} {
      fail "no flop found in $lane"
    }
    set times {}
    foreach pin [dict get $flops $lane] {
      set early [latency $pin clk min]
      set late [latency $pin clk max]
      if {$early eq "" || $late eq ""} {
        fail "the core clock does not reach [get_full_name $pin]"
      }
      lappend times [expr {1e12 * ($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "flat_timing: %s %s lane %s flops %d min %.1f mean %.1f max %.1f" $corner $mode $lane \
      [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    lappend everywhere {*}$times
  }
  set skew [expr {[tcl::mathfunc::max {*}$everywhere] - [tcl::mathfunc::min {*}$everywhere]}]
  puts [format "flat_timing: %s %s skew %.1f limit %.1f" $corner $mode $skew $limit]
}
puts "flat_timing: $corner $mode done in [expr {[clock seconds] - $start}] s"

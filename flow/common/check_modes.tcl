# One mode of a level's SDC on its synthesized netlist, run as sta -exit with SIGNOFF_MODE set

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
suppress_msg 1212

foreach lib [concat [kit_cell_liberty SS {L R}] [kit_macro_liberty $::env(CHECK_MACROS)]] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_constraints $::env(CHECK_SDC)
puts "check_modes: $::env(CHECK_SDC) reads clean in mode $::env(SIGNOFF_MODE)"

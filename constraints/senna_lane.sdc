# Senna-RE lane partition, modes func and shift by SIGNOFF_MODE

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "senna_lane.sdc: unknown mode $mode"
}

# Core clock
set period [dict get {func 943 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional mode and high while the chains shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

source [file join [file dirname [info script]] asap7.sdc]

# Partition ports
# Every lane port meets a top flop 100 to 200 um away across the spine, so we give the outside 60% of the
# period and keep 40% for the lane's own port flop and buffers.
set budget [expr {0.6 * $period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

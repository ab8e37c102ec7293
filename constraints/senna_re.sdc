# Senna-RE top level, modes func and shift by SIGNOFF_MODE

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "senna_re.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Core clock
set core_period [expr {$shift ? 10000 : 943}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set apb_period [expr {$shift ? 10000 : 5000}]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Scan enable is held low in functional mode and high while the chains shift.
set_case_analysis $shift [get_ports scan_en]

source [file join [file dirname [info script]] asap7.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Port budgets outside the block by interface, and 4 ns for every port in shift
proc port_budget {shift outside budget inputs outputs} {
  if {$shift} {
    set budget 4000
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# Reconstruction pass-through
port_budget $shift $core_outside 515 {recon_in_valid recon_in_data[*]} {recon_out_valid recon_out_data[*]}

# Coefficient port
port_budget $shift $core_outside 425 {coef_valid coef_data[*] coef_desc[*]} {coef_ready}

# Command port
port_budget $shift $core_outside 470 {cmd_valid cmd_data[*]} {cmd_ready}

# Rate port
port_budget $shift $core_outside 380 {rate_ready} {rate_valid rate_data[*]}

# APB port
port_budget $shift $apb_outside 2500 \
  {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]} \
  {apb_prdata[*] apb_pready apb_pslverr}

# Reset and scan, half of their clock's period
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chains $chain
}
port_budget $shift $core_outside [expr {$core_period / 2.0}] \
  [concat rst_n scan_en [lmap chain $core_chains {string cat scan_in\[ $chain \]}]] \
  [lmap chain $core_chains {string cat scan_out\[ $chain \]}]
port_budget $shift $apb_outside [expr {$apb_period / 2.0}] {scan_in[19]} {scan_out[19]}

# Clock crossings
# clk and apb_pclk are asynchronous and meet only at synchronizers, so each crossing is bounded by one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same bound holds from the APB side into the core.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# A synchronizer has no hold relation to the launching clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same holds from the APB side into the core.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

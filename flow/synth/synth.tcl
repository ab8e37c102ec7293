# Flat synthesis of one level at the slow corner, run as yosys -c

yosys -import
source [file join [file dirname [info script]] .. common kit.tcl]

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUT)
set macros $::env(SYNTH_MACROS)
set partitions [expr {[info exists ::env(SYNTH_PARTITIONS)] ? $::env(SYNTH_PARTITIONS) : {}}]

# Cell and macro views
# We map to LVT only. The RVT views are read because the RTL instantiates the RVT clock gate.
set mapped_libs [kit_cell_liberty SS L]
foreach lib [concat $mapped_libs [kit_cell_liberty SS R] [kit_macro_liberty $macros]] {
  read_liberty -lib $lib
}

# RTL, with partitions kept as black boxes
set slang_args {}
foreach partition $partitions {
  lappend slang_args --blackboxed-module $partition
}
read_slang --top $top {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# Register arrays and table lookups become flops and logic here, before synthesis can fold an index
# register into a table's ROM (memory_dff) or widen the words of one array instance (opt_mem_widen).
# Both keep the function but leave registers that sign-off's rtl check cannot pair with the RTL.
yosys proc
memory_collect
memory_map

# Generic synthesis
synth -top $top -flatten -noabc -run :check
opt_clean -purge

# The partitions' instances carry their parameters, which the netlist readers downstream refuse.
set dump [file rootname $output].partitions
foreach partition $partitions {
  tee -q -o $dump dump t:$partition
  set handle [open $dump]
  set names {}
  foreach {- name} [regexp -all -inline {parameter \\(\S+)} [read $handle]] {
    lappend names $name
  }
  close $handle
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$partition
  }
}

# Flops
# Each flop is named after the RTL bit it drives (store.rdo_read_dirty[1]$_DFF_P_), so that timing reports
# can name it and sign-off pairs it with its own RTL register. Yosys' autoname drops the bit index.
yosys rename -wire {t:$_*FF*}
# Every flop maps to DFFHQNx1, whose scan twin SDFHx1 has the same output polarity, and the floorplan swaps them.
set dff_lib [lsearch -inline -glob $mapped_libs *_SEQ_*]
dfflibmap -liberty $dff_lib -dont_use DFFHQx4* -dont_use DFFASRHQN* -dont_use DFFL* -dont_use *DHL* -dont_use *DLL*
opt -undriven -purge

# Logic
set constraints [file join [file dirname $output] abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $mapped_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args -constr $constraints -D $::env(SYNTH_CLOCK_PS) \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFF* -dont_use *DHL* -dont_use *DLL*
opt_clean -purge

# Ties and netlist clean-up
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

set stat_args $liberty_args
foreach lib [concat [kit_cell_liberty SS R] [kit_macro_liberty $macros]] {
  lappend stat_args -liberty $lib
}
tee -o [file rootname $output].stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $output

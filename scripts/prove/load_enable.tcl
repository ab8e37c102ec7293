# Proof that each lane's load enable in the dispatcher covers every beat to that lane:
# g_load[N].to_lane = 1 implies g_load[N].may_load = 1. Run as yosys -c. The registers are
# left free, so the proof holds in every state, reachable or not. PROVE_WRONG_LANE=1 pairs
# each lane's beat with the next lane's enable, which must fail (the check's own test).
yosys -import
# The clock gate cell holds a latch, which the solver does not model; neither signal passes through it, so it
# stands as a black box.
set rtl [list rtl/senna_tables_pkg.sv rtl/senna_dispatch.sv rtl/senna_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv]
read_slang --top senna_dispatch --blackboxed-module ICGx1_ASAP7_75t_R {*}$rtl
hierarchy -check -top senna_dispatch
yosys proc
yosys flatten
delete t:ICGx1_ASAP7_75t_R
opt_clean
set shift [expr {[info exists ::env(PROVE_WRONG_LANE)] ? 1 : 0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set other [expr {($lane + $shift) % 4}]
  # sat stops with an error when the proof fails or its signals are missing.
  sat -seq 1 -set "g_load\[$lane\].to_lane" 1 -prove "g_load\[$other\].may_load" 1 -verify -show-inputs
  puts "prove_load_enable: lane $lane proved"
}

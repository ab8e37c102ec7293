# Senna-RE top level
include = ["signoff/senna_re.limits.toml", "signoff/senna_re.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/senna_re.v"
odb = "build/senna_re/6_final.odb"
gds = "build/senna_re/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/senna_re.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/senna_re.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "senna_lane"
lef = "build/senna_lane/views/senna_lane.lef"
gds = "build/senna_lane/6_final.gds"
lib = { slow = "build/senna_lane/views/senna_lane_slow.lib", fast = "build/senna_lane/views/senna_lane_fast.lib", typical = "build/senna_lane/views/senna_lane_typical.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"

[[allow]]
what = "constant_output"
names = ["rate_data[49]"]
reason = "the top bit of the result's 3-bit slot field, which is always 0 with SLOTS = 4; the field is 3 bits wide so that the decoding holds for SLOTS up to 6, as in the lane's res_data[46]"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB registers take write data bits 3:0 only (the lane enables, and bit 0 for the error clear and the snapshot request); the other bits of the 32-bit write bus are reserved"

# Crossings between clk and apb_pclk (see the specification, Clocks and modes)
[[crossing]]
scheme = "synchroniser"
from = ["cfg_toggle", "apb_active", "snapshot_request"]
reason = "APB-side toggles and the APB side's out-of-reset flag, each into a two-flop synchroniser of the core (u_core_regs.u_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_ack", "cfg_request", "snapshot_ack", "core_status", "core_error", "counters_stale"]
reason = "core-side acknowledges, request, status, sticky error and the counters' stale flag, each into a two-flop synchroniser of the APB side (u_apb.u_sync)"

[[crossing]]
scheme = "qualified"
from = ["cfg_value"]
to = ["lane_enable", "core_error"]
reason = "the configuration word is held on the APB side while cfg_toggle is unanswered; the core takes it only on a capture, which follows from the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["held_candidates", "held_context_bins", "held_bypass_bits", "held_stall_cycles", "held_refused"]
to = ["apb_prdata"]
reason = "the held counters change only when the core copies a snapshot that the APB side requested, and neither reset touches them; a counter read finishes only while no snapshot is pending, which follows from the synchronised snapshot_ack, and the APB side's cleared flag, which selects 0 instead, follows the synchronised counters_stale"

[[coverage.exclude]]
module = "senna_walker"
text = ["seen_key <= beat_valid ? beat_key : '1;"]
reason = "start is decoded from the same load_valid and slot as beat_valid, so beat_valid is always high with start and the '1 arm is never taken"

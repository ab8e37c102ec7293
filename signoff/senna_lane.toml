# Senna-RE lane partition
include = "signoff/senna_lane.limits.toml"
design = "designs/senna_lane.json"
patience = 3

[files]
synth = "build/senna_lane/1_synth.v"
odb = "build/senna_lane/6_final.odb"
gds = "build/senna_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/senna_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/senna_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Lane port budgets: the top drives every lane input from a flop and samples every
# output into a flop, across up to about 200 um of wire, so 60% of the period is
# left outside the lane on each side.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The top's stack RAM, for the top's bench in which the lane is tested
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"

[[allow]]
what = "constant_output"
names = ["res_data[46]"]
reason = "the top bit of the result's 3-bit slot field, which is always 0 with SLOTS = 4; the field is 3 bits wide so that the top's decoding holds for SLOTS up to 6"

[[coverage.exclude]]
module = "senna_walker"
text = ["seen_key <= beat_valid ? beat_key : '1;"]
reason = "start is decoded from the same load_valid and slot as beat_valid, so beat_valid is always high with start and the '1 arm is never taken"

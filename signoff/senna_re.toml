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

[[coverage.exclude]]
module = "senna_walker"
text = ["seen_key <= beat_valid ? beat_key : '1;"]
reason = "start is decoded from the same load_valid and slot as beat_valid, so beat_valid is always high with start and the '1 arm is never taken"

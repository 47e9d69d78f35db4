include = "signoff/turaco_cdr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/turaco_cdr/1_synth.v"
odb = "build/turaco_cdr/6_final.odb"
gds = "build/turaco_cdr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/turaco_cdr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/turaco_cdr.sdc"]

# Scan data in functional mode carries nothing that is sampled; it keeps the
# shift budget of half the clock period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "cdr_lane"
lef = "build/cdr_lane/views/cdr_lane.lef"
gds = "build/cdr_lane/6_final.gds"
lib = { slow = "build/cdr_lane/views/cdr_lane_SS.lib", typical = "build/cdr_lane/views/cdr_lane_TT.lib", fast = "build/cdr_lane/views/cdr_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

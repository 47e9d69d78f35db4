include = "signoff/cdr_lane.limits.toml"
design = "designs/cdr_lane.json"

[files]
synth = "build/cdr_lane/1_synth.v"
odb = "build/cdr_lane/6_final.odb"
gds = "build/cdr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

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

# Lane port budgets, from the top floorplan (derivation in the lane SDC)
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["trig_in"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan_en alone switches the scan multiplexers and clock gates, so no lane logic reads test_mode; the port stays because the interface names it at both levels"

include = "signoff/fse_tile.limits.toml"
design = "designs/fse_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fse_tile.sdc"]

# PORT BUDGETS
# Maximum delays leave the top its flop and spine wire. Minimum delays of
# -40 ps cover the skew between the levels, so the tile repairs boundary hold.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.040, 0.650]
output_ns = [-0.040, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.040, 1.0]
output_ns = [-0.040, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for SDFH after synthesis and stitches four chains by location; the RTL ties scan_out low"

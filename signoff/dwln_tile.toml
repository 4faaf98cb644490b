# Veleta-DWLN tile sign-off
include = "signoff/dwln_tile.limits.toml"
design = "designs/dwln_tile.json"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwln_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwln_tile_shift.sdc"]

# Port budgets, derived from the top floorplan in doc/tile.rst
[[timing.port]]
name = ["stage_rdata*"]
modes = ["func"]
input_ns = [0.045, 0.21]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["stage_ce", "stage_we", "stage_addr*", "stage_wdata*"]
modes = ["func"]
output_ns = [-0.025, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched by location after placement"

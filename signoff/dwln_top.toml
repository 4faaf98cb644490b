# Veleta-DWLN top sign-off
include = "signoff/dwln_top.limits.toml"
design = "designs/dwln_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwln_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwln_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "dwln_tile"
lef = "build/tile/views/dwln_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/dwln_tile_ss.lib", fast = "build/tile/views/dwln_tile_ff.lib" }

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched by location after placement"

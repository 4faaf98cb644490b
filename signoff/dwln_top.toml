# Veleta-DWLN top sign-off
include = "signoff/dwln_top.limits.toml"
design = "designs/dwln_top.json"
patience = 4

# The tile's views; CI's early check points them at the placed tile's
[vars]
tile_views = "build/tile/views"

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
lef = "$tile_views/dwln_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "$tile_views/dwln_tile_ss.lib", fast = "$tile_views/dwln_tile_ff.lib", typical = "$tile_views/dwln_tile_tt.lib" }

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched by location after placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each sampled by a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_core_control.acknowledge", "u_config.snapshot_request", "u_core_control.snapshot_acknowledge"]
reason = "four-phase handshakes of the configuration apply and of the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_config.request_channels", "u_config.request_shift", "u_config.request_groups"]
gated_by = ["u_core_control.u_request_sync"]
reason = "the request copy is loaded only at an accepted apply and held while the request or its acknowledge is raised"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.snapshot_configured", "u_core_control.snapshot_loop", "u_core_control.snapshot_applied"]
gated_by = ["u_config.u_snapshot_acknowledge_sync"]
reason = "the snapshot is loaded before its acknowledge rises and held until the request falls"

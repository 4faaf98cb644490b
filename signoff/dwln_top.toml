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

# Supply feed points under the pads on the M9 mesh, as make top-sources writes them
[power]
sources.VDD = [
    ["M9", 15.000, 128.032],
    ["M9", 15.000, 133.365],
    ["M9", 15.000, 138.698],
    ["M9", 11.000, 128.032],
    ["M9", 11.000, 133.365],
    ["M9", 11.000, 138.698],
    ["M9", 7.000, 128.032],
    ["M9", 7.000, 133.365],
    ["M9", 7.000, 138.698],
    ["M9", 3.000, 128.032],
    ["M9", 3.000, 133.365],
    ["M9", 3.000, 138.698],
    ["M9", 39.000, 128.032],
    ["M9", 39.000, 133.365],
    ["M9", 39.000, 138.698],
    ["M9", 35.000, 128.032],
    ["M9", 35.000, 133.365],
    ["M9", 35.000, 138.698],
    ["M9", 31.000, 128.032],
    ["M9", 31.000, 133.365],
    ["M9", 31.000, 138.698],
    ["M9", 27.000, 128.032],
    ["M9", 27.000, 133.365],
    ["M9", 27.000, 138.698],
    ["M9", 63.000, 128.032],
    ["M9", 63.000, 133.365],
    ["M9", 63.000, 138.698],
    ["M9", 59.000, 128.032],
    ["M9", 59.000, 133.365],
    ["M9", 59.000, 138.698],
    ["M9", 55.000, 128.032],
    ["M9", 55.000, 133.365],
    ["M9", 55.000, 138.698],
    ["M9", 51.000, 128.032],
    ["M9", 51.000, 133.365],
    ["M9", 51.000, 138.698],
    ["M9", 91.000, 128.032],
    ["M9", 91.000, 133.365],
    ["M9", 91.000, 138.698],
    ["M9", 87.000, 128.032],
    ["M9", 87.000, 133.365],
    ["M9", 87.000, 138.698],
    ["M9", 83.000, 128.032],
    ["M9", 83.000, 133.365],
    ["M9", 83.000, 138.698],
    ["M9", 79.000, 128.032],
    ["M9", 79.000, 133.365],
    ["M9", 79.000, 138.698],
    ["M9", 115.000, 128.032],
    ["M9", 115.000, 133.365],
    ["M9", 115.000, 138.698],
    ["M9", 111.000, 128.032],
    ["M9", 111.000, 133.365],
    ["M9", 111.000, 138.698],
    ["M9", 107.000, 128.032],
    ["M9", 107.000, 133.365],
    ["M9", 107.000, 138.698],
    ["M9", 103.000, 128.032],
    ["M9", 103.000, 133.365],
    ["M9", 103.000, 138.698],
    ["M9", 139.000, 128.032],
    ["M9", 139.000, 133.365],
    ["M9", 139.000, 138.698],
    ["M9", 135.000, 128.032],
    ["M9", 135.000, 133.365],
    ["M9", 135.000, 138.698],
    ["M9", 131.000, 128.032],
    ["M9", 131.000, 133.365],
    ["M9", 131.000, 138.698],
    ["M9", 127.000, 128.032],
    ["M9", 127.000, 133.365],
    ["M9", 127.000, 138.698],
    ["M9", 163.000, 128.032],
    ["M9", 163.000, 133.365],
    ["M9", 163.000, 138.698],
    ["M9", 159.000, 128.032],
    ["M9", 159.000, 133.365],
    ["M9", 159.000, 138.698],
    ["M9", 155.000, 128.032],
    ["M9", 155.000, 133.365],
    ["M9", 155.000, 138.698],
    ["M9", 151.000, 128.032],
    ["M9", 151.000, 133.365],
    ["M9", 151.000, 138.698],
    ["M9", 191.000, 128.032],
    ["M9", 191.000, 133.365],
    ["M9", 191.000, 138.698],
    ["M9", 187.000, 128.032],
    ["M9", 187.000, 133.365],
    ["M9", 187.000, 138.698],
    ["M9", 183.000, 128.032],
    ["M9", 183.000, 133.365],
    ["M9", 183.000, 138.698],
    ["M9", 179.000, 128.032],
    ["M9", 179.000, 133.365],
    ["M9", 179.000, 138.698],
    ["M9", 215.000, 128.032],
    ["M9", 215.000, 133.365],
    ["M9", 215.000, 138.698],
    ["M9", 211.000, 128.032],
    ["M9", 211.000, 133.365],
    ["M9", 211.000, 138.698],
    ["M9", 207.000, 128.032],
    ["M9", 207.000, 133.365],
    ["M9", 207.000, 138.698],
    ["M9", 203.000, 128.032],
    ["M9", 203.000, 133.365],
    ["M9", 203.000, 138.698],
    ["M9", 239.000, 128.032],
    ["M9", 239.000, 133.365],
    ["M9", 239.000, 138.698],
    ["M9", 235.000, 128.032],
    ["M9", 235.000, 133.365],
    ["M9", 235.000, 138.698],
    ["M9", 231.000, 128.032],
    ["M9", 231.000, 133.365],
    ["M9", 231.000, 138.698],
    ["M9", 227.000, 128.032],
    ["M9", 227.000, 133.365],
    ["M9", 227.000, 138.698],
    ["M9", 263.000, 128.032],
    ["M9", 263.000, 133.365],
    ["M9", 263.000, 138.698],
    ["M9", 259.000, 128.032],
    ["M9", 259.000, 133.365],
    ["M9", 259.000, 138.698],
    ["M9", 255.000, 128.032],
    ["M9", 255.000, 133.365],
    ["M9", 255.000, 138.698],
    ["M9", 251.000, 128.032],
    ["M9", 251.000, 133.365],
    ["M9", 251.000, 138.698],
    ["M9", 291.000, 128.032],
    ["M9", 291.000, 133.365],
    ["M9", 291.000, 138.698],
    ["M9", 287.000, 128.032],
    ["M9", 287.000, 133.365],
    ["M9", 287.000, 138.698],
    ["M9", 283.000, 128.032],
    ["M9", 283.000, 133.365],
    ["M9", 283.000, 138.698],
    ["M9", 279.000, 128.032],
    ["M9", 279.000, 133.365],
    ["M9", 279.000, 138.698],
    ["M9", 315.000, 128.032],
    ["M9", 315.000, 133.365],
    ["M9", 315.000, 138.698],
    ["M9", 311.000, 128.032],
    ["M9", 311.000, 133.365],
    ["M9", 311.000, 138.698],
    ["M9", 307.000, 128.032],
    ["M9", 307.000, 133.365],
    ["M9", 307.000, 138.698],
    ["M9", 303.000, 128.032],
    ["M9", 303.000, 133.365],
    ["M9", 303.000, 138.698],
    ["M9", 339.000, 128.032],
    ["M9", 339.000, 133.365],
    ["M9", 339.000, 138.698],
    ["M9", 335.000, 128.032],
    ["M9", 335.000, 133.365],
    ["M9", 335.000, 138.698],
    ["M9", 331.000, 128.032],
    ["M9", 331.000, 133.365],
    ["M9", 331.000, 138.698],
    ["M9", 327.000, 128.032],
    ["M9", 327.000, 133.365],
    ["M9", 327.000, 138.698],
    ["M9", 363.000, 128.032],
    ["M9", 363.000, 133.365],
    ["M9", 363.000, 138.698],
    ["M9", 359.000, 128.032],
    ["M9", 359.000, 133.365],
    ["M9", 359.000, 138.698],
    ["M9", 355.000, 128.032],
    ["M9", 355.000, 133.365],
    ["M9", 355.000, 138.698],
    ["M9", 351.000, 128.032],
    ["M9", 351.000, 133.365],
    ["M9", 351.000, 138.698],
    ["M9", 391.000, 128.032],
    ["M9", 391.000, 133.365],
    ["M9", 391.000, 138.698],
    ["M9", 387.000, 128.032],
    ["M9", 387.000, 133.365],
    ["M9", 387.000, 138.698],
    ["M9", 383.000, 128.032],
    ["M9", 383.000, 133.365],
    ["M9", 383.000, 138.698],
    ["M9", 379.000, 128.032],
    ["M9", 379.000, 133.365],
    ["M9", 379.000, 138.698],
    ["M9", 415.000, 128.032],
    ["M9", 415.000, 133.365],
    ["M9", 415.000, 138.698],
    ["M9", 411.000, 128.032],
    ["M9", 411.000, 133.365],
    ["M9", 411.000, 138.698],
    ["M9", 407.000, 128.032],
    ["M9", 407.000, 133.365],
    ["M9", 407.000, 138.698],
    ["M9", 403.000, 128.032],
    ["M9", 403.000, 133.365],
    ["M9", 403.000, 138.698],
    ["M9", 439.000, 128.032],
    ["M9", 439.000, 133.365],
    ["M9", 439.000, 138.698],
    ["M9", 435.000, 128.032],
    ["M9", 435.000, 133.365],
    ["M9", 435.000, 138.698],
    ["M9", 431.000, 128.032],
    ["M9", 431.000, 133.365],
    ["M9", 431.000, 138.698],
    ["M9", 427.000, 128.032],
    ["M9", 427.000, 133.365],
    ["M9", 427.000, 138.698],
    ["M9", 463.000, 128.032],
    ["M9", 463.000, 133.365],
    ["M9", 463.000, 138.698],
    ["M9", 459.000, 128.032],
    ["M9", 459.000, 133.365],
    ["M9", 459.000, 138.698],
    ["M9", 455.000, 128.032],
    ["M9", 455.000, 133.365],
    ["M9", 455.000, 138.698],
    ["M9", 451.000, 128.032],
    ["M9", 451.000, 133.365],
    ["M9", 451.000, 138.698],
    ["M9", 7.000, 49.855],
    ["M9", 7.000, 55.188],
    ["M9", 7.000, 60.521],
    ["M9", 3.000, 49.855],
    ["M9", 3.000, 55.188],
    ["M9", 3.000, 60.521],
    ["M9", 59.000, 49.855],
    ["M9", 59.000, 55.188],
    ["M9", 59.000, 60.521],
    ["M9", 55.000, 49.855],
    ["M9", 55.000, 55.188],
    ["M9", 55.000, 60.521],
    ["M9", 51.000, 49.855],
    ["M9", 51.000, 55.188],
    ["M9", 51.000, 60.521],
    ["M9", 47.000, 49.855],
    ["M9", 47.000, 55.188],
    ["M9", 47.000, 60.521],
    ["M9", 107.000, 49.855],
    ["M9", 107.000, 55.188],
    ["M9", 107.000, 60.521],
    ["M9", 103.000, 49.855],
    ["M9", 103.000, 55.188],
    ["M9", 103.000, 60.521],
    ["M9", 99.000, 49.855],
    ["M9", 99.000, 55.188],
    ["M9", 99.000, 60.521],
    ["M9", 95.000, 49.855],
    ["M9", 95.000, 55.188],
    ["M9", 95.000, 60.521],
    ["M9", 159.000, 49.855],
    ["M9", 159.000, 55.188],
    ["M9", 159.000, 60.521],
    ["M9", 155.000, 49.855],
    ["M9", 155.000, 55.188],
    ["M9", 155.000, 60.521],
    ["M9", 151.000, 49.855],
    ["M9", 151.000, 55.188],
    ["M9", 151.000, 60.521],
    ["M9", 147.000, 49.855],
    ["M9", 147.000, 55.188],
    ["M9", 147.000, 60.521],
    ["M9", 207.000, 49.855],
    ["M9", 207.000, 55.188],
    ["M9", 207.000, 60.521],
    ["M9", 203.000, 49.855],
    ["M9", 203.000, 55.188],
    ["M9", 203.000, 60.521],
    ["M9", 199.000, 49.855],
    ["M9", 199.000, 55.188],
    ["M9", 199.000, 60.521],
    ["M9", 195.000, 49.855],
    ["M9", 195.000, 55.188],
    ["M9", 195.000, 60.521],
    ["M9", 259.000, 49.855],
    ["M9", 259.000, 55.188],
    ["M9", 259.000, 60.521],
    ["M9", 255.000, 49.855],
    ["M9", 255.000, 55.188],
    ["M9", 255.000, 60.521],
    ["M9", 251.000, 49.855],
    ["M9", 251.000, 55.188],
    ["M9", 251.000, 60.521],
    ["M9", 247.000, 49.855],
    ["M9", 247.000, 55.188],
    ["M9", 247.000, 60.521],
    ["M9", 307.000, 49.855],
    ["M9", 307.000, 55.188],
    ["M9", 307.000, 60.521],
    ["M9", 303.000, 49.855],
    ["M9", 303.000, 55.188],
    ["M9", 303.000, 60.521],
    ["M9", 299.000, 49.855],
    ["M9", 299.000, 55.188],
    ["M9", 299.000, 60.521],
    ["M9", 295.000, 49.855],
    ["M9", 295.000, 55.188],
    ["M9", 295.000, 60.521],
    ["M9", 359.000, 49.855],
    ["M9", 359.000, 55.188],
    ["M9", 359.000, 60.521],
    ["M9", 355.000, 49.855],
    ["M9", 355.000, 55.188],
    ["M9", 355.000, 60.521],
    ["M9", 351.000, 49.855],
    ["M9", 351.000, 55.188],
    ["M9", 351.000, 60.521],
    ["M9", 347.000, 49.855],
    ["M9", 347.000, 55.188],
    ["M9", 347.000, 60.521],
    ["M9", 407.000, 49.855],
    ["M9", 407.000, 55.188],
    ["M9", 407.000, 60.521],
    ["M9", 403.000, 49.855],
    ["M9", 403.000, 55.188],
    ["M9", 403.000, 60.521],
    ["M9", 399.000, 49.855],
    ["M9", 399.000, 55.188],
    ["M9", 399.000, 60.521],
    ["M9", 395.000, 49.855],
    ["M9", 395.000, 55.188],
    ["M9", 395.000, 60.521],
    ["M9", 459.000, 49.855],
    ["M9", 459.000, 55.188],
    ["M9", 459.000, 60.521],
    ["M9", 455.000, 49.855],
    ["M9", 455.000, 55.188],
    ["M9", 455.000, 60.521],
    ["M9", 451.000, 49.855],
    ["M9", 451.000, 55.188],
    ["M9", 451.000, 60.521],
    ["M9", 447.000, 49.855],
    ["M9", 447.000, 55.188],
    ["M9", 447.000, 60.521],
    ["M9", 7.000, 213.745],
    ["M9", 7.000, 219.078],
    ["M9", 7.000, 224.411],
    ["M9", 3.000, 213.745],
    ["M9", 3.000, 219.078],
    ["M9", 3.000, 224.411],
    ["M9", 59.000, 213.745],
    ["M9", 59.000, 219.078],
    ["M9", 59.000, 224.411],
    ["M9", 55.000, 213.745],
    ["M9", 55.000, 219.078],
    ["M9", 55.000, 224.411],
    ["M9", 51.000, 213.745],
    ["M9", 51.000, 219.078],
    ["M9", 51.000, 224.411],
    ["M9", 47.000, 213.745],
    ["M9", 47.000, 219.078],
    ["M9", 47.000, 224.411],
    ["M9", 107.000, 213.745],
    ["M9", 107.000, 219.078],
    ["M9", 107.000, 224.411],
    ["M9", 103.000, 213.745],
    ["M9", 103.000, 219.078],
    ["M9", 103.000, 224.411],
    ["M9", 99.000, 213.745],
    ["M9", 99.000, 219.078],
    ["M9", 99.000, 224.411],
    ["M9", 95.000, 213.745],
    ["M9", 95.000, 219.078],
    ["M9", 95.000, 224.411],
    ["M9", 159.000, 213.745],
    ["M9", 159.000, 219.078],
    ["M9", 159.000, 224.411],
    ["M9", 155.000, 213.745],
    ["M9", 155.000, 219.078],
    ["M9", 155.000, 224.411],
    ["M9", 151.000, 213.745],
    ["M9", 151.000, 219.078],
    ["M9", 151.000, 224.411],
    ["M9", 147.000, 213.745],
    ["M9", 147.000, 219.078],
    ["M9", 147.000, 224.411],
    ["M9", 207.000, 213.745],
    ["M9", 207.000, 219.078],
    ["M9", 207.000, 224.411],
    ["M9", 203.000, 213.745],
    ["M9", 203.000, 219.078],
    ["M9", 203.000, 224.411],
    ["M9", 199.000, 213.745],
    ["M9", 199.000, 219.078],
    ["M9", 199.000, 224.411],
    ["M9", 195.000, 213.745],
    ["M9", 195.000, 219.078],
    ["M9", 195.000, 224.411],
    ["M9", 259.000, 213.745],
    ["M9", 259.000, 219.078],
    ["M9", 259.000, 224.411],
    ["M9", 255.000, 213.745],
    ["M9", 255.000, 219.078],
    ["M9", 255.000, 224.411],
    ["M9", 251.000, 213.745],
    ["M9", 251.000, 219.078],
    ["M9", 251.000, 224.411],
    ["M9", 247.000, 213.745],
    ["M9", 247.000, 219.078],
    ["M9", 247.000, 224.411],
    ["M9", 307.000, 213.745],
    ["M9", 307.000, 219.078],
    ["M9", 307.000, 224.411],
    ["M9", 303.000, 213.745],
    ["M9", 303.000, 219.078],
    ["M9", 303.000, 224.411],
    ["M9", 299.000, 213.745],
    ["M9", 299.000, 219.078],
    ["M9", 299.000, 224.411],
    ["M9", 295.000, 213.745],
    ["M9", 295.000, 219.078],
    ["M9", 295.000, 224.411],
    ["M9", 359.000, 213.745],
    ["M9", 359.000, 219.078],
    ["M9", 359.000, 224.411],
    ["M9", 355.000, 213.745],
    ["M9", 355.000, 219.078],
    ["M9", 355.000, 224.411],
    ["M9", 351.000, 213.745],
    ["M9", 351.000, 219.078],
    ["M9", 351.000, 224.411],
    ["M9", 347.000, 213.745],
    ["M9", 347.000, 219.078],
    ["M9", 347.000, 224.411],
    ["M9", 407.000, 213.745],
    ["M9", 407.000, 219.078],
    ["M9", 407.000, 224.411],
    ["M9", 403.000, 213.745],
    ["M9", 403.000, 219.078],
    ["M9", 403.000, 224.411],
    ["M9", 399.000, 213.745],
    ["M9", 399.000, 219.078],
    ["M9", 399.000, 224.411],
    ["M9", 395.000, 213.745],
    ["M9", 395.000, 219.078],
    ["M9", 395.000, 224.411],
    ["M9", 459.000, 213.745],
    ["M9", 459.000, 219.078],
    ["M9", 459.000, 224.411],
    ["M9", 455.000, 213.745],
    ["M9", 455.000, 219.078],
    ["M9", 455.000, 224.411],
    ["M9", 451.000, 213.745],
    ["M9", 451.000, 219.078],
    ["M9", 451.000, 224.411],
    ["M9", 447.000, 213.745],
    ["M9", 447.000, 219.078],
    ["M9", 447.000, 224.411],
]
sources.VSS = [
    ["M9", 29.000, 104.032],
    ["M9", 29.000, 109.365],
    ["M9", 29.000, 114.698],
    ["M9", 25.000, 104.032],
    ["M9", 25.000, 109.365],
    ["M9", 25.000, 114.698],
    ["M9", 21.000, 104.032],
    ["M9", 21.000, 109.365],
    ["M9", 21.000, 114.698],
    ["M9", 17.000, 104.032],
    ["M9", 17.000, 109.365],
    ["M9", 17.000, 114.698],
    ["M9", 53.000, 104.032],
    ["M9", 53.000, 109.365],
    ["M9", 53.000, 114.698],
    ["M9", 49.000, 104.032],
    ["M9", 49.000, 109.365],
    ["M9", 49.000, 114.698],
    ["M9", 45.000, 104.032],
    ["M9", 45.000, 109.365],
    ["M9", 45.000, 114.698],
    ["M9", 41.000, 104.032],
    ["M9", 41.000, 109.365],
    ["M9", 41.000, 114.698],
    ["M9", 77.000, 104.032],
    ["M9", 77.000, 109.365],
    ["M9", 77.000, 114.698],
    ["M9", 73.000, 104.032],
    ["M9", 73.000, 109.365],
    ["M9", 73.000, 114.698],
    ["M9", 69.000, 104.032],
    ["M9", 69.000, 109.365],
    ["M9", 69.000, 114.698],
    ["M9", 65.000, 104.032],
    ["M9", 65.000, 109.365],
    ["M9", 65.000, 114.698],
    ["M9", 101.000, 104.032],
    ["M9", 101.000, 109.365],
    ["M9", 101.000, 114.698],
    ["M9", 97.000, 104.032],
    ["M9", 97.000, 109.365],
    ["M9", 97.000, 114.698],
    ["M9", 93.000, 104.032],
    ["M9", 93.000, 109.365],
    ["M9", 93.000, 114.698],
    ["M9", 89.000, 104.032],
    ["M9", 89.000, 109.365],
    ["M9", 89.000, 114.698],
    ["M9", 129.000, 104.032],
    ["M9", 129.000, 109.365],
    ["M9", 129.000, 114.698],
    ["M9", 125.000, 104.032],
    ["M9", 125.000, 109.365],
    ["M9", 125.000, 114.698],
    ["M9", 121.000, 104.032],
    ["M9", 121.000, 109.365],
    ["M9", 121.000, 114.698],
    ["M9", 117.000, 104.032],
    ["M9", 117.000, 109.365],
    ["M9", 117.000, 114.698],
    ["M9", 153.000, 104.032],
    ["M9", 153.000, 109.365],
    ["M9", 153.000, 114.698],
    ["M9", 149.000, 104.032],
    ["M9", 149.000, 109.365],
    ["M9", 149.000, 114.698],
    ["M9", 145.000, 104.032],
    ["M9", 145.000, 109.365],
    ["M9", 145.000, 114.698],
    ["M9", 141.000, 104.032],
    ["M9", 141.000, 109.365],
    ["M9", 141.000, 114.698],
    ["M9", 177.000, 104.032],
    ["M9", 177.000, 109.365],
    ["M9", 177.000, 114.698],
    ["M9", 173.000, 104.032],
    ["M9", 173.000, 109.365],
    ["M9", 173.000, 114.698],
    ["M9", 169.000, 104.032],
    ["M9", 169.000, 109.365],
    ["M9", 169.000, 114.698],
    ["M9", 165.000, 104.032],
    ["M9", 165.000, 109.365],
    ["M9", 165.000, 114.698],
    ["M9", 201.000, 104.032],
    ["M9", 201.000, 109.365],
    ["M9", 201.000, 114.698],
    ["M9", 197.000, 104.032],
    ["M9", 197.000, 109.365],
    ["M9", 197.000, 114.698],
    ["M9", 193.000, 104.032],
    ["M9", 193.000, 109.365],
    ["M9", 193.000, 114.698],
    ["M9", 189.000, 104.032],
    ["M9", 189.000, 109.365],
    ["M9", 189.000, 114.698],
    ["M9", 229.000, 104.032],
    ["M9", 229.000, 109.365],
    ["M9", 229.000, 114.698],
    ["M9", 225.000, 104.032],
    ["M9", 225.000, 109.365],
    ["M9", 225.000, 114.698],
    ["M9", 221.000, 104.032],
    ["M9", 221.000, 109.365],
    ["M9", 221.000, 114.698],
    ["M9", 217.000, 104.032],
    ["M9", 217.000, 109.365],
    ["M9", 217.000, 114.698],
    ["M9", 253.000, 104.032],
    ["M9", 253.000, 109.365],
    ["M9", 253.000, 114.698],
    ["M9", 249.000, 104.032],
    ["M9", 249.000, 109.365],
    ["M9", 249.000, 114.698],
    ["M9", 245.000, 104.032],
    ["M9", 245.000, 109.365],
    ["M9", 245.000, 114.698],
    ["M9", 241.000, 104.032],
    ["M9", 241.000, 109.365],
    ["M9", 241.000, 114.698],
    ["M9", 277.000, 104.032],
    ["M9", 277.000, 109.365],
    ["M9", 277.000, 114.698],
    ["M9", 273.000, 104.032],
    ["M9", 273.000, 109.365],
    ["M9", 273.000, 114.698],
    ["M9", 269.000, 104.032],
    ["M9", 269.000, 109.365],
    ["M9", 269.000, 114.698],
    ["M9", 265.000, 104.032],
    ["M9", 265.000, 109.365],
    ["M9", 265.000, 114.698],
    ["M9", 301.000, 104.032],
    ["M9", 301.000, 109.365],
    ["M9", 301.000, 114.698],
    ["M9", 297.000, 104.032],
    ["M9", 297.000, 109.365],
    ["M9", 297.000, 114.698],
    ["M9", 293.000, 104.032],
    ["M9", 293.000, 109.365],
    ["M9", 293.000, 114.698],
    ["M9", 289.000, 104.032],
    ["M9", 289.000, 109.365],
    ["M9", 289.000, 114.698],
    ["M9", 329.000, 104.032],
    ["M9", 329.000, 109.365],
    ["M9", 329.000, 114.698],
    ["M9", 325.000, 104.032],
    ["M9", 325.000, 109.365],
    ["M9", 325.000, 114.698],
    ["M9", 321.000, 104.032],
    ["M9", 321.000, 109.365],
    ["M9", 321.000, 114.698],
    ["M9", 317.000, 104.032],
    ["M9", 317.000, 109.365],
    ["M9", 317.000, 114.698],
    ["M9", 353.000, 104.032],
    ["M9", 353.000, 109.365],
    ["M9", 353.000, 114.698],
    ["M9", 349.000, 104.032],
    ["M9", 349.000, 109.365],
    ["M9", 349.000, 114.698],
    ["M9", 345.000, 104.032],
    ["M9", 345.000, 109.365],
    ["M9", 345.000, 114.698],
    ["M9", 341.000, 104.032],
    ["M9", 341.000, 109.365],
    ["M9", 341.000, 114.698],
    ["M9", 377.000, 104.032],
    ["M9", 377.000, 109.365],
    ["M9", 377.000, 114.698],
    ["M9", 373.000, 104.032],
    ["M9", 373.000, 109.365],
    ["M9", 373.000, 114.698],
    ["M9", 369.000, 104.032],
    ["M9", 369.000, 109.365],
    ["M9", 369.000, 114.698],
    ["M9", 365.000, 104.032],
    ["M9", 365.000, 109.365],
    ["M9", 365.000, 114.698],
    ["M9", 401.000, 104.032],
    ["M9", 401.000, 109.365],
    ["M9", 401.000, 114.698],
    ["M9", 397.000, 104.032],
    ["M9", 397.000, 109.365],
    ["M9", 397.000, 114.698],
    ["M9", 393.000, 104.032],
    ["M9", 393.000, 109.365],
    ["M9", 393.000, 114.698],
    ["M9", 389.000, 104.032],
    ["M9", 389.000, 109.365],
    ["M9", 389.000, 114.698],
    ["M9", 429.000, 104.032],
    ["M9", 429.000, 109.365],
    ["M9", 429.000, 114.698],
    ["M9", 425.000, 104.032],
    ["M9", 425.000, 109.365],
    ["M9", 425.000, 114.698],
    ["M9", 421.000, 104.032],
    ["M9", 421.000, 109.365],
    ["M9", 421.000, 114.698],
    ["M9", 417.000, 104.032],
    ["M9", 417.000, 109.365],
    ["M9", 417.000, 114.698],
    ["M9", 453.000, 104.032],
    ["M9", 453.000, 109.365],
    ["M9", 453.000, 114.698],
    ["M9", 449.000, 104.032],
    ["M9", 449.000, 109.365],
    ["M9", 449.000, 114.698],
    ["M9", 445.000, 104.032],
    ["M9", 445.000, 109.365],
    ["M9", 445.000, 114.698],
    ["M9", 441.000, 104.032],
    ["M9", 441.000, 109.365],
    ["M9", 441.000, 114.698],
    ["M9", 477.000, 104.032],
    ["M9", 477.000, 109.365],
    ["M9", 477.000, 114.698],
    ["M9", 473.000, 104.032],
    ["M9", 473.000, 109.365],
    ["M9", 473.000, 114.698],
    ["M9", 469.000, 104.032],
    ["M9", 469.000, 109.365],
    ["M9", 469.000, 114.698],
    ["M9", 465.000, 104.032],
    ["M9", 465.000, 109.365],
    ["M9", 465.000, 114.698],
    ["M9", 33.000, 18.319],
    ["M9", 33.000, 23.652],
    ["M9", 33.000, 28.985],
    ["M9", 29.000, 18.319],
    ["M9", 29.000, 23.652],
    ["M9", 29.000, 28.985],
    ["M9", 25.000, 18.319],
    ["M9", 25.000, 23.652],
    ["M9", 25.000, 28.985],
    ["M9", 21.000, 18.319],
    ["M9", 21.000, 23.652],
    ["M9", 21.000, 28.985],
    ["M9", 85.000, 18.319],
    ["M9", 85.000, 23.652],
    ["M9", 85.000, 28.985],
    ["M9", 81.000, 18.319],
    ["M9", 81.000, 23.652],
    ["M9", 81.000, 28.985],
    ["M9", 77.000, 18.319],
    ["M9", 77.000, 23.652],
    ["M9", 77.000, 28.985],
    ["M9", 73.000, 18.319],
    ["M9", 73.000, 23.652],
    ["M9", 73.000, 28.985],
    ["M9", 133.000, 18.319],
    ["M9", 133.000, 23.652],
    ["M9", 133.000, 28.985],
    ["M9", 129.000, 18.319],
    ["M9", 129.000, 23.652],
    ["M9", 129.000, 28.985],
    ["M9", 125.000, 18.319],
    ["M9", 125.000, 23.652],
    ["M9", 125.000, 28.985],
    ["M9", 121.000, 18.319],
    ["M9", 121.000, 23.652],
    ["M9", 121.000, 28.985],
    ["M9", 185.000, 18.319],
    ["M9", 185.000, 23.652],
    ["M9", 185.000, 28.985],
    ["M9", 181.000, 18.319],
    ["M9", 181.000, 23.652],
    ["M9", 181.000, 28.985],
    ["M9", 177.000, 18.319],
    ["M9", 177.000, 23.652],
    ["M9", 177.000, 28.985],
    ["M9", 173.000, 18.319],
    ["M9", 173.000, 23.652],
    ["M9", 173.000, 28.985],
    ["M9", 233.000, 18.319],
    ["M9", 233.000, 23.652],
    ["M9", 233.000, 28.985],
    ["M9", 229.000, 18.319],
    ["M9", 229.000, 23.652],
    ["M9", 229.000, 28.985],
    ["M9", 225.000, 18.319],
    ["M9", 225.000, 23.652],
    ["M9", 225.000, 28.985],
    ["M9", 221.000, 18.319],
    ["M9", 221.000, 23.652],
    ["M9", 221.000, 28.985],
    ["M9", 285.000, 18.319],
    ["M9", 285.000, 23.652],
    ["M9", 285.000, 28.985],
    ["M9", 281.000, 18.319],
    ["M9", 281.000, 23.652],
    ["M9", 281.000, 28.985],
    ["M9", 277.000, 18.319],
    ["M9", 277.000, 23.652],
    ["M9", 277.000, 28.985],
    ["M9", 273.000, 18.319],
    ["M9", 273.000, 23.652],
    ["M9", 273.000, 28.985],
    ["M9", 333.000, 18.319],
    ["M9", 333.000, 23.652],
    ["M9", 333.000, 28.985],
    ["M9", 329.000, 18.319],
    ["M9", 329.000, 23.652],
    ["M9", 329.000, 28.985],
    ["M9", 325.000, 18.319],
    ["M9", 325.000, 23.652],
    ["M9", 325.000, 28.985],
    ["M9", 321.000, 18.319],
    ["M9", 321.000, 23.652],
    ["M9", 321.000, 28.985],
    ["M9", 385.000, 18.319],
    ["M9", 385.000, 23.652],
    ["M9", 385.000, 28.985],
    ["M9", 381.000, 18.319],
    ["M9", 381.000, 23.652],
    ["M9", 381.000, 28.985],
    ["M9", 377.000, 18.319],
    ["M9", 377.000, 23.652],
    ["M9", 377.000, 28.985],
    ["M9", 373.000, 18.319],
    ["M9", 373.000, 23.652],
    ["M9", 373.000, 28.985],
    ["M9", 433.000, 18.319],
    ["M9", 433.000, 23.652],
    ["M9", 433.000, 28.985],
    ["M9", 429.000, 18.319],
    ["M9", 429.000, 23.652],
    ["M9", 429.000, 28.985],
    ["M9", 425.000, 18.319],
    ["M9", 425.000, 23.652],
    ["M9", 425.000, 28.985],
    ["M9", 421.000, 18.319],
    ["M9", 421.000, 23.652],
    ["M9", 421.000, 28.985],
    ["M9", 477.000, 18.319],
    ["M9", 477.000, 23.652],
    ["M9", 477.000, 28.985],
    ["M9", 473.000, 18.319],
    ["M9", 473.000, 23.652],
    ["M9", 473.000, 28.985],
    ["M9", 33.000, 182.209],
    ["M9", 33.000, 187.542],
    ["M9", 33.000, 192.875],
    ["M9", 29.000, 182.209],
    ["M9", 29.000, 187.542],
    ["M9", 29.000, 192.875],
    ["M9", 25.000, 182.209],
    ["M9", 25.000, 187.542],
    ["M9", 25.000, 192.875],
    ["M9", 21.000, 182.209],
    ["M9", 21.000, 187.542],
    ["M9", 21.000, 192.875],
    ["M9", 85.000, 182.209],
    ["M9", 85.000, 187.542],
    ["M9", 85.000, 192.875],
    ["M9", 81.000, 182.209],
    ["M9", 81.000, 187.542],
    ["M9", 81.000, 192.875],
    ["M9", 77.000, 182.209],
    ["M9", 77.000, 187.542],
    ["M9", 77.000, 192.875],
    ["M9", 73.000, 182.209],
    ["M9", 73.000, 187.542],
    ["M9", 73.000, 192.875],
    ["M9", 133.000, 182.209],
    ["M9", 133.000, 187.542],
    ["M9", 133.000, 192.875],
    ["M9", 129.000, 182.209],
    ["M9", 129.000, 187.542],
    ["M9", 129.000, 192.875],
    ["M9", 125.000, 182.209],
    ["M9", 125.000, 187.542],
    ["M9", 125.000, 192.875],
    ["M9", 121.000, 182.209],
    ["M9", 121.000, 187.542],
    ["M9", 121.000, 192.875],
    ["M9", 185.000, 182.209],
    ["M9", 185.000, 187.542],
    ["M9", 185.000, 192.875],
    ["M9", 181.000, 182.209],
    ["M9", 181.000, 187.542],
    ["M9", 181.000, 192.875],
    ["M9", 177.000, 182.209],
    ["M9", 177.000, 187.542],
    ["M9", 177.000, 192.875],
    ["M9", 173.000, 182.209],
    ["M9", 173.000, 187.542],
    ["M9", 173.000, 192.875],
    ["M9", 233.000, 182.209],
    ["M9", 233.000, 187.542],
    ["M9", 233.000, 192.875],
    ["M9", 229.000, 182.209],
    ["M9", 229.000, 187.542],
    ["M9", 229.000, 192.875],
    ["M9", 225.000, 182.209],
    ["M9", 225.000, 187.542],
    ["M9", 225.000, 192.875],
    ["M9", 221.000, 182.209],
    ["M9", 221.000, 187.542],
    ["M9", 221.000, 192.875],
    ["M9", 285.000, 182.209],
    ["M9", 285.000, 187.542],
    ["M9", 285.000, 192.875],
    ["M9", 281.000, 182.209],
    ["M9", 281.000, 187.542],
    ["M9", 281.000, 192.875],
    ["M9", 277.000, 182.209],
    ["M9", 277.000, 187.542],
    ["M9", 277.000, 192.875],
    ["M9", 273.000, 182.209],
    ["M9", 273.000, 187.542],
    ["M9", 273.000, 192.875],
    ["M9", 333.000, 182.209],
    ["M9", 333.000, 187.542],
    ["M9", 333.000, 192.875],
    ["M9", 329.000, 182.209],
    ["M9", 329.000, 187.542],
    ["M9", 329.000, 192.875],
    ["M9", 325.000, 182.209],
    ["M9", 325.000, 187.542],
    ["M9", 325.000, 192.875],
    ["M9", 321.000, 182.209],
    ["M9", 321.000, 187.542],
    ["M9", 321.000, 192.875],
    ["M9", 385.000, 182.209],
    ["M9", 385.000, 187.542],
    ["M9", 385.000, 192.875],
    ["M9", 381.000, 182.209],
    ["M9", 381.000, 187.542],
    ["M9", 381.000, 192.875],
    ["M9", 377.000, 182.209],
    ["M9", 377.000, 187.542],
    ["M9", 377.000, 192.875],
    ["M9", 373.000, 182.209],
    ["M9", 373.000, 187.542],
    ["M9", 373.000, 192.875],
    ["M9", 433.000, 182.209],
    ["M9", 433.000, 187.542],
    ["M9", 433.000, 192.875],
    ["M9", 429.000, 182.209],
    ["M9", 429.000, 187.542],
    ["M9", 429.000, 192.875],
    ["M9", 425.000, 182.209],
    ["M9", 425.000, 187.542],
    ["M9", 425.000, 192.875],
    ["M9", 421.000, 182.209],
    ["M9", 421.000, 187.542],
    ["M9", 421.000, 192.875],
    ["M9", 477.000, 182.209],
    ["M9", 477.000, 187.542],
    ["M9", 477.000, 192.875],
    ["M9", 473.000, 182.209],
    ["M9", 473.000, 187.542],
    ["M9", 473.000, 192.875],
]

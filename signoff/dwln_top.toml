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

# Lockup latches: one where a chain leaves the top's core domain and one where it enters each
# tile, so that the next capture waits for the falling edge
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the chain stitcher places at every change of clock and every tile crossing of a scan chain"

# The reserved byte of each activation slot, bits 64t+63 to 64t+56, which the interface
# leaves unread
[[allow]]
what = "unread_input"
names = ["act_data[56]", "act_data[57]", "act_data[58]", "act_data[59]", "act_data[60]", "act_data[61]", "act_data[62]", "act_data[63]", "act_data[120]", "act_data[121]", "act_data[122]", "act_data[123]", "act_data[124]", "act_data[125]", "act_data[126]", "act_data[127]", "act_data[184]", "act_data[185]", "act_data[186]", "act_data[187]", "act_data[188]", "act_data[189]", "act_data[190]", "act_data[191]", "act_data[248]", "act_data[249]", "act_data[250]", "act_data[251]", "act_data[252]", "act_data[253]", "act_data[254]", "act_data[255]", "act_data[312]", "act_data[313]", "act_data[314]", "act_data[315]", "act_data[316]", "act_data[317]", "act_data[318]", "act_data[319]", "act_data[376]", "act_data[377]", "act_data[378]", "act_data[379]", "act_data[380]", "act_data[381]", "act_data[382]", "act_data[383]", "act_data[440]", "act_data[441]", "act_data[442]", "act_data[443]", "act_data[444]", "act_data[445]", "act_data[446]", "act_data[447]", "act_data[504]", "act_data[505]", "act_data[506]", "act_data[507]", "act_data[508]", "act_data[509]", "act_data[510]", "act_data[511]"]
reason = "reserved and ignored byte of each of the eight activation slots (interface, activation stream)"

# Scan is stitched in the layout. The tiles' scan inputs are held at 0, their value in the RTL,
# where each tile ties its scan output low: in the final netlist the chains reach them through
# lockup latches, and the tile's own sign-off proves its registers and outputs independent of
# scan_in while scan_en is 0.
[[inserted]]
hold = { scan_en = 0, "dwln_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched by location after placement"

# Clock-domain crossings
# The last lockup latch of each chain sits at tile 0's scan input and takes the clock of the
# chain's last top flop, a configuration flop. The tile reads scan_in only in shift, when both
# clocks come from the tester as one; in the functional mode scan_en is 0 and the tile's scan
# multiplexers, inside its hardened view, pass their functional inputs.
[[crossing]]
scheme = "static"
from = ["scan_lockup_*_tile"]
to = ["g_tile[*].u_tile.scan_in"]
reason = "scan path only: tile 0's scan inputs are read in shift, where cfg_clk and clk are one tester clock; in the functional mode scan_en = 0 holds the tile's scan multiplexers on their functional inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each sampled by a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_raised", "u_core_control.acknowledge", "u_config.snapshot_raised", "u_core_control.snapshot_acknowledge"]
gated_by = ["u_config.u_reset_sync"]
reason = "four-phase handshakes of the configuration apply and of the status snapshot; the configuration side masks its requests with its synchronized reset and with cfg_rst_n itself, so that the core never sees a request from flops that the reset has not yet cleared"

[[crossing]]
scheme = "reset"
from = ["u_config.u_reset_sync.reset_n", "u_config.u_reset_sync.u_sync.q"]
reason = "the configuration side's synchronized reset masks the apply and snapshot requests, and reaches the core only at the first stages of their two-stage synchronizers"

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
    ["M9", 15.000, 134.107],
    ["M9", 15.000, 139.440],
    ["M9", 15.000, 144.773],
    ["M9", 11.000, 134.107],
    ["M9", 11.000, 139.440],
    ["M9", 11.000, 144.773],
    ["M9", 7.000, 134.107],
    ["M9", 7.000, 139.440],
    ["M9", 7.000, 144.773],
    ["M9", 3.000, 134.107],
    ["M9", 3.000, 139.440],
    ["M9", 3.000, 144.773],
    ["M9", 39.000, 134.107],
    ["M9", 39.000, 139.440],
    ["M9", 39.000, 144.773],
    ["M9", 35.000, 134.107],
    ["M9", 35.000, 139.440],
    ["M9", 35.000, 144.773],
    ["M9", 31.000, 134.107],
    ["M9", 31.000, 139.440],
    ["M9", 31.000, 144.773],
    ["M9", 27.000, 134.107],
    ["M9", 27.000, 139.440],
    ["M9", 27.000, 144.773],
    ["M9", 63.000, 134.107],
    ["M9", 63.000, 139.440],
    ["M9", 63.000, 144.773],
    ["M9", 59.000, 134.107],
    ["M9", 59.000, 139.440],
    ["M9", 59.000, 144.773],
    ["M9", 55.000, 134.107],
    ["M9", 55.000, 139.440],
    ["M9", 55.000, 144.773],
    ["M9", 51.000, 134.107],
    ["M9", 51.000, 139.440],
    ["M9", 51.000, 144.773],
    ["M9", 91.000, 134.107],
    ["M9", 91.000, 139.440],
    ["M9", 91.000, 144.773],
    ["M9", 87.000, 134.107],
    ["M9", 87.000, 139.440],
    ["M9", 87.000, 144.773],
    ["M9", 83.000, 134.107],
    ["M9", 83.000, 139.440],
    ["M9", 83.000, 144.773],
    ["M9", 79.000, 134.107],
    ["M9", 79.000, 139.440],
    ["M9", 79.000, 144.773],
    ["M9", 115.000, 134.107],
    ["M9", 115.000, 139.440],
    ["M9", 115.000, 144.773],
    ["M9", 111.000, 134.107],
    ["M9", 111.000, 139.440],
    ["M9", 111.000, 144.773],
    ["M9", 107.000, 134.107],
    ["M9", 107.000, 139.440],
    ["M9", 107.000, 144.773],
    ["M9", 103.000, 134.107],
    ["M9", 103.000, 139.440],
    ["M9", 103.000, 144.773],
    ["M9", 139.000, 134.107],
    ["M9", 139.000, 139.440],
    ["M9", 139.000, 144.773],
    ["M9", 135.000, 134.107],
    ["M9", 135.000, 139.440],
    ["M9", 135.000, 144.773],
    ["M9", 131.000, 134.107],
    ["M9", 131.000, 139.440],
    ["M9", 131.000, 144.773],
    ["M9", 127.000, 134.107],
    ["M9", 127.000, 139.440],
    ["M9", 127.000, 144.773],
    ["M9", 163.000, 134.107],
    ["M9", 163.000, 139.440],
    ["M9", 163.000, 144.773],
    ["M9", 159.000, 134.107],
    ["M9", 159.000, 139.440],
    ["M9", 159.000, 144.773],
    ["M9", 155.000, 134.107],
    ["M9", 155.000, 139.440],
    ["M9", 155.000, 144.773],
    ["M9", 151.000, 134.107],
    ["M9", 151.000, 139.440],
    ["M9", 151.000, 144.773],
    ["M9", 191.000, 134.107],
    ["M9", 191.000, 139.440],
    ["M9", 191.000, 144.773],
    ["M9", 187.000, 134.107],
    ["M9", 187.000, 139.440],
    ["M9", 187.000, 144.773],
    ["M9", 183.000, 134.107],
    ["M9", 183.000, 139.440],
    ["M9", 183.000, 144.773],
    ["M9", 179.000, 134.107],
    ["M9", 179.000, 139.440],
    ["M9", 179.000, 144.773],
    ["M9", 215.000, 134.107],
    ["M9", 215.000, 139.440],
    ["M9", 215.000, 144.773],
    ["M9", 211.000, 134.107],
    ["M9", 211.000, 139.440],
    ["M9", 211.000, 144.773],
    ["M9", 207.000, 134.107],
    ["M9", 207.000, 139.440],
    ["M9", 207.000, 144.773],
    ["M9", 203.000, 134.107],
    ["M9", 203.000, 139.440],
    ["M9", 203.000, 144.773],
    ["M9", 239.000, 134.107],
    ["M9", 239.000, 139.440],
    ["M9", 239.000, 144.773],
    ["M9", 235.000, 134.107],
    ["M9", 235.000, 139.440],
    ["M9", 235.000, 144.773],
    ["M9", 231.000, 134.107],
    ["M9", 231.000, 139.440],
    ["M9", 231.000, 144.773],
    ["M9", 227.000, 134.107],
    ["M9", 227.000, 139.440],
    ["M9", 227.000, 144.773],
    ["M9", 263.000, 134.107],
    ["M9", 263.000, 139.440],
    ["M9", 263.000, 144.773],
    ["M9", 259.000, 134.107],
    ["M9", 259.000, 139.440],
    ["M9", 259.000, 144.773],
    ["M9", 255.000, 134.107],
    ["M9", 255.000, 139.440],
    ["M9", 255.000, 144.773],
    ["M9", 251.000, 134.107],
    ["M9", 251.000, 139.440],
    ["M9", 251.000, 144.773],
    ["M9", 291.000, 134.107],
    ["M9", 291.000, 139.440],
    ["M9", 291.000, 144.773],
    ["M9", 287.000, 134.107],
    ["M9", 287.000, 139.440],
    ["M9", 287.000, 144.773],
    ["M9", 283.000, 134.107],
    ["M9", 283.000, 139.440],
    ["M9", 283.000, 144.773],
    ["M9", 279.000, 134.107],
    ["M9", 279.000, 139.440],
    ["M9", 279.000, 144.773],
    ["M9", 315.000, 134.107],
    ["M9", 315.000, 139.440],
    ["M9", 315.000, 144.773],
    ["M9", 311.000, 134.107],
    ["M9", 311.000, 139.440],
    ["M9", 311.000, 144.773],
    ["M9", 307.000, 134.107],
    ["M9", 307.000, 139.440],
    ["M9", 307.000, 144.773],
    ["M9", 303.000, 134.107],
    ["M9", 303.000, 139.440],
    ["M9", 303.000, 144.773],
    ["M9", 339.000, 134.107],
    ["M9", 339.000, 139.440],
    ["M9", 339.000, 144.773],
    ["M9", 335.000, 134.107],
    ["M9", 335.000, 139.440],
    ["M9", 335.000, 144.773],
    ["M9", 331.000, 134.107],
    ["M9", 331.000, 139.440],
    ["M9", 331.000, 144.773],
    ["M9", 327.000, 134.107],
    ["M9", 327.000, 139.440],
    ["M9", 327.000, 144.773],
    ["M9", 363.000, 134.107],
    ["M9", 363.000, 139.440],
    ["M9", 363.000, 144.773],
    ["M9", 359.000, 134.107],
    ["M9", 359.000, 139.440],
    ["M9", 359.000, 144.773],
    ["M9", 355.000, 134.107],
    ["M9", 355.000, 139.440],
    ["M9", 355.000, 144.773],
    ["M9", 351.000, 134.107],
    ["M9", 351.000, 139.440],
    ["M9", 351.000, 144.773],
    ["M9", 391.000, 134.107],
    ["M9", 391.000, 139.440],
    ["M9", 391.000, 144.773],
    ["M9", 387.000, 134.107],
    ["M9", 387.000, 139.440],
    ["M9", 387.000, 144.773],
    ["M9", 383.000, 134.107],
    ["M9", 383.000, 139.440],
    ["M9", 383.000, 144.773],
    ["M9", 379.000, 134.107],
    ["M9", 379.000, 139.440],
    ["M9", 379.000, 144.773],
    ["M9", 415.000, 134.107],
    ["M9", 415.000, 139.440],
    ["M9", 415.000, 144.773],
    ["M9", 411.000, 134.107],
    ["M9", 411.000, 139.440],
    ["M9", 411.000, 144.773],
    ["M9", 407.000, 134.107],
    ["M9", 407.000, 139.440],
    ["M9", 407.000, 144.773],
    ["M9", 403.000, 134.107],
    ["M9", 403.000, 139.440],
    ["M9", 403.000, 144.773],
    ["M9", 439.000, 134.107],
    ["M9", 439.000, 139.440],
    ["M9", 439.000, 144.773],
    ["M9", 435.000, 134.107],
    ["M9", 435.000, 139.440],
    ["M9", 435.000, 144.773],
    ["M9", 431.000, 134.107],
    ["M9", 431.000, 139.440],
    ["M9", 431.000, 144.773],
    ["M9", 427.000, 134.107],
    ["M9", 427.000, 139.440],
    ["M9", 427.000, 144.773],
    ["M9", 463.000, 134.107],
    ["M9", 463.000, 139.440],
    ["M9", 463.000, 144.773],
    ["M9", 459.000, 134.107],
    ["M9", 459.000, 139.440],
    ["M9", 459.000, 144.773],
    ["M9", 455.000, 134.107],
    ["M9", 455.000, 139.440],
    ["M9", 455.000, 144.773],
    ["M9", 451.000, 134.107],
    ["M9", 451.000, 139.440],
    ["M9", 451.000, 144.773],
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
    ["M9", 7.000, 225.895],
    ["M9", 7.000, 231.228],
    ["M9", 7.000, 236.561],
    ["M9", 3.000, 225.895],
    ["M9", 3.000, 231.228],
    ["M9", 3.000, 236.561],
    ["M9", 59.000, 225.895],
    ["M9", 59.000, 231.228],
    ["M9", 59.000, 236.561],
    ["M9", 55.000, 225.895],
    ["M9", 55.000, 231.228],
    ["M9", 55.000, 236.561],
    ["M9", 51.000, 225.895],
    ["M9", 51.000, 231.228],
    ["M9", 51.000, 236.561],
    ["M9", 47.000, 225.895],
    ["M9", 47.000, 231.228],
    ["M9", 47.000, 236.561],
    ["M9", 107.000, 225.895],
    ["M9", 107.000, 231.228],
    ["M9", 107.000, 236.561],
    ["M9", 103.000, 225.895],
    ["M9", 103.000, 231.228],
    ["M9", 103.000, 236.561],
    ["M9", 99.000, 225.895],
    ["M9", 99.000, 231.228],
    ["M9", 99.000, 236.561],
    ["M9", 95.000, 225.895],
    ["M9", 95.000, 231.228],
    ["M9", 95.000, 236.561],
    ["M9", 159.000, 225.895],
    ["M9", 159.000, 231.228],
    ["M9", 159.000, 236.561],
    ["M9", 155.000, 225.895],
    ["M9", 155.000, 231.228],
    ["M9", 155.000, 236.561],
    ["M9", 151.000, 225.895],
    ["M9", 151.000, 231.228],
    ["M9", 151.000, 236.561],
    ["M9", 147.000, 225.895],
    ["M9", 147.000, 231.228],
    ["M9", 147.000, 236.561],
    ["M9", 207.000, 225.895],
    ["M9", 207.000, 231.228],
    ["M9", 207.000, 236.561],
    ["M9", 203.000, 225.895],
    ["M9", 203.000, 231.228],
    ["M9", 203.000, 236.561],
    ["M9", 199.000, 225.895],
    ["M9", 199.000, 231.228],
    ["M9", 199.000, 236.561],
    ["M9", 195.000, 225.895],
    ["M9", 195.000, 231.228],
    ["M9", 195.000, 236.561],
    ["M9", 259.000, 225.895],
    ["M9", 259.000, 231.228],
    ["M9", 259.000, 236.561],
    ["M9", 255.000, 225.895],
    ["M9", 255.000, 231.228],
    ["M9", 255.000, 236.561],
    ["M9", 251.000, 225.895],
    ["M9", 251.000, 231.228],
    ["M9", 251.000, 236.561],
    ["M9", 247.000, 225.895],
    ["M9", 247.000, 231.228],
    ["M9", 247.000, 236.561],
    ["M9", 307.000, 225.895],
    ["M9", 307.000, 231.228],
    ["M9", 307.000, 236.561],
    ["M9", 303.000, 225.895],
    ["M9", 303.000, 231.228],
    ["M9", 303.000, 236.561],
    ["M9", 299.000, 225.895],
    ["M9", 299.000, 231.228],
    ["M9", 299.000, 236.561],
    ["M9", 295.000, 225.895],
    ["M9", 295.000, 231.228],
    ["M9", 295.000, 236.561],
    ["M9", 359.000, 225.895],
    ["M9", 359.000, 231.228],
    ["M9", 359.000, 236.561],
    ["M9", 355.000, 225.895],
    ["M9", 355.000, 231.228],
    ["M9", 355.000, 236.561],
    ["M9", 351.000, 225.895],
    ["M9", 351.000, 231.228],
    ["M9", 351.000, 236.561],
    ["M9", 347.000, 225.895],
    ["M9", 347.000, 231.228],
    ["M9", 347.000, 236.561],
    ["M9", 407.000, 225.895],
    ["M9", 407.000, 231.228],
    ["M9", 407.000, 236.561],
    ["M9", 403.000, 225.895],
    ["M9", 403.000, 231.228],
    ["M9", 403.000, 236.561],
    ["M9", 399.000, 225.895],
    ["M9", 399.000, 231.228],
    ["M9", 399.000, 236.561],
    ["M9", 395.000, 225.895],
    ["M9", 395.000, 231.228],
    ["M9", 395.000, 236.561],
    ["M9", 459.000, 225.895],
    ["M9", 459.000, 231.228],
    ["M9", 459.000, 236.561],
    ["M9", 455.000, 225.895],
    ["M9", 455.000, 231.228],
    ["M9", 455.000, 236.561],
    ["M9", 451.000, 225.895],
    ["M9", 451.000, 231.228],
    ["M9", 451.000, 236.561],
    ["M9", 447.000, 225.895],
    ["M9", 447.000, 231.228],
    ["M9", 447.000, 236.561],
]
sources.VSS = [
    ["M9", 29.000, 110.107],
    ["M9", 29.000, 115.440],
    ["M9", 29.000, 120.773],
    ["M9", 25.000, 110.107],
    ["M9", 25.000, 115.440],
    ["M9", 25.000, 120.773],
    ["M9", 21.000, 110.107],
    ["M9", 21.000, 115.440],
    ["M9", 21.000, 120.773],
    ["M9", 17.000, 110.107],
    ["M9", 17.000, 115.440],
    ["M9", 17.000, 120.773],
    ["M9", 53.000, 110.107],
    ["M9", 53.000, 115.440],
    ["M9", 53.000, 120.773],
    ["M9", 49.000, 110.107],
    ["M9", 49.000, 115.440],
    ["M9", 49.000, 120.773],
    ["M9", 45.000, 110.107],
    ["M9", 45.000, 115.440],
    ["M9", 45.000, 120.773],
    ["M9", 41.000, 110.107],
    ["M9", 41.000, 115.440],
    ["M9", 41.000, 120.773],
    ["M9", 77.000, 110.107],
    ["M9", 77.000, 115.440],
    ["M9", 77.000, 120.773],
    ["M9", 73.000, 110.107],
    ["M9", 73.000, 115.440],
    ["M9", 73.000, 120.773],
    ["M9", 69.000, 110.107],
    ["M9", 69.000, 115.440],
    ["M9", 69.000, 120.773],
    ["M9", 65.000, 110.107],
    ["M9", 65.000, 115.440],
    ["M9", 65.000, 120.773],
    ["M9", 101.000, 110.107],
    ["M9", 101.000, 115.440],
    ["M9", 101.000, 120.773],
    ["M9", 97.000, 110.107],
    ["M9", 97.000, 115.440],
    ["M9", 97.000, 120.773],
    ["M9", 93.000, 110.107],
    ["M9", 93.000, 115.440],
    ["M9", 93.000, 120.773],
    ["M9", 89.000, 110.107],
    ["M9", 89.000, 115.440],
    ["M9", 89.000, 120.773],
    ["M9", 129.000, 110.107],
    ["M9", 129.000, 115.440],
    ["M9", 129.000, 120.773],
    ["M9", 125.000, 110.107],
    ["M9", 125.000, 115.440],
    ["M9", 125.000, 120.773],
    ["M9", 121.000, 110.107],
    ["M9", 121.000, 115.440],
    ["M9", 121.000, 120.773],
    ["M9", 117.000, 110.107],
    ["M9", 117.000, 115.440],
    ["M9", 117.000, 120.773],
    ["M9", 153.000, 110.107],
    ["M9", 153.000, 115.440],
    ["M9", 153.000, 120.773],
    ["M9", 149.000, 110.107],
    ["M9", 149.000, 115.440],
    ["M9", 149.000, 120.773],
    ["M9", 145.000, 110.107],
    ["M9", 145.000, 115.440],
    ["M9", 145.000, 120.773],
    ["M9", 141.000, 110.107],
    ["M9", 141.000, 115.440],
    ["M9", 141.000, 120.773],
    ["M9", 177.000, 110.107],
    ["M9", 177.000, 115.440],
    ["M9", 177.000, 120.773],
    ["M9", 173.000, 110.107],
    ["M9", 173.000, 115.440],
    ["M9", 173.000, 120.773],
    ["M9", 169.000, 110.107],
    ["M9", 169.000, 115.440],
    ["M9", 169.000, 120.773],
    ["M9", 165.000, 110.107],
    ["M9", 165.000, 115.440],
    ["M9", 165.000, 120.773],
    ["M9", 201.000, 110.107],
    ["M9", 201.000, 115.440],
    ["M9", 201.000, 120.773],
    ["M9", 197.000, 110.107],
    ["M9", 197.000, 115.440],
    ["M9", 197.000, 120.773],
    ["M9", 193.000, 110.107],
    ["M9", 193.000, 115.440],
    ["M9", 193.000, 120.773],
    ["M9", 189.000, 110.107],
    ["M9", 189.000, 115.440],
    ["M9", 189.000, 120.773],
    ["M9", 229.000, 110.107],
    ["M9", 229.000, 115.440],
    ["M9", 229.000, 120.773],
    ["M9", 225.000, 110.107],
    ["M9", 225.000, 115.440],
    ["M9", 225.000, 120.773],
    ["M9", 221.000, 110.107],
    ["M9", 221.000, 115.440],
    ["M9", 221.000, 120.773],
    ["M9", 217.000, 110.107],
    ["M9", 217.000, 115.440],
    ["M9", 217.000, 120.773],
    ["M9", 253.000, 110.107],
    ["M9", 253.000, 115.440],
    ["M9", 253.000, 120.773],
    ["M9", 249.000, 110.107],
    ["M9", 249.000, 115.440],
    ["M9", 249.000, 120.773],
    ["M9", 245.000, 110.107],
    ["M9", 245.000, 115.440],
    ["M9", 245.000, 120.773],
    ["M9", 241.000, 110.107],
    ["M9", 241.000, 115.440],
    ["M9", 241.000, 120.773],
    ["M9", 277.000, 110.107],
    ["M9", 277.000, 115.440],
    ["M9", 277.000, 120.773],
    ["M9", 273.000, 110.107],
    ["M9", 273.000, 115.440],
    ["M9", 273.000, 120.773],
    ["M9", 269.000, 110.107],
    ["M9", 269.000, 115.440],
    ["M9", 269.000, 120.773],
    ["M9", 265.000, 110.107],
    ["M9", 265.000, 115.440],
    ["M9", 265.000, 120.773],
    ["M9", 301.000, 110.107],
    ["M9", 301.000, 115.440],
    ["M9", 301.000, 120.773],
    ["M9", 297.000, 110.107],
    ["M9", 297.000, 115.440],
    ["M9", 297.000, 120.773],
    ["M9", 293.000, 110.107],
    ["M9", 293.000, 115.440],
    ["M9", 293.000, 120.773],
    ["M9", 289.000, 110.107],
    ["M9", 289.000, 115.440],
    ["M9", 289.000, 120.773],
    ["M9", 329.000, 110.107],
    ["M9", 329.000, 115.440],
    ["M9", 329.000, 120.773],
    ["M9", 325.000, 110.107],
    ["M9", 325.000, 115.440],
    ["M9", 325.000, 120.773],
    ["M9", 321.000, 110.107],
    ["M9", 321.000, 115.440],
    ["M9", 321.000, 120.773],
    ["M9", 317.000, 110.107],
    ["M9", 317.000, 115.440],
    ["M9", 317.000, 120.773],
    ["M9", 353.000, 110.107],
    ["M9", 353.000, 115.440],
    ["M9", 353.000, 120.773],
    ["M9", 349.000, 110.107],
    ["M9", 349.000, 115.440],
    ["M9", 349.000, 120.773],
    ["M9", 345.000, 110.107],
    ["M9", 345.000, 115.440],
    ["M9", 345.000, 120.773],
    ["M9", 341.000, 110.107],
    ["M9", 341.000, 115.440],
    ["M9", 341.000, 120.773],
    ["M9", 377.000, 110.107],
    ["M9", 377.000, 115.440],
    ["M9", 377.000, 120.773],
    ["M9", 373.000, 110.107],
    ["M9", 373.000, 115.440],
    ["M9", 373.000, 120.773],
    ["M9", 369.000, 110.107],
    ["M9", 369.000, 115.440],
    ["M9", 369.000, 120.773],
    ["M9", 365.000, 110.107],
    ["M9", 365.000, 115.440],
    ["M9", 365.000, 120.773],
    ["M9", 401.000, 110.107],
    ["M9", 401.000, 115.440],
    ["M9", 401.000, 120.773],
    ["M9", 397.000, 110.107],
    ["M9", 397.000, 115.440],
    ["M9", 397.000, 120.773],
    ["M9", 393.000, 110.107],
    ["M9", 393.000, 115.440],
    ["M9", 393.000, 120.773],
    ["M9", 389.000, 110.107],
    ["M9", 389.000, 115.440],
    ["M9", 389.000, 120.773],
    ["M9", 429.000, 110.107],
    ["M9", 429.000, 115.440],
    ["M9", 429.000, 120.773],
    ["M9", 425.000, 110.107],
    ["M9", 425.000, 115.440],
    ["M9", 425.000, 120.773],
    ["M9", 421.000, 110.107],
    ["M9", 421.000, 115.440],
    ["M9", 421.000, 120.773],
    ["M9", 417.000, 110.107],
    ["M9", 417.000, 115.440],
    ["M9", 417.000, 120.773],
    ["M9", 453.000, 110.107],
    ["M9", 453.000, 115.440],
    ["M9", 453.000, 120.773],
    ["M9", 449.000, 110.107],
    ["M9", 449.000, 115.440],
    ["M9", 449.000, 120.773],
    ["M9", 445.000, 110.107],
    ["M9", 445.000, 115.440],
    ["M9", 445.000, 120.773],
    ["M9", 441.000, 110.107],
    ["M9", 441.000, 115.440],
    ["M9", 441.000, 120.773],
    ["M9", 477.000, 110.107],
    ["M9", 477.000, 115.440],
    ["M9", 477.000, 120.773],
    ["M9", 473.000, 110.107],
    ["M9", 473.000, 115.440],
    ["M9", 473.000, 120.773],
    ["M9", 469.000, 110.107],
    ["M9", 469.000, 115.440],
    ["M9", 469.000, 120.773],
    ["M9", 465.000, 110.107],
    ["M9", 465.000, 115.440],
    ["M9", 465.000, 120.773],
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
    ["M9", 33.000, 194.359],
    ["M9", 33.000, 199.692],
    ["M9", 33.000, 205.025],
    ["M9", 29.000, 194.359],
    ["M9", 29.000, 199.692],
    ["M9", 29.000, 205.025],
    ["M9", 25.000, 194.359],
    ["M9", 25.000, 199.692],
    ["M9", 25.000, 205.025],
    ["M9", 21.000, 194.359],
    ["M9", 21.000, 199.692],
    ["M9", 21.000, 205.025],
    ["M9", 85.000, 194.359],
    ["M9", 85.000, 199.692],
    ["M9", 85.000, 205.025],
    ["M9", 81.000, 194.359],
    ["M9", 81.000, 199.692],
    ["M9", 81.000, 205.025],
    ["M9", 77.000, 194.359],
    ["M9", 77.000, 199.692],
    ["M9", 77.000, 205.025],
    ["M9", 73.000, 194.359],
    ["M9", 73.000, 199.692],
    ["M9", 73.000, 205.025],
    ["M9", 133.000, 194.359],
    ["M9", 133.000, 199.692],
    ["M9", 133.000, 205.025],
    ["M9", 129.000, 194.359],
    ["M9", 129.000, 199.692],
    ["M9", 129.000, 205.025],
    ["M9", 125.000, 194.359],
    ["M9", 125.000, 199.692],
    ["M9", 125.000, 205.025],
    ["M9", 121.000, 194.359],
    ["M9", 121.000, 199.692],
    ["M9", 121.000, 205.025],
    ["M9", 185.000, 194.359],
    ["M9", 185.000, 199.692],
    ["M9", 185.000, 205.025],
    ["M9", 181.000, 194.359],
    ["M9", 181.000, 199.692],
    ["M9", 181.000, 205.025],
    ["M9", 177.000, 194.359],
    ["M9", 177.000, 199.692],
    ["M9", 177.000, 205.025],
    ["M9", 173.000, 194.359],
    ["M9", 173.000, 199.692],
    ["M9", 173.000, 205.025],
    ["M9", 233.000, 194.359],
    ["M9", 233.000, 199.692],
    ["M9", 233.000, 205.025],
    ["M9", 229.000, 194.359],
    ["M9", 229.000, 199.692],
    ["M9", 229.000, 205.025],
    ["M9", 225.000, 194.359],
    ["M9", 225.000, 199.692],
    ["M9", 225.000, 205.025],
    ["M9", 221.000, 194.359],
    ["M9", 221.000, 199.692],
    ["M9", 221.000, 205.025],
    ["M9", 285.000, 194.359],
    ["M9", 285.000, 199.692],
    ["M9", 285.000, 205.025],
    ["M9", 281.000, 194.359],
    ["M9", 281.000, 199.692],
    ["M9", 281.000, 205.025],
    ["M9", 277.000, 194.359],
    ["M9", 277.000, 199.692],
    ["M9", 277.000, 205.025],
    ["M9", 273.000, 194.359],
    ["M9", 273.000, 199.692],
    ["M9", 273.000, 205.025],
    ["M9", 333.000, 194.359],
    ["M9", 333.000, 199.692],
    ["M9", 333.000, 205.025],
    ["M9", 329.000, 194.359],
    ["M9", 329.000, 199.692],
    ["M9", 329.000, 205.025],
    ["M9", 325.000, 194.359],
    ["M9", 325.000, 199.692],
    ["M9", 325.000, 205.025],
    ["M9", 321.000, 194.359],
    ["M9", 321.000, 199.692],
    ["M9", 321.000, 205.025],
    ["M9", 385.000, 194.359],
    ["M9", 385.000, 199.692],
    ["M9", 385.000, 205.025],
    ["M9", 381.000, 194.359],
    ["M9", 381.000, 199.692],
    ["M9", 381.000, 205.025],
    ["M9", 377.000, 194.359],
    ["M9", 377.000, 199.692],
    ["M9", 377.000, 205.025],
    ["M9", 373.000, 194.359],
    ["M9", 373.000, 199.692],
    ["M9", 373.000, 205.025],
    ["M9", 433.000, 194.359],
    ["M9", 433.000, 199.692],
    ["M9", 433.000, 205.025],
    ["M9", 429.000, 194.359],
    ["M9", 429.000, 199.692],
    ["M9", 429.000, 205.025],
    ["M9", 425.000, 194.359],
    ["M9", 425.000, 199.692],
    ["M9", 425.000, 205.025],
    ["M9", 421.000, 194.359],
    ["M9", 421.000, 199.692],
    ["M9", 421.000, 205.025],
    ["M9", 477.000, 194.359],
    ["M9", 477.000, 199.692],
    ["M9", 477.000, 205.025],
    ["M9", 473.000, 194.359],
    ["M9", 473.000, 199.692],
    ["M9", 473.000, 205.025],
]

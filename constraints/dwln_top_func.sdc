# Veleta-DWLN top, functional mode

# Core clock, 1.067 GHz
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock, 200 MHz
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan enable is low in functional mode, so the scan inputs of the flops carry no path.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views exist at the typical corner only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Activation and weight-load streams, north edge
set streams [get_ports {act_valid act_data[*] wgt_valid wgt_data[*]}]
set_input_delay {*}$core -max 470 $streams
set_input_delay {*}$core -min 0 $streams
set_output_delay {*}$core -max 470 [get_ports {act_ready wgt_ready}]
set_output_delay {*}$core -min 0 [get_ports {act_ready wgt_ready}]

# Output stream, south edge
set_input_delay {*}$core -max 375 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set results [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core -max 375 $results
set_output_delay {*}$core -min 0 $results

# Pass-through bus, west in and east out
set_input_delay {*}$core -max 420 [get_ports {pt_in_valid pt_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in_valid pt_in_data[*]}]
set_output_delay {*}$core -max 420 [get_ports {pt_out_valid pt_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out_valid pt_out_data[*]}]

# Register ring
set_input_delay {*}$config -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$config -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$config -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$config -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports at half the period of the core clock: every chain starts and ends in the core domain
set_input_delay {*}$core -max 468.75 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 468.75 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The tiles read scan_in only in shift mode. With scan_en held at 0, as here, the tile's own
# sign-off proves its registers and outputs independent of scan_in (its logic comparisons leave
# scan_in free), but the tile's timing view keeps the scan input's setup arc, which the case
# analysis does not reach. So functional mode drops only the setup check through the tiles' scan
# inputs and keeps their hold check; shift mode times both at the tester's clock. Only paths
# launched on clk are dropped: chain 0 reaches tile 0's scan input from a lockup latch on cfg_clk,
# and that crossing keeps its 900 ps bound below (without -from, sign-off's constrained check
# found the bound gone on the fourth routed top).
set_false_path -setup -from [get_clocks clk] -through [get_pins -hierarchical */scan_in*]

# Both resets are asynchronous and sampled by two-flop synchronizers, so only a bound under one core period is kept.
set_max_delay -ignore_clock_latency 900 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# The apply request and acknowledge cross through synchronizers, and the register values they carry are held
# until the other side has captured them, so the crossings keep a bound of 900 ps and no hold check.
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 900 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

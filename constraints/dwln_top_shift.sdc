# Veleta-DWLN top, scan shift mode

# Both clocks at 100 MHz from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Scan enable is high for the whole shift, so only the scan paths are timed.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views exist at the typical corner only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Every port at half the period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Core-domain inputs and outputs
set inputs [get_ports {act_valid act_data[*] wgt_valid wgt_data[*] out_ready pt_in_valid pt_in_data[*]
    scan_in[*]}]
set outputs [get_ports {act_ready wgt_ready out_valid out_last out_data[*] pt_out_valid pt_out_data[*] scan_out[*]}]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 $outputs
set_output_delay {*}$core -min 0 $outputs

# Register ring
set_input_delay {*}$config -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$config -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$config -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$config -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Both resets stay asynchronous in shift, and a bound under one core period is kept on them.
set_max_delay -ignore_clock_latency 900 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# The apply and snapshot handshakes, and the register values that they qualify, cross between
# cfg_clk and clk through synchronizers, as in the functional mode. The timer also times a scan
# flop's D input with scan_en at 1, since the cells' hold checks do not depend on SE, so these
# crossings keep the functional mode's bound of 900 ps and no hold check here too. They start only
# at the crossing registers, so the scan hops between the clocks, which start at lockup latches,
# keep both checks. The synchronized configuration reset masks both requests, so its registers
# start such crossings too.
set crossing_config [get_cells {u_config/request* u_config/snapshot_raised* u_config/u_reset_sync/reset_n* u_config/u_reset_sync/u_sync/q*}]
set crossing_core [get_cells {u_core_control/acknowledge* u_core_control/snapshot_*}]
set_max_delay -ignore_clock_latency 900 -from $crossing_config -to [get_clocks clk]
set_max_delay -ignore_clock_latency 900 -from $crossing_core -to [get_clocks cfg_clk]
set_false_path -hold -from $crossing_config -to [get_clocks clk]
set_false_path -hold -from $crossing_core -to [get_clocks cfg_clk]

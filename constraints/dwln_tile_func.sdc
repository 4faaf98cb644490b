# Tile constraints, functional mode

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held at 0 in functional mode, so that the scan flops take D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the tile registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs from spine registers
set spine_inputs [get_ports {rst_n feed_valid feed_lane* feed_data* param_valid param_data* stat_* norm_ready cfg_*}]
set_input_delay {*}$outside -max 470 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Outputs to spine registers
set spine_outputs [get_ports {feed_ready param_req psum_* norm_valid norm_data*}]
set_output_delay {*}$outside -max 470 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Staging bank writes
# The bank's clock leads the tile registers by 60 to 150 ps, so its 55 ps setup lands 205 ps early
# and its 55 ps hold needs the data 25 ps after the tile's edge at FF.
set stage_outputs [get_ports {stage_ce stage_we stage_addr* stage_wdata*}]
set_output_delay {*}$outside -max 250 $stage_outputs
set_output_delay {*}$outside -min -25 $stage_outputs

# Staging bank reads
# Read data leaves the bank 196 to 240 ps after its clock, which leads by 60 to 150 ps.
set_input_delay {*}$outside -max 210 [get_ports stage_rdata*]
set_input_delay {*}$outside -min 45 [get_ports stage_rdata*]

# Scan ports
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

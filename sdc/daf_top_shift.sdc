# CLOCKS
# Both clock ports carry the tester's clock in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# TEST MODE
# Shift holds the enable and the test mode high, so every scan flop takes its chain input and
# core_rst_n reaches the registers straight from its pin, under the tester's control.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# CROSSINGS
# No chain mixes the clocks, and the two trees are not balanced against each other, so paths
# between them keep the functional treatment: a bound without clock latency, and no hold check
# into a synchronizer's first stage or from a held register.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_control.u_core.u_*_sync.stage1/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_control.u_fabric.u_*_sync.stage1/D}]
set_false_path -hold -from [get_cells {u_control.commit_range_shift* u_control.commit_azimuth_shift* u_control.commit_weight_* u_control.commit_gate*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_control.snapshot_*}] -to [get_clocks fabric_clk]

# CORE RESET
# core_rst_n is asserted asynchronously, and in shift the tester moves it only with the clocks
# stopped, between shift sequences: as in func, its paths are bounded to one tester cycle instead
# of being timed against an edge, and its release has no hold or removal check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# PORT BUDGETS
# Every port keeps 40% of the tester's cycle, so that a path from an input to an output, such as
# core_rst_n clearing mrg_valid and det_ready, fits in one cycle with the two budgets.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

set core_inputs [get_ports {det_valid det_data[*] det_first det_last mrg_ready core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {det_ready mrg_valid mrg_data[*] mrg_kind[*] mrg_first mrg_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n scan_in[12]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq scan_out[12]}]
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

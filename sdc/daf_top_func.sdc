# CLOCKS
create_clock -name core_clk -period 1071.8 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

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
# Configuration reaches core_clk and status reaches fabric_clk as held registers, each with a
# request and an acknowledge through two-flop synchronizers. Every path between the clocks is
# bounded by the receiving period without clock latency, so held data has settled before the
# synchronized request takes it.
set_max_delay 1071.8 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# No hold check into a synchronizer's first stage, which may go metastable by design.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_control.u_core.u_*_sync.stage1/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_control.u_fabric.u_*_sync.stage1/D}]

# No hold check from the held registers either: they do not change while requested.
set_false_path -hold -from [get_cells {u_control.commit_range_shift* u_control.commit_azimuth_shift* u_control.commit_weight_* u_control.commit_gate*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_control.snapshot_*}] -to [get_clocks fabric_clk]

# CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Detections in
set det_inputs [get_ports {det_valid det_data[*] det_first det_last}]
set_input_delay {*}$core -max 590 $det_inputs
set_input_delay {*}$core -min 0 $det_inputs
set_output_delay {*}$core -max 536 [get_ports det_ready]
set_output_delay {*}$core -min 0 [get_ports det_ready]

# Merged records out
set mrg_outputs [get_ports {mrg_valid mrg_data[*] mrg_kind[*] mrg_first mrg_last}]
set_output_delay {*}$core -max 536 $mrg_outputs
set_output_delay {*}$core -min 0 $mrg_outputs
set_input_delay {*}$core -max 590 [get_ports mrg_ready]
set_input_delay {*}$core -min 0 [get_ports mrg_ready]

# Core reset
# core_rst_n is asserted asynchronously: it clears the reset synchronizer and pulls det_ready and
# mrg_valid low before the next edge. Its paths are bounded to one core_clk period instead of
# being timed against an edge, and an asynchronous assertion has no hold check. The input delay
# only gives the port its clock.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay 1071.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# FABRIC PORTS
set fabric [at_mean_arrival fabric_clk]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 1125 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1125 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset
# fabric_rst_n is HRESETn, released on a fabric_clk edge, and is used as a synchronous reset.
set_input_delay {*}$fabric -max 1125 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# TEST PORTS
# scan_mode is a static select that is 0 in functional use; it would otherwise time the tester's
# reset bypass into det_ready and mrg_valid. Chain 12 holds the fabric_clk registers.
set_case_analysis 0 [get_ports scan_mode]

# Scan shift is off in this mode. A free scan_en let repair_design chain buffers through its
# loads, to every scan flop and clock gate. The enable is held constant in the shift mode too,
# so no path from it is timed in either mode. The integration notes give the time that it needs
# before the tester's next edge.
set_case_analysis 0 [get_ports scan_en]

set core_tests [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 300 $core_tests
set_input_delay {*}$core -min 0 $core_tests
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 300 $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_input_delay {*}$fabric -max 300 [get_ports {scan_in[12]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[12]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[12]}]

# The scan inputs reach only the SI pins of the chains' first flops, and with scan_en held at 0
# every scan flop captures D: the kit's SDFH next state, (!D * !SE) + (!D * !SI) + (SE * !SI), is
# !D when SE is 0, so no value on them is captured in this mode. The cells keep an SI setup arc without a condition, which
# case analysis does not remove, and u_lane2's scan_in[0] missed it by 39.4 ps in flat timing (run
# F3). Their setup is cut in this mode. Hold stays, so the flow repairs these edges' hold, which
# shift needs as well.
set_false_path -setup -from [get_ports {scan_in[*]}]

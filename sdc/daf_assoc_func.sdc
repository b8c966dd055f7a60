# CLOCK
create_clock -name core_clk -period 1071.8 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FUNCTIONAL MODE
# Scan shift is off in this mode. The enable is held constant in the shift mode too, so no
# path from it is timed in either mode. The integration notes give the time that it needs
# before the tester's next edge.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The price banks have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
# Every input comes from a register in a lane or at the top and every output goes to one at
# the top. The transit takes 750 ps of the cycle and the partition the rest, but for the
# candidate buses: the lanes register them at their pins and keep 270 ps for that, and the
# top's wires take 200 ps at most, so they arrive 470 ps after the mean register clock, and
# no sooner than 20 ps after it (the port budget table in doc/budgets.rst).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Candidate buses from the four lanes
set candidates [get_ports {cand0_* cand1_* cand2_* cand3_*}]
set_input_delay {*}$outside -max 470 $candidates
set_input_delay {*}$outside -min 20 $candidates

# Staging reads, fused records and long-only records
set staging_inputs [get_ports {stg_read_ready stg_data_valid stg_data_record[*]}]
set_input_delay {*}$outside -max 750 $staging_inputs
set_input_delay {*}$outside -min 0 $staging_inputs

# The two skid buffers' ready inputs come from registers beside the partition's south edge and
# open clock gates here, so they get 600 ps outside (port budget table).
set ready_inputs [get_ports {stg_fused_ready lng_ready}]
set_input_delay {*}$outside -max 600 $ready_inputs
set_input_delay {*}$outside -min 0 $ready_inputs
set staging_outputs [get_ports {stg_read_valid stg_read_sid[*] stg_fused_valid stg_fused_sid[*] stg_fused_record[*] lng_valid lng_record[*]}]
set_output_delay {*}$outside -max 750 $staging_outputs
set_output_delay {*}$outside -min 0 $staging_outputs

# Rebids, control, status and reset
set control_inputs [get_ports {rbd_ready ctl_clear core_rst_n}]
set_input_delay {*}$outside -max 750 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set control_outputs [get_ports {rbd_credit rbd_valid rbd_sid[*] ctl_ready ctl_scan_credit sts_*}]
set_output_delay {*}$outside -max 750 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Test
set test_inputs [get_ports {scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 750 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

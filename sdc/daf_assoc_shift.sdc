# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST MODE
# Shift holds the enable high, so every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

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
# The tester's ports keep the functional share of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The candidate buses change no sooner than 20 ps after the mean register clock, in this mode too.
set candidates [get_ports {cand0_* cand1_* cand2_* cand3_*}]
set_input_delay {*}$outside -max 7000 $candidates
set_input_delay {*}$outside -min 20 $candidates

set inputs [get_ports {stg_read_ready stg_data_valid stg_data_record[*] stg_fused_ready lng_ready rbd_ready ctl_clear core_rst_n scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 7000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {stg_read_valid stg_read_sid[*] stg_fused_valid stg_fused_sid[*] stg_fused_record[*] lng_valid lng_record[*] rbd_credit rbd_valid rbd_sid[*] ctl_ready ctl_scan_credit sts_* scan_out[*]}]
set_output_delay {*}$outside -max 7000 $outputs
set_output_delay {*}$outside -min 0 $outputs

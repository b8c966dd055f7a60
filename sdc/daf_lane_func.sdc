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

# The way SRAMs have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
# Every input comes from a register at the top and every output goes to one in the
# association or the top. The inputs leave the transit 750 ps of the cycle and the lane the
# rest. The outputs are registered at the pins: the lane keeps 270 ps of the cycle for them
# and their transit and the association's inputs the other 800 ps, and a result changes no
# sooner than 20 ps after the mean register clock, which the association's inputs count on
# (the port budget table in doc/budgets.rst).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Requests from the dispatcher
set requests [get_ports {qry_valid qry_tag[*] qry_sid[*] qry_record[*] ins_valid ins_id[*] ins_record[*]}]
set_input_delay {*}$outside -max 750 $requests
set_input_delay {*}$outside -min 0 $requests

# Configuration, control and reset
set control [get_ports {cfg_* ctl_clear core_rst_n}]
set_input_delay {*}$outside -max 750 $control
set_input_delay {*}$outside -min 0 $control

# Candidates and overflow returns
set results [get_ports {cand_* ins_overflow_*}]
set_output_delay {*}$outside -max 800 $results
set_output_delay {*}$outside -min -20 $results

# Test
set test_inputs [get_ports {scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 750 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

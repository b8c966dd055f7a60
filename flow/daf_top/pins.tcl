set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set quarter [expr {$width / 4}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set margin [expr {$::env(CORE_MARGIN) + 8}]

# CLOCKS
# core_clk enters between the detection and merged pins, below the top's own logic, and
# fabric_clk in the middle of the AHB pins.
place_pin -pin_name core_clk -layer M5 -location [list $quarter 0] -pin_size {0.024 0.192}
place_pin -pin_name fabric_clk -layer M4 -location [list 0 [expr {$notch_y * 0.6}]] -pin_size {0.192 0.024}

# SOUTH EDGE
# Both streams sit under the south-west quadrant: detections to the west, where the input path
# is, and merged records to the east, under the staging SRAMs. The south-east quadrant's edge is
# left to the strip of lane 3.
set_io_pin_constraint -pin_names [get_ports {det_* core_rst_n}] -region bottom:$margin-[expr {$quarter - 2}]
set_io_pin_constraint -pin_names [get_ports mrg_*] -region bottom:[expr {$quarter + 2}]-[expr {$notch_x - 8}]

# WEST EDGE
set ahb_bottom [expr {$notch_y * 0.3}]
set_io_pin_constraint -pin_names [get_ports {ahb_* fabric_rst_n}] -region left:$ahb_bottom-[expr {$notch_y - 8}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region left:$margin-[expr {$ahb_bottom - 2}]

# The die is the bounding box, so its north edge east of the notch and its east edge north of it
# belong to the MCU.
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.192 \
  -exclude top:$notch_x-$width -exclude right:$notch_y-$height

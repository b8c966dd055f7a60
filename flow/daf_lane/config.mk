# SYNTHESIS
DESIGN := daf_lane
RTL_FILES := rtl/daf_pkg.sv $(sort $(wildcard rtl/daf_lane*.sv)) rtl/daf_sram_256x64.sv rtl/daf_clock_gate.sv
MACROS := fakeram_256x64
CLOCK_PERIOD := 1071.8

# FLOORPLAN
UTILIZATION := 0.53
CORE_MARGIN := 1.08
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# SCAN
SCAN_CHAINS := core_clk:0,1
SCAN_EXCLUDE :=
SCAN_BAND := 4.32

# PLACEMENT
SDC_FUNC := sdc/daf_lane_func.sdc
SDC_SHIFT := sdc/daf_lane_shift.sdc
PLACE_DENSITY := 0.62

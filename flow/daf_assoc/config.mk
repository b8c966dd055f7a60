# SYNTHESIS
DESIGN := daf_assoc
RTL_FILES := rtl/daf_pkg.sv $(sort $(wildcard rtl/daf_assoc*.sv)) rtl/daf_regfile_128x64.sv rtl/daf_clock_gate.sv
MACROS := fakeregfile_128x64
CLOCK_PERIOD := 1071.8

# FLOORPLAN
UTILIZATION := 0.52
CORE_MARGIN := 1.08
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# SCAN
SCAN_CHAINS := core_clk:0,1
SCAN_EXCLUDE :=
SCAN_BAND := 4.32

# CLOCK TREE
# Each scan slot candidate has a clock gate of its own, and the tree's double-spaced rules on their
# 150 gated roots packed the slot region: the global route ran 170 iterations, dropping the rules one
# net at a time, without converging. The tree here takes no non-default rule.
CTS_NDR := none

# PLACEMENT
SDC_FUNC := sdc/daf_assoc_func.sdc
SDC_SHIFT := sdc/daf_assoc_shift.sdc
PLACE_DENSITY := 0.62

# ECO
# The ECO's detailed route stopped with DRT-1231 on scan-enable pins of nets that it had not
# touched, so the routed database ships as it is, with the misses that the ECO would mend.
ECO_REPAIR := 0

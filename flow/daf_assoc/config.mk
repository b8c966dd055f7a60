# SYNTHESIS
DESIGN := daf_assoc
RTL_FILES := rtl/daf_pkg.sv $(sort $(wildcard rtl/daf_assoc*.sv)) rtl/daf_regfile_128x64.sv rtl/daf_clock_gate.sv
MACROS := fakeregfile_128x64
CLOCK_PERIOD := 1071.8

# FLOORPLAN
UTILIZATION := 0.52
# The outline of RTL freeze (runs R18, R19), which the top's floorplan holds. The frame-rate repair and the
# mend of the dense frames came after it, so the start lies above 52% (62.6% in run R31b).
CORE_SIZE := 117.936 118.800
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

# GLOBAL ROUTE
# The incremental route after the hold repair did not finish in 55 minutes on the mended association
# (run R31b), so the repaired placement is routed afresh.
GRT_FRESH_AFTER_REPAIR := 1
# That route then ended with 47 gcells one track over on the horizontal layers in the north-east corner,
# under the candidate ports, with M6 at 28% use over the block (run R31c). M6, the top layer, keeps 15% of
# its tracks back instead of 25%.
GRT_TOP_ADJUSTMENT := 0.15

# PLACEMENT
SDC_FUNC := sdc/daf_assoc_func.sdc
SDC_SHIFT := sdc/daf_assoc_shift.sdc
PLACE_DENSITY := 0.62

# ECO
# Sign-off found two slot gates' enables from cand0_tag 4 ps short at SS behind an AND3x1 with
# 220 ps of slew (run R13), which the ECO's setup repair mends on the extracted database.
# Every signal wire was once routed again along the kept guides (ECO_REROUTE = all), since a reroute of the
# touched nets alone had stopped with DRT-1231 on scan-enable pins of nets that it had not touched. The mended
# association's round touches only 254 cells and 569 nets (run R31g), yet every way of routing less than the
# whole block failed: the incremental global route of every wire did not converge (R31d, GRT-0232), the
# touched nets alone stopped with DRT-1231 on an untouched scan-enable pin and then ended the router's first
# iteration in a session of its own with 29,985 violations (R31i, R31j), and every wire routed again along
# its kept guide stood at 5,690 violations after six iterations (R31k).
# The round therefore routes the whole block afresh once its cells are placed, as the stage's own global
# and detailed routes do (ECO_REROUTE = all, ECO_FRESH_GROUTE = 1): the tree's wires go too and no net is
# taken as critical (ECO_FRESH_KEEP_CLOCKS = 0, ECO_FRESH_CRITICAL_NETS = 0), as in the global route
# stage's route after its repair. With the tree's wires kept and the default share of critical nets, that
# route ended with 198 congested gcells (R31e); with both as here, with one gcell one horizontal track over
# at the north edge under the candidate ports (capacity 17, usage 18, R31l), where the ECO stops on a
# congested global route. That one track is left to the detailed router (ECO_FRESH_ALLOW_CONGESTION = 1),
# whose own check decides: it ended with no violation after its 22nd iteration (run R31m). With the tree's
# wires kept, the same route had 214 such gcells, and its detailed route stood at 189 violations after its
# 12th iteration when it was stopped (R31n).
ECO_REROUTE := all
ECO_FRESH_GROUTE := 1
ECO_FRESH_KEEP_CLOCKS := 0
ECO_FRESH_CRITICAL_NETS := 0
ECO_FRESH_ALLOW_CONGESTION := 1
ECO_SETUP := 1
# The flow's session read setup up to 16 ps kinder than sign-off on the slot gates' enables (runs R13,
# R14), and after repair to 10 ps a path into price bank 3's address still missed by 1.1 ps at sign-off
# (run R15): the ECO repairs setup to 25 ps.
ECO_SETUP_MARGIN := 25

# Port skew was 70.1 ps at SS against 53.6 ps (run R15): the port registers' branches are brought
# to the register mean on the extracted routed database, as at the top.
PORT_CLOCK_BALANCE := 1

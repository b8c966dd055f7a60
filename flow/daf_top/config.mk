# SYNTHESIS
# The partitions are black boxes here. Their RTL is read for the ports alone, but the parser
# still wants every module that it names.
DESIGN := daf_top
RTL_FILES := rtl/daf_pkg.sv $(sort $(wildcard rtl/daf_top*.sv rtl/daf_control*.sv rtl/daf_ahb*.sv)) \
  rtl/daf_sram_256x128.sv rtl/daf_clock_gate.sv rtl/daf_sync2.sv rtl/daf_reset_sync.sv \
  $(sort $(wildcard rtl/daf_lane*.sv rtl/daf_assoc*.sv)) rtl/daf_sram_256x64.sv rtl/daf_regfile_128x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v rtl/macros/fakeregfile_128x64.sv
SYNTH_BLACKBOXES := daf_lane daf_assoc
MACROS := fakeram_256x128
PARTITION_LEF := build/daf_lane/views/daf_lane.lef build/daf_assoc/views/daf_assoc.lef
PARTITION_LIBERTY := build/daf_lane/views/daf_lane_slow.lib build/daf_assoc/views/daf_assoc_slow.lib
PARTITION_GDS := build/daf_lane/final.gds build/daf_assoc/final.gds
PARTITION_LATENCY := build/daf_lane/views/daf_lane_slow.latency build/daf_assoc/views/daf_assoc_slow.latency

# Hold at the partitions' clock pins is repaired against the constraints' 8 ps and the 5% late derate
# of each partition's own latency, which its view leaves out (21 ps at the lanes, 23 ps at the
# association). With a flat 32 ps the rows south of the association held 1,202 cells after the tree,
# against 711 in S3, and the global route overflowed at its south-east corner (runs G11a to G11d).
PARTITION_HOLD_UNCERTAINTY := 8
PARTITION_HOLD_DERATE := 0.05
# The top's registers behind a partition's outputs get 4 ps more: flat timing read hold 2.8 ps
# below the top's repair on status registers fed by the association (-0.8 ps at FF, run F5).
PARTITION_OUTPUT_HOLD_MARGIN := 4
CLOCK_PERIOD := 1071.8

# FLOORPLAN
# Each strip carries all 576 ports of one lane west. M4 (48 nm pitch) and M6 (64 nm, less 7%
# under the top's own M6 straps) give 35.4 horizontal tracks a micron, so 28.08 um holds 993
# tracks and the lane fills 58% of them.
CORE_MARGIN := 1.08
CHANNEL := 12.0
BACK_CHANNEL := 4.32
STRIP := 28.08
MACRO_HALO := 2.16
RAM_PIN_ROOM := 21.6
LANE_ORIENTATIONS := R0 R0 MX R0
FLOORPLAN_SCRIPTS := flow/daf_top/partitions.tcl flow/daf_top/pins.tcl
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
# The global router sees M7 over the partitions only with a layer in range above it: M8 is
# given to it with no tracks, and no signal is routed there (flow/common/routing_layers.tcl).
GRT_GUARD_LAYER := M8
# u_lane1's bus crosses u_lane0 on M7 alone, where no cell pin needs the tracks that the other layers keep
# back. With a quarter of them held, the router sent nets from u_lane1 sideways over the east end of
# u_lane0, where the top has no horizontal layer, and kept overflowing there (runs G3, G9, G12).
GRT_TOP_ADJUSTMENT := 0.1

# CLOCK TREE
# The tree builder's own legalization moved the buffers of the egomotion stages' gated trees out
# of the sinks' box, which spans the staging SRAMs, to the association's halo edge 30 to 60 um
# away: 499 clock pins at up to 200 ps of slew at TT (run S1). Without it the buffers land where
# the tree puts them and the detailed placer moves them off the SRAMs.
CTS_OBSTRUCTION_AWARE := 0
# One leaf of the lane 0 dispatch gate's tree drove registers 110 um apart along the lane's west
# edge, and an SRAM hung 32 um from its leaf buffer: 19 clock pins at up to 94.4 ps of slew at TT
# (run S5). Leaves are cut into runs of sinks at most 60 um long, and a macro clock pin over 12 um
# from its buffer gets a buffer of its own (flow/common/clock_leaves.tcl).
CLOCK_LEAF_SPAN := 60
CLOCK_MACRO_REACH := 12

# SCAN
# The partitions keep their own chains; the top stitches only its own registers.
SCAN_CHAINS := core_clk:10,11 fabric_clk:12
SCAN_EXCLUDE := *_sync.stage1
SCAN_BAND := 4.32

# ECO
# A reroute of the touched nets alone stopped with DRT-1231 (a pin without access point) on
# scan pins of nets that the repair had not touched (run G7): every signal wire is taken up and
# routed again along the kept guides.
ECO_REROUTE := all
# ECO_FRESH_GROUTE (a global route made afresh once the repair is placed) did not end either in G18
# (over 55 minutes): the round keeps the incremental global route with which G15 routed.
ECO_FRESH_GROUTE := 0

# The gate of the merged-output registers hung on an early leaf and clocked them 67 ps ahead of the
# register mean, and the status gate's enable from mrg_ready missed setup at its early clock pin
# (runs S3, F3). Placement parasitics do not show it, so those branches get their buffers on the
# extracted routed database, and setup is repaired there too (det_data into beat_records).
PORT_CLOCK_BALANCE := 1
ECO_SETUP := 1

# The ECO's changed nets were timed without wires, and its reroute of every net moved the routed
# figures: the status gate's enable read +15.1 ps there and -55.1 ps at sign-off, and 23 data pins
# reached 0.3594 ns of slew against 0.32 (run S5). The changed nets now get placement estimates, a
# clock gate's enable keeps 20 ps, and a second round repairs what the first round's reroute leaves,
# on its own extraction, routing only the nets that it touches. Slews are repaired to Liberty's
# limit less the ECO's 5%: at 300 ps the first round buffered 531 nets with 916 buffers (280 ps: 592
# nets), against 71 nets in S5, and its incremental global route was still maze routing after
# 60 min (run G14).
ECO_ESTIMATE := 1
PORT_GATE_MARGIN := 20
# REPEATERS
# Placed on views that give the partitions' pins the kit's slew limit, the top's timing-driven
# placement kept 240 more buffers on the nets into and out of the partitions than without it, and
# its global route then overflowed at the channel corners beside the association and u_lane0 where
# the top has no horizontal track over a partition (3,307 overflows in run G16; in G17, with the
# strips beside the lanes' pinless sides left without rows, 43 gcells still overflowed at the
# association's south-east and north-east corners after 40 extra iterations). Placement estimates
# also read these nets far below their routed slews (G16). The stages up to detailed routing
# therefore time the partitions' pins without the limit, as the routed top S8 was built, and the
# first ECO round puts a BUFx12f in front of each partition output over the limit on the routed
# extraction, outside the partition's edge; its repair then buffers what the wires still leave
# (flow/common/repeaters.tcl).
PRE_ROUTE_PIN_LIMITS := 0
# G18 took that line to detailed route with no overflow and no violation, and its first ECO round put
# 266 front buffers in and 423 repair buffers on 313 nets; its global route then did not end, neither
# incrementally (over 30 minutes) nor made afresh (over 55 minutes), both maze routing single-threaded
# in the channels beside the association. That is the third attempt at these pins after G16 and G17,
# so the ECO rounds too time the partitions' pins without the limit, as in S8, and the front repeaters
# are off (FRONT_REPEATERS empty); sign-off judges the pins, and they stand in signoff/pending. The
# Vt swap and the final reports read the views as written.
ECO_PIN_LIMITS := 0
FRONT_REPEATERS :=
ECO_SLEW_LIMIT :=
# A fourth attempt planned repeaters with the placement (flow/common/repeater_plan.tcl): on S11's
# database the routed extraction read 0.35 to 0.79 ns at partition pins behind 230 to 420 um of wire
# from BUFx16f and BUFx24 drivers, so no driver alone serves those paths. Each path to a group of
# partition loads over REPEATER_MIN_PATH got a chain of BUFx4f that cut it into spans of at most
# REPEATER_MAX_SPAN, placed in the open rows beside the path:
# * every path over 150 um (420 repeaters), up to 30 um of detour: 115 repeaters of u_lane3's bus
#   stood west of the channel below the association, and the global route kept 321 congested gcells
#   after 20 extra iterations at the association's south-east corner (run G21a);
# * paths over 200 um (217 repeaters), 4 um of detour: 160 of them stood in the channel's mouth beside
#   u_lane3, and 330 gcells were congested after 10 iterations there and across u_lane3's west edge
#   (G21b);
# * the same, kept out of the channels by a map of the buses' wires: the south-east corner cleared by
#   the 50th iteration, the congestion moved to u_lane0's east edge, and the route ended with
#   GRT-0116 (G21c). The lanes there had the drivers of their constraints' 80 fF candidate load (run
#   R20), with which the top alone, without repeaters, also congested at u_lane0's east edge (G22).
#   On R18's lanes the same plan cleared the corner by the 30th iteration and then stood at
#   u_lane0's east edge too (58 congested gcells after 80 iterations, G23).
# With the rows also cut out of the strips beside the lanes' pinless sides (SIDE_STRIPS = 1, as in
# G17), R18's lanes and that plan routed globally with no overflow after about 31 extra iterations
# (G24), with setup at -134.4 ps after the tree against -93.6 ps in G23 and -76.1 ps after the
# repair at global route, whose hold repair was stopped after 23 minutes. With the port registers'
# branches balanced at the tree as well (PORT_CLOCK_BALANCE_CTS = 1, G25), the hold repair there
# stopped at -84.1 ps and the global route did not converge in 40 minutes: that line's tree, not its
# pins, bounds the top.
# A fifth attempt planned the repeaters in the first ECO round on S11's routed database (ECO1_PLAN),
# whose tree stays the release run's: on every partition path over 200 um (G26), 352 repair buffers
# still went into the channels and the incremental global route did not end; on the 493 nets with a
# pin over 290 ps (ECO_PLAN_SLEW, spans of 100 um, 749 repeaters, 72 repair buffers), the incremental
# route did not end in 90 minutes (G27a) and the fresh one (ECO_FRESH_GROUTE = 1) ended with 36
# congested gcells over u_lane0's east edge (G27b), and with 33 and 44 along the association's east
# channel with the repeaters kept where the rows run 12 and 14 um (REPEATER_MIN_ROOM, G28 and G28b),
# and with 19 when the plan took the nets over the limits themselves (ECO_PLAN_SLEW empty, G29).
# Those probes (G27c to G29) routed only the nets without wires, around S11's; routed afresh, G29's plan
# and its variants stopped with 38 to 49 congested gcells over u_lane0's east edge (G30 to G32), where the
# release round routes afresh with no overflow (G30b). R20's lanes (stronger candidate drivers) with the
# side strips cut (SIDE_STRIPS = 1) routed with no overflow (G34); the plan's first round on that line
# routed globally and in detail, but left 387 pins over the limit and a tree 396.5 ps short (G35): its
# global route made afresh had routed the tree's root net round the congestion and taken 382 other
# nets round it too. With the clock nets' wires kept in that route and its slews repaired before the
# detailed route (ECO_FRESH_REPAIR), the same round left 155 pins over and setup at -133.5 ps (G37).
# The plans and the strips stay off here, and the top builds as in S11.
REPEATER_MAX_SPAN :=
SIDE_STRIPS := 0
ECO_ROUNDS := 2
# With the front repeaters the first round's setup repair removed a buffer too, and the incremental
# global route stopped on the merged net with GRT-0703 (run G18), as the second round had in G15.
ECO1_KEEP_BUFFERS := 1
# After both rounds one INVx2 into a long net read 0.3297 ns at sign-off (run S7, on G15's database).
ECO_VT_SWAP := 1
# The closing rounds (flow/common/eco_close.tcl) mend S12's sign-off misses on the routed database:
# the fabric_clk pin off its track, the drop at SS (the grid built again with M7 straps at 2.7 um,
# which read 2.02% on VDD at SS on S12's database where 5.4 um read 2.65%, and M5 straps at rail ends
# more than 4 um from one, which took VSS from 2.29% to 1.85%, run I3), a clock leaf
# over the slew limit at TT, and hold at FF (-0.1 ps, where the last round kept 2 ps by its own
# extraction). The placement and route stages keep M7 at 5.4 um, as S12 was built.
ECO_CLOSE := 1
CLOSE_M7_PITCH := 2.7
CLOSE_STUB_REACH := 4

# POWER GRID
# M5 and M6 straps feed the top's own rows. The partitions draw most of the current through
# their M6 straps, reached from the M7 straps above: a 5.4 um M7 pitch and an M8/M9 mesh of 2 um
# straps at 7.2 um took the static drop at the partitions from 8.5% to 2.0% in an analysis of the
# routed top with rebuilt grids (run I1). The M7 straps are 0.288 um wide: 0.544 um gave the same
# drop and left the global router five nets over u_lane0 that it could not place (run G9).
# 43.2 um, the feed pitch, is six mesh pitches.
STRAP_PITCH := 10.8
M7_PITCH := 5.4
MESH_PITCH := 7.2
FEED_PITCH := 43.2
# The core grid stops this far from a macro. At the partitions' 2.16 um halo the topmost rail of
# the channel below u_lane0 lay past the ends of the M5 straps and was fed only along its own
# length, 31% of drop (run I1). Under the association 1.56 um cuts the M6 straps next above the
# rows west of the staging SRAMs (2.46% there in run S3). A 0.3 um halo kept them and read 2.18% on
# S3's database (run I2), but the global route then kept overflowing at the association's south-east
# corner (runs G11a to G11c), so the rows there are left empty instead (flow/daf_top/partitions.tcl).
GRID_HALO := 1.56
RAM_GRID_HALO := 1.56
TOP_SUPPLY_LAYER := M9

# PLACEMENT
SDC_FUNC := sdc/daf_top_func.sdc
SDC_SHIFT := sdc/daf_top_shift.sdc
PLACE_DENSITY := 0.6

# VIEWS
# The abstract blocks its bounding box, and the notch is the MCU's: it is cut back to the L.
ABSTRACT_OUTLINE := scripts/notch_abstract.py
GDS_OUTLINE := flow/daf_top/outline.py

export CHANNEL BACK_CHANNEL STRIP MACRO_HALO RAM_PIN_ROOM
export LANE_ORIENTATIONS STRAP_PITCH M7_PITCH MESH_PITCH FEED_PITCH GRID_HALO RAM_GRID_HALO TOP_SUPPLY_LAYER

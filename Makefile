LEVEL ?= daf_lane
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build/$(LEVEL)

export LEVEL PLATFORM_DIR THREADS BUILD

# Set here, not taken from the environment, since a level above calls make for its partitions.
SYNTH_BLACKBOXES :=
GDS_OUTLINE :=
SCAN_EXCLUDE :=
CORE_SIZE :=
FLOORPLAN_SCRIPTS :=
PARTITION_LEF :=
PARTITION_LIBERTY :=
PARTITION_GDS :=
PARTITION_LATENCY :=
SETUP_MARGIN := 10
ECO_SETUP_MARGIN := 10
HOLD_MARGIN := 10
PARTITION_HOLD_UNCERTAINTY := 8
PARTITION_HOLD_DERATE := 0.0
PARTITION_OUTPUT_HOLD_MARGIN := 0
PRE_ROUTE_PIN_LIMITS := 1
ECO_PIN_LIMITS := 1
FRONT_REPEATERS :=
ECO_REPAIR := 1
ECO_REROUTE := touched
ECO_SETUP := 0
PORT_CLOCK_BALANCE := 0
PORT_CLOCK_BALANCE_CTS := 0
PORT_CLOCK_WINDOW := 25
GRT_GUARD_LAYER :=
GRT_TOP_ADJUSTMENT :=
GRT_STRIP_ADJUSTMENT :=
GRT_FRESH_AFTER_REPAIR := 0
CTS_NDR :=
CTS_OBSTRUCTION_AWARE := 1
ECO_ESTIMATE := 0
ECO_SLEW_LIMIT :=
ECO_ROUNDS := 1
ECO2_REROUTE := touched
ECO_REROUTE_OVER := 0
ECO2_FRESH_KEEP_CLOCKS = $(ECO_FRESH_KEEP_CLOCKS)
ECO1_KEEP_BUFFERS := 0
ECO_FRESH_GROUTE := 0
ECO_FRESH_KEEP_CLOCKS := 1
ECO_FRESH_CRITICAL_NETS :=
ECO_FRESH_ALLOW_CONGESTION := 0
ECO_FRESH_REPAIR := 0
ECO_VT_SWAP := 0
ECO_VT_SLEW_MARGIN := 5
ECO_HOLD_MARGIN := 2
ECO_CLOSE := 0
CLOSE_M7_PITCH :=
CLOSE_STRAP_CLEARANCE := 60
CLOSE_STUB_REACH :=
CLOSE_CLOCK_SLEW := 55
CLOSE_CLOCK_CORNER := typical
CLOSE_HOLD_MARGIN := 4
PORT_GATE_MARGIN = $(SETUP_MARGIN)
CLOCK_LEAF_SPAN :=
CLOCK_MACRO_REACH :=
PLACE_PLAN := 0
ECO1_PLAN := 0
ECO_PROBE_GROUTE := 0
ECO_PLAN_SLEW :=
REPEATER_MAX_SPAN :=
REPEATER_MIN_PATH = $(REPEATER_MAX_SPAN)
REPEATER_CELL := BUFx4f_ASAP7_75t_SL
REPEATER_MIN_ROOM := 0
REPEATER_SQUARE_ROOM := 0
PLACE_SCRIPTS :=
SIDE_STRIPS := 0

include flow/$(LEVEL)/config.mk

# LIBRARIES
# Every stage times at the slow corner. Flops take the first Vt. The typical and fast sets serve
# the partitions' timing views alone.
VT_LIST ?= L R SL
kit_liberty = $(foreach vt,$(VT_LIST),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)
LIBERTY_SS := $(call kit_liberty,SS)
LIBERTY_slow := $(LIBERTY_SS)
LIBERTY_typical := $(call kit_liberty,TT)
LIBERTY_fast := $(call kit_liberty,FF)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEF := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
DFF_LIBERTY := $(word 1,$(LIBERTY_SS))

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*

export LIBERTY_SS LEF_FILES MACRO_LIBERTY MACRO_LEF DFF_LIBERTY DONT_USE
export DESIGN RTL_FILES SYNTH_BLACKBOXES CLOCK_PERIOD
export UTILIZATION CORE_SIZE CORE_MARGIN SCAN_CHAINS SCAN_EXCLUDE SCAN_BAND
export SDC_FUNC SDC_SHIFT PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_PLAN ECO_PROBE_GROUTE ECO_FRESH_REPAIR ECO_PLAN_SLEW REPEATER_MAX_SPAN REPEATER_MIN_PATH REPEATER_CELL REPEATER_MIN_ROOM REPEATER_SQUARE_ROOM SIDE_STRIPS
export PARTITION_LEF PARTITION_LIBERTY GDS_OUTLINE

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIME = /usr/bin/time -f '%e s %M kB' -o $(basename $@).time

.PHONY: synth floorplan scan pdn place cts groute route eco final views handoff partitions clean run-tcl FORCE
.PHONY: check-floorplan check-floorplan-bad early bench ci frames frames-dense frames-review scan-shift scan-shift-bad scan-shift-final xcheck xcheck-bad xcheck-final xcheck-final-bad signoff latency latency-bad flat-timing flat-timing-bad ir-sum ir-sum-bad budget-table budget-table-bad
.DELETE_ON_ERROR:
.NOTPARALLEL:

# FLOW
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb

$(BUILD)/1_synth.v: $(RTL_FILES) flow/common/synth.tcl flow/$(LEVEL)/config.mk
	@mkdir -p $(BUILD)
	$(TIME) yosys -q -l $(BUILD)/1_synth.log -c flow/common/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/$(LEVEL)/floorplan.tcl $(FLOORPLAN_SCRIPTS) \
  flow/common/load.tcl $(PARTITION_LEF) $(PARTITION_LIBERTY)
	$(TIME) $(OPENROAD) -log $(BUILD)/2_floorplan.log flow/$(LEVEL)/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/common/scan.tcl
	$(TIME) $(OPENROAD) -log $(BUILD)/3_scan.log flow/common/scan.tcl

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb flow/$(LEVEL)/pdn.tcl $(wildcard flow/$(LEVEL)/grid.tcl)
	$(TIME) $(OPENROAD) -log $(BUILD)/4_pdn.log flow/$(LEVEL)/pdn.tcl

$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb flow/common/place.tcl flow/common/constraints.tcl $(SDC_FUNC) $(PLACE_SCRIPTS)
	PARTITION_PIN_LIMITS=$(PRE_ROUTE_PIN_LIMITS) $(TIME) $(OPENROAD) -log $(BUILD)/5_place.log flow/common/place.tcl

# From the tree on, every stage repairs and reports at the slow and the fast corner.
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
final: $(BUILD)/final.gds

FLOW_CORNERS := slow fast
STAGE_INPUTS := flow/common/load.tcl flow/common/constraints.tcl flow/common/reports.tcl $(SDC_FUNC)
export ECO_FRESH_KEEP_CLOCKS ECO_FRESH_CRITICAL_NETS ECO_FRESH_ALLOW_CONGESTION ECO_REROUTE_OVER
export SETUP_MARGIN ECO_SETUP_MARGIN HOLD_MARGIN PARTITION_HOLD_UNCERTAINTY PARTITION_HOLD_DERATE PARTITION_OUTPUT_HOLD_MARGIN ECO_REPAIR ECO_REROUTE ECO_FRESH_GROUTE ECO_SETUP PORT_CLOCK_BALANCE PORT_CLOCK_BALANCE_CTS PORT_CLOCK_WINDOW PARTITION_GDS PARTITION_LATENCY VT_LIST GRT_GUARD_LAYER GRT_TOP_ADJUSTMENT GRT_STRIP_ADJUSTMENT GRT_FRESH_AFTER_REPAIR CTS_NDR CTS_OBSTRUCTION_AWARE CLOCK_LEAF_SPAN CLOCK_MACRO_REACH ECO_ESTIMATE ECO_SLEW_LIMIT PORT_GATE_MARGIN ECO_VT_SLEW_MARGIN ECO_HOLD_MARGIN
export CLOSE_M7_PITCH CLOSE_STUB_REACH CLOSE_STRAP_CLEARANCE CLOSE_CLOCK_SLEW CLOSE_CLOCK_CORNER

$(BUILD)/6_cts.odb: export FLOW_CORNERS := $(FLOW_CORNERS)
$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb flow/common/cts.tcl flow/common/restitch.tcl flow/common/partition_clocks.tcl \
  flow/common/clock_leaves.tcl flow/common/port_clocks.tcl \
  flow/$(LEVEL)/config.mk $(PARTITION_LATENCY) $(STAGE_INPUTS)
	PARTITION_PIN_LIMITS=$(PRE_ROUTE_PIN_LIMITS) $(TIME) $(OPENROAD) -log $(BUILD)/6_cts.log flow/common/cts.tcl

$(BUILD)/7_groute.odb: export FLOW_CORNERS := $(FLOW_CORNERS)
$(BUILD)/7_groute.odb: $(BUILD)/6_cts.odb flow/common/groute.tcl flow/common/routing_layers.tcl $(STAGE_INPUTS)
	PARTITION_PIN_LIMITS=$(PRE_ROUTE_PIN_LIMITS) $(TIME) $(OPENROAD) -log $(BUILD)/7_groute.log flow/common/groute.tcl

$(BUILD)/8_route.odb: export FLOW_CORNERS := $(FLOW_CORNERS)
$(BUILD)/8_route.odb: $(BUILD)/7_groute.odb flow/common/droute.tcl flow/common/routing_layers.tcl
	PARTITION_PIN_LIMITS=$(PRE_ROUTE_PIN_LIMITS) $(TIME) $(OPENROAD) -log $(BUILD)/8_route.log flow/common/droute.tcl

ECO_INPUTS := flow/common/extract.tcl flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_retry.tcl flow/common/port_clocks.tcl flow/common/repeaters.tcl \
  flow/common/repeater_plan.tcl flow/common/repeater_plan.py \
  flow/common/partition_clocks.tcl flow/common/routing_layers.tcl $(STAGE_INPUTS)

# A round whose detailed route stops with DRT-1231 writes STAGE_retry.odb and exits with 3; the route then
# goes on in a session of its own, twice at most (flow/common/eco_route.tcl).
eco_retry = status=$$?; for attempt in 2 3; do test $$status -eq 3 || break; \
  RETRY_STAGE=$(1) $(OPENROAD) -log $(BUILD)/$(1)_retry$$attempt.log flow/common/eco_retry.tcl; status=$$?; done; \
  test $$status -ne 3 || echo "$(1): the detailed route stopped with DRT-1231 in three sessions"; exit $$status

$(BUILD)/9_eco.odb: export FLOW_CORNERS := $(FLOW_CORNERS)
$(BUILD)/9_eco.odb: $(BUILD)/8_route.odb $(ECO_INPUTS)
	EXTRACT_STAGE=8_route $(OPENROAD) -log $(BUILD)/8_route_extract.log flow/common/extract.tcl
	PARTITION_PIN_LIMITS=$(ECO_PIN_LIMITS) ECO_FROM=8_route ECO_TO=9_eco ECO_KEEP_BUFFERS=$(ECO1_KEEP_BUFFERS) ECO_FRONT=$(FRONT_REPEATERS) ECO_PLAN=$(ECO1_PLAN) $(TIME) $(OPENROAD) -log $(BUILD)/9_eco.log flow/common/eco.tcl; \
	  $(call eco_retry,9_eco)

# A second round (ECO_ROUNDS = 2) repairs what the first round's reroute left, on its extraction.
$(BUILD)/9_eco2.odb: export FLOW_CORNERS := $(FLOW_CORNERS)
$(BUILD)/9_eco2.odb: $(BUILD)/9_eco.odb $(ECO_INPUTS)
	EXTRACT_STAGE=9_eco $(OPENROAD) -log $(BUILD)/9_eco_extract.log flow/common/extract.tcl
	PARTITION_PIN_LIMITS=$(ECO_PIN_LIMITS) ECO_FROM=9_eco ECO_TO=9_eco2 ECO_REROUTE=$(ECO2_REROUTE) ECO_FRESH_KEEP_CLOCKS=$(ECO2_FRESH_KEEP_CLOCKS) ECO_KEEP_BUFFERS=1 ECO_FRONT= ECO_PLAN=0 $(TIME) $(OPENROAD) -log $(BUILD)/9_eco2.log flow/common/eco.tcl; \
	  $(call eco_retry,9_eco2)

ECO_LAST := $(if $(filter 2,$(ECO_ROUNDS)),9_eco2,$(if $(filter 1,$(ECO_ROUNDS)),9_eco,$(error ECO_ROUNDS is $(ECO_ROUNDS), not 1 or 2)))

# A level may swap the Vt of drivers still over the slew limit on the last ECO's extraction (ECO_VT_SWAP).
$(BUILD)/9_vt.odb: export FLOW_CORNERS := $(FLOW_CORNERS)
$(BUILD)/9_vt.odb: $(BUILD)/$(ECO_LAST).odb flow/common/eco_vt.tcl flow/common/extract.tcl $(STAGE_INPUTS)
	EXTRACT_STAGE=$(ECO_LAST) $(OPENROAD) -log $(BUILD)/$(ECO_LAST)_extract.log flow/common/extract.tcl
	VT_FROM=$(ECO_LAST) $(TIME) $(OPENROAD) -log $(BUILD)/9_vt.log flow/common/eco_vt.tcl

REPAIRED := $(if $(filter 1,$(ECO_VT_SWAP)),9_vt,$(ECO_LAST))

# CLOSING ECO (ECO_CLOSE = 1): pins onto tracks, the grid built again with CLOSE_M7_PITCH, straps at
# rail ends further than CLOSE_STUB_REACH um from a strap, and a copy
# of the tree buffer for clock sinks over CLOSE_CLOCK_SLEW (flow/common/eco_close.tcl), then a
# repair round on its extraction with a hold margin of CLOSE_HOLD_MARGIN ps (flow/common/eco.tcl).
$(BUILD)/9_close.odb: export FLOW_CORNERS := slow typical fast
$(BUILD)/9_close.odb: $(BUILD)/$(REPAIRED).odb flow/common/eco_close.tcl flow/common/eco_route.tcl flow/common/eco_retry.tcl flow/common/stub_straps.tcl flow/common/extract.tcl \
  flow/common/routing_layers.tcl $(wildcard flow/$(LEVEL)/grid.tcl) $(STAGE_INPUTS)
	EXTRACT_STAGE=$(REPAIRED) $(OPENROAD) -log $(BUILD)/$(REPAIRED)_extract.log flow/common/extract.tcl
	CLOSE_FROM=$(REPAIRED) CLOSE_TO=9_close $(TIME) $(OPENROAD) -log $(BUILD)/9_close.log flow/common/eco_close.tcl; \
	  $(call eco_retry,9_close)

$(BUILD)/9_close2.odb: export FLOW_CORNERS := $(FLOW_CORNERS)
$(BUILD)/9_close2.odb: $(BUILD)/9_close.odb $(ECO_INPUTS)
	EXTRACT_STAGE=9_close $(OPENROAD) -log $(BUILD)/9_close_extract.log flow/common/extract.tcl
	PARTITION_PIN_LIMITS=$(ECO_PIN_LIMITS) ECO_FROM=9_close ECO_TO=9_close2 ECO_REROUTE=touched ECO_KEEP_BUFFERS=1 ECO_FRONT= ECO_PLAN=0 ECO_HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) $(TIME) $(OPENROAD) -log $(BUILD)/9_close2.log flow/common/eco.tcl; \
	  $(call eco_retry,9_close2)

FINAL_SOURCE := $(if $(filter 1,$(ECO_CLOSE)),9_close2,$(REPAIRED))

$(BUILD)/final.odb: export FLOW_CORNERS := $(FLOW_CORNERS)
$(BUILD)/final.odb: $(BUILD)/$(FINAL_SOURCE).odb flow/common/final.tcl $(STAGE_INPUTS)
	FINAL_FROM=$(FINAL_SOURCE) $(TIME) $(OPENROAD) -log $(BUILD)/final.log flow/common/final.tcl

$(BUILD)/final.gds: $(BUILD)/final.odb flow/common/gds.sh $(GDS_OUTLINE) $(PARTITION_GDS)
	$(TIME) flow/common/gds.sh > $(BUILD)/final_gds.log 2>&1

# VIEWS
# A partition's abstract and its timing model at each corner, from its latest database. Each
# corner gets a session of its own: with several loaded, every model takes the slow corner's
# clock-to-output.
VIEW_SOURCE := $(BUILD)/final.odb
export VIEW_SOURCE LIBERTY_slow LIBERTY_typical LIBERTY_fast

# The clock latency serves the level that places this one, and nothing places the top.
LATENCY_VIEW := $(if $(filter daf_top,$(LEVEL)),,$(BUILD)/views/$(DESIGN)_slow.latency)

views: $(BUILD)/views/$(DESIGN).lef $(foreach corner,slow typical fast,$(BUILD)/views/$(DESIGN)_$(corner).lib) \
  $(LATENCY_VIEW)

# The mean clock latency behind the clock pin, at the slow corner, as the partition's own
# sign-off counts it: the level above balances its registers against it.
$(BUILD)/views/$(DESIGN)_slow.latency: $(VIEW_SOURCE) flow/common/clock_latency.tcl flow/common/constraints.tcl $(SDC_FUNC)
	@mkdir -p $(BUILD)/views
	$(OPENROAD) -log $(BUILD)/views/$(DESIGN)_slow_latency.log flow/common/clock_latency.tcl

# ABSTRACT_OUTLINE, where a level sets it, edits the abstract after it is written (the top's L).
$(BUILD)/views/$(DESIGN).lef: $(VIEW_SOURCE) flow/common/abstract.tcl $(ABSTRACT_OUTLINE)
	@mkdir -p $(BUILD)/views
	$(TIME) $(OPENROAD) -log $(BUILD)/views/abstract.log flow/common/abstract.tcl
	$(if $(ABSTRACT_OUTLINE),python3 $(ABSTRACT_OUTLINE) $@)

# A level that places partitions reads their views of the same corner, which the slow one's rule makes.
$(BUILD)/views/$(DESIGN)_%.lib: $(VIEW_SOURCE) flow/common/timing_model.tcl scripts/hold_view.py flow/common/constraints.tcl $(SDC_FUNC) \
  $(PARTITION_LIBERTY)
	@mkdir -p $(BUILD)/views
	VIEW_CORNER=$* $(TIME) $(OPENROAD) -log $(BUILD)/views/$(DESIGN)_$*.log flow/common/timing_model.tcl
	python3 scripts/hold_view.py $@ $(BUILD)/views/$(DESIGN)_$*.spread $(BUILD)/views/$(DESIGN)_$*_min.lib

# A level's hand-off set for the level above, or for the SoC at the top: layout (the top's with the
# partitions' layout merged in), abstract, timing views, netlist, parasitics and both modes' constraints.
handoff: export FLOW_CORNERS := $(FLOW_CORNERS)
handoff: $(BUILD)/final.gds views
	@mkdir -p $(BUILD)/handoff
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/views/$(DESIGN).lef \
	  $(foreach corner,slow typical fast,$(BUILD)/views/$(DESIGN)_$(corner).lib) $(BUILD)/handoff/
	HANDOFF_MODE=func $(OPENROAD) -log $(BUILD)/handoff/sdc_func.log flow/common/handoff_sdc.tcl
	HANDOFF_MODE=shift $(OPENROAD) -log $(BUILD)/handoff/sdc_shift.log flow/common/handoff_sdc.tcl

# A level that places partitions has their views made first by each partition's own level.
$(PARTITION_LEF) $(PARTITION_LIBERTY) $(PARTITION_LATENCY): FORCE
	$(MAKE) LEVEL=$(word 2,$(subst /, ,$@)) views

$(PARTITION_GDS): FORCE
	$(MAKE) LEVEL=$(word 2,$(subst /, ,$@)) final

partitions:
	$(MAKE) LEVEL=daf_lane views
	$(MAKE) LEVEL=daf_assoc views

FORCE:

# CHECKS
check-floorplan: $(BUILD)/5_place.odb
	scripts/check_floorplan.py $(LEVEL) $(BUILD)/5_place.odb

# The deliberately broken top must fail its checks (exit 1), not fail to load (exit 2).
check-floorplan-bad:
	python3 tests/cases/check_floorplan/bad_top.py build/check_floorplan
	scripts/check_floorplan.py daf_top build/check_floorplan/bad_top.def; test $$? -eq 1

# An ECO round's end must fail where the router left a violation or wrote no report, on the lane's
# routed database (exit 1 from openroad with each failure named), and pass an empty report. The
# database is not built here: without it the target fails.
.PHONY: eco-finish-bad
ECO_CHECK_DB ?= build/daf_lane/final.odb
eco-finish-bad:
	@test -e $(ECO_CHECK_DB) || { echo "eco-finish-bad: $(ECO_CHECK_DB) is not built"; exit 2; }
	rm -rf build/checks/eco_finish_bad
	BUILD=build/checks/eco_finish_bad ECO_CHECK_DB=$(ECO_CHECK_DB) openroad -no_init -no_splash -exit -threads 1 \
	  -log build/checks/eco_finish_bad.log tests/cases/eco_route/finish_bad.tcl
	grep -q "FAIL the router left 1 violations in build/checks/eco_finish_bad/violation.drc" build/checks/eco_finish_bad.log
	grep -q "FAIL the router wrote no build/checks/eco_finish_bad/missing.drc" build/checks/eco_finish_bad.log
	grep -q "^ECO FINISH CHECK PASS" build/checks/eco_finish_bad.log

# Nothing of the top in the north-east quarter of its die, on any layer of the final layout and in the DEF.
.PHONY: check-notch check-notch-bad
NOTCH_GDS ?= build/daf_top/final.gds
NOTCH_DEF ?= build/daf_top/final.def

check-notch:
	$(PYTHON_EXE) scripts/check_notch.py $(NOTCH_GDS) $(NOTCH_DEF)

# The clean L must pass, and the same with a pin, a strap, a fill and a layout shape in the notch must fail
# on each of them (exit 1), not fail to run (exit 2).
check-notch-bad:
	$(PYTHON_EXE) tests/cases/notch/intrude.py build/checks/notch_bad
	$(PYTHON_EXE) scripts/check_notch.py build/checks/notch_bad/clean/daf_top.gds build/checks/notch_bad/clean/daf_top.def
	$(PYTHON_EXE) scripts/check_notch.py build/checks/notch_bad/bad/daf_top.gds build/checks/notch_bad/bad/daf_top.def \
	  >build/checks/notch_bad/verdict.txt; status=$$?; cat build/checks/notch_bad/verdict.txt; \
	  test $$status -eq 1 && grep -q '^NOTCH FAIL pin mrg_valid' build/checks/notch_bad/verdict.txt && \
	  grep -q '^NOTCH FAIL strap VDD: M8' build/checks/notch_bad/verdict.txt && \
	  grep -q '^NOTCH FAIL fill M3' build/checks/notch_bad/verdict.txt && \
	  grep -q '^NOTCH FAIL gds M2 (20/0): 1 shape,' build/checks/notch_bad/verdict.txt

# The placed lane and the other levels' netlists, each level's constraints against its limits.
EARLY_INPUT_daf_lane := build/daf_lane/5_place.odb
EARLY_INPUT_daf_assoc := build/daf_assoc/1_synth.v
EARLY_INPUT_daf_top := build/daf_top/1_synth.v

early: early-daf_lane early-daf_assoc early-daf_top

early-%: FORCE
	$(MAKE) LEVEL=$* $(EARLY_INPUT_$*)
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/signoff/$*.early

bench: bench-daf_top bench-daf_lane bench-daf_assoc

# Mutants rerun the bench many times, so they get more threads than a flow stage.
BENCH_THREADS ?= 8

bench-%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff/$*.bench -j $(BENCH_THREADS)

# PROJECT CHECKS
# Shift through every chain of the level's scan netlist.
SCAN_NETLIST ?= $(BUILD)/3_scan.v
SCAN_SHIFT_ARGS_daf_top := build/daf_lane/3_scan.v build/daf_assoc/3_scan.v \
  --block daf_lane=build/daf_lane/scan_chains.txt --block daf_assoc=build/daf_assoc/scan_chains.txt

scan-shift: $(BUILD)/3_scan.odb
	scripts/scan_shift.py $(BUILD)/scan_chains.txt $(SCAN_NETLIST) $(SCAN_SHIFT_ARGS_$(LEVEL)) --threads 2

# The chains as the clock tree stage reordered them, through the final netlists.
FINAL_CHAINS_daf_top := build/daf_lane/final.v build/daf_assoc/final.v \
  --block daf_lane=build/daf_lane/final_scan_chains.txt --block daf_assoc=build/daf_assoc/final_scan_chains.txt

scan-shift-final: $(BUILD)/final.odb
	scripts/scan_shift.py $(BUILD)/final_scan_chains.txt $(BUILD)/final.v $(FINAL_CHAINS_$(LEVEL)) --threads 2 --work build/checks/scan_shift/$(LEVEL)

# The cut chain must fail its check (exit 1), not fail to run (exit 2).
scan-shift-bad: build/daf_lane/3_scan.odb
	python3 tests/cases/scan_shift/cut_chain.py build/daf_lane/3_scan.v build/daf_lane/scan_chains.txt build/checks/scan_shift_bad
	scripts/scan_shift.py build/checks/scan_shift_bad/scan_chains.txt build/checks/scan_shift_bad/3_scan.v --work build/checks/scan_shift/cut; test $$? -eq 1

# No control output unknown after reset, in a four-state simulation of the RTL.
xcheck:
	scripts/xcheck.sh

# A control flop without its reset must fail the four-state check.
# No control output unknown after reset, in a four-state simulation of the final netlists.
XCHECK_FINAL_NETLISTS ?= build/daf_top/final.v build/daf_lane/final.v build/daf_assoc/final.v

xcheck-final:
	scripts/xcheck_netlist.sh --work build/checks/xcheck_netlist $(XCHECK_FINAL_NETLISTS)

# The port_open flop with its clock cut must fail the netlist check (exit 1), not fail to run (exit 2).
xcheck-final-bad:
	tests/cases/xcheck/cut_clock.sh $(word 1,$(XCHECK_FINAL_NETLISTS)) build/checks/xcheck_netlist_bad
	scripts/xcheck_netlist.sh --work build/checks/xcheck_netlist_bad \
	  build/checks/xcheck_netlist_bad/$(notdir $(word 1,$(XCHECK_FINAL_NETLISTS))) \
	  $(wordlist 2,3,$(XCHECK_FINAL_NETLISTS)) >build/checks/xcheck_netlist_bad/verdict.txt; \
	  test $$? -eq 1 && grep -q '^XCHECK NETLIST FAIL det_ready' build/checks/xcheck_netlist_bad/verdict.txt

xcheck-bad:
	tests/cases/xcheck/drop_reset.sh build/checks/xcheck_bad
	XCHECK_WORK=build/checks/xcheck_bad scripts/xcheck.sh build/checks/xcheck_bad/daf_top.sv >build/checks/xcheck_bad/verdict.txt; \
	  test $$? -eq 1 && grep -q '^XCHECK FAIL det_ready' build/checks/xcheck_bad/verdict.txt

# Each partition instance's own static drop plus the top's drop at its pins, per rail, against 3%.
IR_SUM_LANE ?= build/signoff/daf_lane
IR_SUM_ASSOC ?= build/signoff/daf_assoc
IR_SUM_TOP ?= build/signoff/daf_top

ir-sum:
	scripts/ir_sum.py --lane $(IR_SUM_LANE) --assoc $(IR_SUM_ASSOC) --top $(IR_SUM_TOP)

# A lane whose own drop is raised to 2.9% must fail the sum (exit 1), not fail to run (exit 2).
ir-sum-bad:
	python3 tests/cases/ir_sum/raise_drop.py $(IR_SUM_LANE) build/checks/ir_sum_bad/daf_lane --drop 2.9
	scripts/ir_sum.py --lane build/checks/ir_sum_bad/daf_lane --assoc $(IR_SUM_ASSOC) --top $(IR_SUM_TOP) \
	  >build/checks/ir_sum_bad/verdict.txt; status=$$?; cat build/checks/ir_sum_bad/verdict.txt; \
	  test $$status -eq 1 && grep -q '^IR SUM FAIL: VDD u_lane0' build/checks/ir_sum_bad/verdict.txt

# The integration notes' tables, from the levels' sign-off outputs. Run names go into the captions.
INTEGRATION_RUN_TOP ?= RUN_TOP
INTEGRATION_RUN_LANE ?= RUN_LANE
INTEGRATION_RUN_ASSOC ?= RUN_ASSOC
INTEGRATION_RUNS = --run-top $(INTEGRATION_RUN_TOP) --run-lane $(INTEGRATION_RUN_LANE) --run-assoc $(INTEGRATION_RUN_ASSOC)

.PHONY: integration-tables integration-tables-bad
integration-tables:
	scripts/integration_tables.py $(INTEGRATION_RUNS) --threads 2 --out build/integration_tables.rst

# A detection budget written with a unit must stop the tables (exit 2) with the line named, and write none.
integration-tables-bad:
	python3 tests/cases/integration/break_budget.py sdc/daf_top_func.sdc build/checks/integration_bad/daf_top_func.sdc
	rm -f build/checks/integration_bad/tables.rst
	scripts/integration_tables.py --top-sdc build/checks/integration_bad/daf_top_func.sdc \
	  --out build/checks/integration_bad/tables.rst 2>build/checks/integration_bad/verdict.txt; status=$$?; \
	  cat build/checks/integration_bad/verdict.txt; test $$status -eq 2 && test ! -e build/checks/integration_bad/tables.rst && \
	  grep -q "^INTEGRATION TABLES CANNOT RUN: .*daf_top_func.sdc line [0-9]*: cannot read delay '590ps'" \
	  build/checks/integration_bad/verdict.txt

# The final budget table of the port budget notes, from the partitions' constraints and the flat timing
# ports. The run name heads the slack columns.
BUDGET_RUN ?= F9
BUDGET_PORTS ?= build/flat_timing/ports.csv
BUDGET_TABLE ?= build/budget_table.rst

budget-table:
	scripts/budget_table.py --run $(BUDGET_RUN) --ports $(BUDGET_PORTS) --out $(BUDGET_TABLE)

# A lane budget written as an expression must stop the table (exit 2) with its line named, and ports without
# the association's ready inputs must fail on their empty group (exit 1). Neither may write a table.
BUDGET_BAD := build/checks/budget_table_bad

budget-table-bad:
	python3 tests/cases/budget_table/break_inputs.py sdc $(BUDGET_PORTS) $(BUDGET_BAD)
	rm -f $(BUDGET_BAD)/table.rst
	scripts/budget_table.py --run BAD --sdc-dir $(BUDGET_BAD)/sdc --ports $(BUDGET_PORTS) --out $(BUDGET_BAD)/table.rst \
	  2>$(BUDGET_BAD)/sdc_verdict.txt; status=$$?; cat $(BUDGET_BAD)/sdc_verdict.txt; \
	  test $$status -eq 2 && test ! -e $(BUDGET_BAD)/table.rst && \
	  grep -q "^BUDGET TABLE CANNOT RUN: $(BUDGET_BAD)/sdc/daf_lane_func.sdc line [0-9]*: cannot read \[expr" $(BUDGET_BAD)/sdc_verdict.txt
	scripts/budget_table.py --run BAD --ports $(BUDGET_BAD)/ports.csv --out $(BUDGET_BAD)/table.rst \
	  2>$(BUDGET_BAD)/ports_verdict.txt; status=$$?; cat $(BUDGET_BAD)/ports_verdict.txt; \
	  test $$status -eq 1 && test ! -e $(BUDGET_BAD)/table.rst && \
	  grep -q "^BUDGET TABLE FAIL: sdc/daf_assoc_func.sdc line [0-9]*: group ready_inputs matches no port of daf_assoc" \
	  $(BUDGET_BAD)/ports_verdict.txt

# SIGN-OFF
# Every level to GDS, the partitions' views from their routed databases, then each level's
# sign-off run, partitions first, and the project's own checks of the final netlists. Once the
# levels are built, every check runs even after one fails, and the target fails at the end.
# The two partitions run side by side, each at a pinned thread count, since the detailed
# router's result depends on it. Each partition's sign-off run starts when its views are written
# and goes on while the top is built.
SIGNOFF_THREADS ?= 8
LANE_THREADS ?= 6
ASSOC_THREADS ?= 8
TOP_THREADS ?= 12

# A level whose flow stops ends the target with the log named and its last lines shown.
signoff_stopped = echo "make signoff: stopped: $(1) failed ($(2)), last lines:"; tail -n 15 $(2)

signoff:
	@mkdir -p build/logs
	{ $(MAKE) LEVEL=daf_lane THREADS=$(LANE_THREADS) handoff >build/logs/daf_lane_flow.log 2>&1 || \
	    { $(call signoff_stopped,the daf_lane flow,build/logs/daf_lane_flow.log); exit 1; }; \
	  $(MAKE) -k signoff-daf_lane SIGNOFF_THREADS=$(LANE_THREADS) >build/logs/daf_lane_signoff.log 2>&1; } & lane=$$!; \
	  $(MAKE) LEVEL=daf_assoc THREADS=$(ASSOC_THREADS) handoff >build/logs/daf_assoc_flow.log 2>&1 || \
	    { $(call signoff_stopped,the daf_assoc flow,build/logs/daf_assoc_flow.log); wait $$lane; exit 1; }; \
	  $(MAKE) -k signoff-daf_assoc SIGNOFF_THREADS=$(ASSOC_THREADS) >build/logs/daf_assoc_signoff.log 2>&1 & assoc=$$!; \
	  $(MAKE) LEVEL=daf_top THREADS=$(TOP_THREADS) final; top=$$?; \
	  test $$top -eq 0 || echo "make signoff: stopped: the daf_top flow failed (its output above)"; \
	  wait $$lane; lane=$$?; wait $$assoc; assoc=$$?; \
	  tail -n 3 build/logs/daf_lane_signoff.log build/logs/daf_assoc_signoff.log; \
	  test $$lane -eq 0 || echo "make signoff: stopped: daf_lane's flow or sign-off run failed (build/logs/daf_lane_flow.log, build/logs/daf_lane_signoff.log)"; \
	  test $$assoc -eq 0 || echo "make signoff: stopped: daf_assoc's sign-off run failed (build/logs/daf_assoc_signoff.log)"; \
	  test $$lane -eq 0 && test $$assoc -eq 0 && test $$top -eq 0
	rm -f build/logs/signoff_failed
	$(MAKE) -k signoff-daf_top || echo signoff-daf_top >>build/logs/signoff_failed
	$(MAKE) -k LEVEL=daf_lane scan-shift-final check-final || echo daf_lane checks >>build/logs/signoff_failed
	$(MAKE) -k LEVEL=daf_assoc scan-shift-final check-final || echo daf_assoc checks >>build/logs/signoff_failed
	$(MAKE) -k LEVEL=daf_top scan-shift-final check-final || echo daf_top checks >>build/logs/signoff_failed
	$(MAKE) -k xcheck-final xcheck-final-bad || echo xcheck-final >>build/logs/signoff_failed
	$(MAKE) -k ir-sum ir-sum-bad || echo ir-sum >>build/logs/signoff_failed
	$(MAKE) -k LEVEL=daf_top THREADS=$(TOP_THREADS) handoff || echo handoff >>build/logs/signoff_failed
	$(MAKE) -k check-notch check-notch-bad || echo check-notch >>build/logs/signoff_failed
	$(MAKE) -k scan-enable scan-enable-bad || echo scan-enable >>build/logs/signoff_failed
	$(MAKE) -k flat-timing flat-timing-bad FLAT_TIMING_REPORT_ONLY=0 || echo flat-timing >>build/logs/signoff_failed
	@if [ -s build/logs/signoff_failed ]; then echo "make signoff: failed:" $$(cat build/logs/signoff_failed); exit 1; fi

signoff-%: FORCE
	signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_THREADS)

check-final: $(BUILD)/final.odb
	scripts/check_floorplan.py $(LEVEL) $(BUILD)/final.odb $(BUILD)/final_scan_chains.txt

# FLAT TIMING
# The whole hierarchy from each level's sign-off outputs, every mode at the slow and fast corners.
# FLAT_TIMING_REPORT_ONLY=1 records violations and exits 0, for working runs only; a run that
# cannot judge still fails. The signoff target sets it to 0, so a flat violation fails the target.
FLAT_TIMING_TOP ?= build/signoff/daf_top
FLAT_TIMING_LANE ?= build/signoff/daf_lane
FLAT_TIMING_ASSOC ?= build/signoff/daf_assoc
FLAT_TIMING_THREADS ?= 4
FLAT_TIMING_REPORT_ONLY ?= 0
export FLAT_TIMING_REPORT_ONLY

flat-timing:
	scripts/flat_timing.sh --top $(FLAT_TIMING_TOP) --lane $(FLAT_TIMING_LANE) --assoc $(FLAT_TIMING_ASSOC) \
	  --threads $(FLAT_TIMING_THREADS)

# A lane whose SPEF lacks 20 nets must fail to annotate (exit 2), not time. A top without the
# effective constraints of its sign-off has no reference pins for its port budgets, and must not run.
flat-timing-bad:
	tests/cases/flat_timing/drop_nets.sh $(FLAT_TIMING_LANE) build/flat_timing/bad
	scripts/flat_timing.sh --top $(FLAT_TIMING_TOP) --lane build/flat_timing/bad/daf_lane --assoc $(FLAT_TIMING_ASSOC) \
	  --out build/flat_timing/bad --modes func --corners SS >build/flat_timing/bad/verdict.txt; \
	  test $$? -eq 2 && grep -q '^cannot judge: func SS: .* drivers in u_lane0 without parasitics' build/flat_timing/bad/verdict.txt
	tests/cases/flat_timing/drop_references.sh $(FLAT_TIMING_TOP) build/flat_timing/bad
	scripts/flat_timing.sh --top build/flat_timing/bad/daf_top --lane $(FLAT_TIMING_LANE) --assoc $(FLAT_TIMING_ASSOC) \
	  --out build/flat_timing/bad_references --modes func --corners SS >build/flat_timing/bad/references_verdict.txt; \
	  test $$? -eq 2 && grep -q '^missing build/flat_timing/bad/daf_top/timing/func/SS/effective.sdc' \
	  build/flat_timing/bad/references_verdict.txt

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so sign-off times no path from it. The time it needs ahead of
# the tester's edge, at SS from each level's sign-off outputs: the top through its partitions, and each
# partition from its own pins.
SCAN_ENABLE_LANE ?= build/signoff/daf_lane
SCAN_ENABLE_ASSOC ?= build/signoff/daf_assoc
SCAN_ENABLE_TOP ?= build/signoff/daf_top
SCAN_ENABLE_BAD := build/checks/scan_enable_bad

scan_enable = SCAN_ENABLE_LEVEL=$(1) SCAN_ENABLE_SDC=$(2) SCAN_ENABLE_OUT=$(3) SCAN_ENABLE_LANE=$(or $(4),$(SCAN_ENABLE_LANE)) \
  SCAN_ENABLE_ASSOC=$(SCAN_ENABLE_ASSOC) SCAN_ENABLE_TOP=$(SCAN_ENABLE_TOP) \
  timeout 3600 sta -no_init -no_splash -exit scripts/scan_enable.tcl

.PHONY: scan-enable scan-enable-bad
scan-enable: scan-enable-daf_lane scan-enable-daf_assoc scan-enable-daf_top

scan-enable-daf_%: FORCE
	$(call scan_enable,daf_$*,sdc/daf_$*_shift.sdc,build/scan_enable)

# A lane whose tester period is shorter than the time scan_en needs must fail (exit 1), and a lane
# without its SPEF must not be timed (exit 2).
SCAN_ENABLE_BAD_PERIOD ?= 100

scan-enable-bad:
	tests/cases/scan_enable/bad_inputs.sh $(SCAN_ENABLE_LANE) $(SCAN_ENABLE_BAD) $(SCAN_ENABLE_BAD_PERIOD)
	$(call scan_enable,daf_lane,$(SCAN_ENABLE_BAD)/daf_lane_shift.sdc,$(SCAN_ENABLE_BAD)/period) \
	  >$(SCAN_ENABLE_BAD)/period.txt; status=$$?; cat $(SCAN_ENABLE_BAD)/period.txt; \
	  test $$status -eq 1 && grep -q '^SCAN ENABLE FAIL daf_lane: .* over their clock.s $(SCAN_ENABLE_BAD_PERIOD).0 ps period' \
	  $(SCAN_ENABLE_BAD)/period.txt
	$(call scan_enable,daf_lane,sdc/daf_lane_shift.sdc,$(SCAN_ENABLE_BAD)/spef,$(SCAN_ENABLE_BAD)/daf_lane) \
	  >$(SCAN_ENABLE_BAD)/spef.txt; status=$$?; cat $(SCAN_ENABLE_BAD)/spef.txt; \
	  test $$status -eq 2 && grep -q '^SCAN ENABLE CANNOT RUN daf_lane: missing $(SCAN_ENABLE_BAD)/daf_lane/parasitics/SS.spef' \
	  $(SCAN_ENABLE_BAD)/spef.txt

# Query issue to a candidate set held in the association, measured in the workload and auction runs.
latency:
	scripts/check_latency.sh

# Candidate sets that reach the association five cycles late must fail on latency (exit 1), not fail to
# run (exit 2). With this delay the workload run also misses its frame limit, so the auction run judges it.
latency-bad:
	python3 tests/cases/latency/delay_candidates.py build/latency/bad
	LATENCY_WORK=build/latency/bad LATENCY_RUNS=auction scripts/check_latency.sh build/latency/bad/daf_assoc.sv \
	  >build/latency/bad/verdict.txt; status=$$?; cat build/latency/bad/verdict.txt; \
	  test $$status -eq 1 && grep -q '^LATENCY FAIL: worst query latency' build/latency/bad/verdict.txt

# Frames of 1,024 against 1,024 records at four gated candidates a query, each within 4,096 cycles: the frames,
# frames_spread, frames_sorted, frames_tail and frames_dense cases in one run of 21 frames, which is also part of
# every level's sign-off bench.
frames:
	scripts/check_frames.sh

# The frames_dense case alone, the last five frames of the frames run, judged by the same limit: two with the
# candidates in 16 clusters of 16 against 16, two with four longs of one price bank gated by every short, and one
# with every long in lane 0.
frames-dense:
	FRAMES_RUN=frames_dense FRAMES_WORK=build/frames_dense scripts/check_frames.sh

# Six more frames of that size and density on the default configuration: shorts of 256 clusters sent round robin,
# every long in lane 0, two displacement chains after the last new query, falling runs longer than the outcome
# stack, and three groups on the same four candidate positions. Several take more than 4,096 cycles, so the run
# stays out of the sign-off bench.
frames-review:
	FRAMES_RUN=frames_review FRAMES_WORK=build/frames_review scripts/check_frames.sh

# CI
# Every part runs, and the target fails at the end if any part failed.
ci:
	$(MAKE) -k bench xcheck xcheck-bad latency latency-bad LEVEL=daf_lane place check-floorplan check-floorplan-bad check-notch-bad scan-shift scan-shift-bad early

clean:
	rm -rf $(BUILD)

# A script of one's own in the level's environment, for analysis: make LEVEL=... run-tcl SCRIPT=...
run-tcl: export FLOW_CORNERS := $(FLOW_CORNERS)
run-tcl:
	$(OPENROAD) -log $(BUILD)/$(notdir $(SCRIPT)).log $(SCRIPT)

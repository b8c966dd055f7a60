LEVEL ?= daf_lane
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build/$(LEVEL)

export LEVEL PLATFORM_DIR THREADS BUILD

# Set here, not taken from the environment, since a level above calls make for its partitions.
SYNTH_BLACKBOXES :=
SCAN_EXCLUDE :=
FLOORPLAN_SCRIPTS :=
PARTITION_LEF :=
PARTITION_LIBERTY :=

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
export UTILIZATION CORE_MARGIN SCAN_CHAINS SCAN_EXCLUDE SCAN_BAND
export SDC_FUNC SDC_SHIFT PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PARTITION_LEF PARTITION_LIBERTY

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIME = /usr/bin/time -f '%e s %M kB' -o $(basename $@).time

.PHONY: synth floorplan scan pdn place views partitions clean FORCE
.PHONY: check-floorplan check-floorplan-bad early bench ci scan-shift scan-shift-bad xcheck xcheck-bad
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

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb flow/$(LEVEL)/pdn.tcl
	$(TIME) $(OPENROAD) -log $(BUILD)/4_pdn.log flow/$(LEVEL)/pdn.tcl

$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb flow/common/place.tcl flow/common/constraints.tcl $(SDC_FUNC)
	$(TIME) $(OPENROAD) -log $(BUILD)/5_place.log flow/common/place.tcl

# VIEWS
# A partition's abstract and its timing model at each corner, from its latest database. Each
# corner gets a session of its own: with several loaded, every model takes the slow corner's
# clock-to-output.
VIEW_SOURCE := $(BUILD)/5_place.odb
export VIEW_SOURCE LIBERTY_slow LIBERTY_typical LIBERTY_fast

views: $(BUILD)/views/$(DESIGN).lef $(foreach corner,slow typical fast,$(BUILD)/views/$(DESIGN)_$(corner).lib)

$(BUILD)/views/$(DESIGN).lef: $(VIEW_SOURCE) flow/common/abstract.tcl
	@mkdir -p $(BUILD)/views
	$(TIME) $(OPENROAD) -log $(BUILD)/views/abstract.log flow/common/abstract.tcl

$(BUILD)/views/$(DESIGN)_%.lib: $(VIEW_SOURCE) flow/common/timing_model.tcl flow/common/constraints.tcl $(SDC_FUNC)
	@mkdir -p $(BUILD)/views
	VIEW_CORNER=$* $(TIME) $(OPENROAD) -log $(BUILD)/views/$(DESIGN)_$*.log flow/common/timing_model.tcl

# A level that places partitions has their views made first by each partition's own level.
$(PARTITION_LEF) $(PARTITION_LIBERTY): FORCE
	$(MAKE) LEVEL=$(word 2,$(subst /, ,$@)) views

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
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff/$*.bench -j $(BENCH_THREADS)

# PROJECT CHECKS
# Shift through every chain of the level's scan netlist.
SCAN_NETLIST ?= $(BUILD)/3_scan.v
SCAN_SHIFT_ARGS_daf_top := build/daf_lane/3_scan.v build/daf_assoc/3_scan.v \
  --block daf_lane=build/daf_lane/scan_chains.txt --block daf_assoc=build/daf_assoc/scan_chains.txt

scan-shift: $(BUILD)/3_scan.odb
	scripts/scan_shift.py $(BUILD)/scan_chains.txt $(SCAN_NETLIST) $(SCAN_SHIFT_ARGS_$(LEVEL)) --threads 2

# The cut chain must fail its check (exit 1), not fail to run (exit 2).
scan-shift-bad: build/daf_lane/3_scan.odb
	python3 tests/cases/scan_shift/cut_chain.py build/daf_lane/3_scan.v build/daf_lane/scan_chains.txt build/checks/scan_shift_bad
	scripts/scan_shift.py build/checks/scan_shift_bad/scan_chains.txt build/checks/scan_shift_bad/3_scan.v --work build/checks/scan_shift/cut; test $$? -eq 1

# No control output unknown after reset, in a four-state simulation of the RTL.
xcheck:
	scripts/xcheck.sh

# A control flop without its reset must fail the four-state check.
xcheck-bad:
	tests/cases/xcheck/drop_reset.sh build/checks/xcheck_bad
	XCHECK_WORK=build/checks/xcheck_bad scripts/xcheck.sh build/checks/xcheck_bad/daf_top.sv >build/checks/xcheck_bad/verdict.txt; \
	  test $$? -eq 1 && grep -q '^XCHECK FAIL det_ready' build/checks/xcheck_bad/verdict.txt

# CI
# Every part runs, and the target fails at the end if any part failed.
ci:
	$(MAKE) -k bench xcheck xcheck-bad LEVEL=daf_lane place check-floorplan check-floorplan-bad scan-shift scan-shift-bad early

clean:
	rm -rf $(BUILD)

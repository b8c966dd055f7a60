LEVEL ?= daf_lane
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build/$(LEVEL)

export LEVEL PLATFORM_DIR THREADS BUILD

SYNTH_BLACKBOXES ?=
SCAN_EXCLUDE ?=

include flow/$(LEVEL)/config.mk

# LIBRARIES
# Every stage times at the slow corner. Flops take the first Vt.
VT_LIST ?= L R SL
LIBERTY_SS := $(foreach vt,$(VT_LIST),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# A level may list views of its own (a partition's abstract) in MACRO_LIBERTY and MACRO_LEF.
MACRO_LIBERTY += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEF += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
DFF_LIBERTY := $(word 1,$(LIBERTY_SS))

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*

export LIBERTY_SS LEF_FILES MACRO_LIBERTY MACRO_LEF DFF_LIBERTY DONT_USE
export DESIGN RTL_FILES SYNTH_BLACKBOXES CLOCK_PERIOD
export UTILIZATION CORE_MARGIN SCAN_CHAINS SCAN_EXCLUDE SCAN_BAND
export SDC_FUNC SDC_SHIFT PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan scan pdn place partitions clean
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb

partitions:
	$(MAKE) LEVEL=daf_lane place
	$(MAKE) LEVEL=daf_assoc place

$(BUILD)/1_synth.v: $(RTL_FILES) flow/common/synth.tcl flow/$(LEVEL)/config.mk
	@mkdir -p $(BUILD)
	/usr/bin/time -f '%e s %M kB' -o $(BUILD)/1_synth.time yosys -q -l $(BUILD)/1_synth.log -c flow/common/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/$(LEVEL)/floorplan.tcl flow/common/load.tcl flow/common/pins.tcl
	/usr/bin/time -f '%e s %M kB' -o $(BUILD)/2_floorplan.time $(OPENROAD) -log $(BUILD)/2_floorplan.log flow/$(LEVEL)/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/common/scan.tcl
	/usr/bin/time -f '%e s %M kB' -o $(BUILD)/3_scan.time $(OPENROAD) -log $(BUILD)/3_scan.log flow/common/scan.tcl

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb flow/$(LEVEL)/pdn.tcl
	/usr/bin/time -f '%e s %M kB' -o $(BUILD)/4_pdn.time $(OPENROAD) -log $(BUILD)/4_pdn.log flow/$(LEVEL)/pdn.tcl

$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb flow/common/place.tcl flow/common/constraints.tcl $(SDC_FUNC)
	/usr/bin/time -f '%e s %M kB' -o $(BUILD)/5_place.time $(OPENROAD) -log $(BUILD)/5_place.log flow/common/place.tcl

clean:
	rm -rf $(BUILD)

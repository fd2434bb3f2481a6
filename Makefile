include tools/tools.mk
include flow/config.mk

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
export SYNTH_DIR FLOW_DIR RTL_FILES SYNTH_NETLIST

.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid scan place check-layout test-check-layout clean-flow clean-synth FORCE
all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
grid: $(FLOW_DIR)/2_power_grid.odb
scan: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/4_place.odb

# A stage is redone when the content of its inputs or settings changes, not their dates: the
# stamp file is rewritten only when the digest of its inputs differs from the one it holds.
stamp = mkdir -p $(@D) && { sha256sum $(1) && printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new && \
        { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

KIT_VARIABLES = SYNTHESIS_VERSION LAYOUT_VERSION DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES \
                LAYER_PARASITICS_FILE DONT_USE_CELLS CLOCK_GATE_CELL
SYNTH_VARIABLES = SYNTHESIS_VERSION DESIGN_NAME SYNTH_LIB_FILES SYNTH_DONT_USE_CELLS TECH_LEF SC_LEF \
                  ADDITIONAL_LEFS CLOCK_GATE_CELL
FLOORPLAN_VARIABLES = $(KIT_VARIABLES) BANK_MACRO BUFFER_MACRO SCAN_SWAP_MAP CORE_UTILIZATION \
                      CORE_ASPECT_RATIO CORE_MARGIN DIE_AREA CORE_AREA PLACE_SITE MACRO_PLACE_HALO \
                      BANK_PAIR_ORDER BANK_CHANNEL BANK_PAIR_GAP BANK_ROW_WEST_SHARE BUFFER_GAP IO_PLACER_H IO_PLACER_V \
                      IO_PIN_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GRID_VARIABLES = $(KIT_VARIABLES) $(sort $(filter PDN_%,$(.VARIABLES)))
SCAN_VARIABLES = $(KIT_VARIABLES) SCAN_SWAP_MAP SCAN_ENABLE_PORT
PLACE_VARIABLES = $(KIT_VARIABLES) $(sort $(filter SCAN_%,$(.VARIABLES))) PLACE_DENSITY GPL_TIMING_DRIVEN \
                  SETUP_SLACK_MARGIN TNS_END_PERCENT REPAIR_DESIGN_ARGS REGION_DENSITY_BUDGET \
                  ROUTING_LAYER_ADJUSTMENT BANK_MACRO BUFFER_MACRO FANOUT_CAP FANOUT_CAP_UNITS

$(SYNTH_DIR)/synth.inputs: $(RTL_FILES) FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(SYNTH_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),$(SYNTH_VARIABLES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@echo "synthesis: $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTHESIS_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -hE '$(SYNTHESIS_SUMMARY)' $(SYNTH_DIR)/synth.log || true

# layout stages, each saving its database under FLOW_DIR
define layout_stage
$(FLOW_DIR)/$(1).inputs: $(2) FORCE
	@$$(call stamp,$(2) flow/common.tcl $(SDC_FILE) /opt/signoff/sdc.tcl,$(3))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@echo "$(1): log in $(FLOW_DIR)/logs/$(1).log"
	@mkdir -p $(FLOW_DIR)/logs
	@/usr/bin/time -f "$(1): %e s elapsed, %U s user, %M kB" -o $(FLOW_DIR)/logs/$(1).time \
	  $(LAYOUT_RUN) $(firstword $(2)) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@cat $(FLOW_DIR)/logs/$(1).time
	@grep -hE '$(LAYOUT_SUMMARY)' $(FLOW_DIR)/logs/$(1).log || true
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl $(SYNTH_NETLIST),$(FLOORPLAN_VARIABLES)))
$(eval $(call layout_stage,2_power_grid,flow/power_grid.tcl $(FLOW_DIR)/1_floorplan.odb,$(GRID_VARIABLES)))
$(eval $(call layout_stage,3_scan_swap,flow/scan_swap.tcl $(FLOW_DIR)/2_power_grid.odb,$(SCAN_VARIABLES)))
$(eval $(call layout_stage,4_place,flow/place.tcl flow/register_clone.tcl flow/scan_stitch.tcl $(FLOW_DIR)/3_scan_swap.odb,$(PLACE_VARIABLES)))

# floorplan and scan targets held against the placed design
check-layout: $(FLOW_DIR)/4_place.odb
	@CHECK_START_DB=$(FLOW_DIR)/3_scan_swap.odb CHECK_DB=$(FLOW_DIR)/4_place.odb $(LAYOUT_RUN) flow/check_layout.tcl

# the same check must fail on a layout broken on purpose, in each of these checks
BAD_LAYOUT_FAILS = utilization macro_orientation macro_positions keepouts pin_sides signal_layers pin_layers \
                   supply_layers scan_chains scan_coverage scan_balance scan_enable_tree
BAD_DIR = $(BUILD)/flow-bad
test-check-layout: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(BAD_DIR)
	@BAD_START_DB=$(BAD_DIR)/3_scan_swap.odb BAD_DB=$(BAD_DIR)/4_place.odb \
	  $(LAYOUT_RUN) tests/cases/bad_layout.tcl > $(BAD_DIR)/bad_layout.log 2>&1 || { tail -n 20 $(BAD_DIR)/bad_layout.log; exit 1; }
	@if CHECK_START_DB=$(BAD_DIR)/3_scan_swap.odb CHECK_DB=$(BAD_DIR)/4_place.odb MAX_ROUTING_LAYER=TopMetal1 \
	  $(LAYOUT_RUN) flow/check_layout.tcl > $(BAD_DIR)/check.log 2>&1; then \
	  echo "the layout check passed a broken layout"; exit 1; fi
	@grep "^FAIL" $(BAD_DIR)/check.log
	@for name in $(BAD_LAYOUT_FAILS); do grep -q "^FAIL $$name:" $(BAD_DIR)/check.log || \
	  { echo "the layout check missed the broken $$name"; exit 1; }; done
	@echo "the layout check failed the broken layout in each of: $(BAD_LAYOUT_FAILS)"

clean-flow:
	rm -rf $(FLOW_DIR)

clean-synth:
	rm -rf $(SYNTH_DIR)

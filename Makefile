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
.PHONY: all synth floorplan grid scan place cts route final gds check-layout check-fanout test-check-layout clean-flow clean-synth FORCE
all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
grid: $(FLOW_DIR)/2_power_grid.odb
scan: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/7_route.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/layout.png

# A stage is redone when the content of its inputs or settings changes, not their dates: the
# stamp file is rewritten only when the digest of its inputs differs from the one it holds. Each
# shell writes a digest of its own (suffixed with its process id) and renames it into place, since
# parallel makes (the own checks, CI's lanes) may renew one stamp at the same time.
stamp = mkdir -p $(@D) && { sha256sum $(1) && printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new.$$$$ && \
        { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@; }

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
                  SETUP_SLACK_MARGIN TNS_END_PERCENT REPAIR_DESIGN_ARGS SLEW_MARGIN REGION_DENSITY_BUDGET \
                  ROUTING_LAYER_ADJUSTMENT BANK_MACRO BUFFER_MACRO FANOUT_CAP FANOUT_CAP_UNITS
SCENE_VARIABLES = $(KIT_VARIABLES) FAST_LIB_FILES SHIFT_SDC_FILE LAYOUT_SETTINGS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                  REPAIR_DESIGN_ARGS SLEW_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
CTS_VARIABLES = $(SCENE_VARIABLES) $(sort $(filter CTS_% SRAM_CLOCK_%,$(.VARIABLES))) CASE_ANALYSIS_PORTS \
                CLOCK_SPREAD_SKIP_PORTS
GLOBAL_ROUTE_VARIABLES = $(SCENE_VARIABLES) GLOBAL_ROUTE_LAYER_ADJUSTMENTS DETAILED_ROUTE_MIN_SLACK ANTENNA_DIODE_CELL \
                         ANTENNA_RATIO_MARGIN
ROUTE_VARIABLES = $(SCENE_VARIABLES) DETAILED_ROUTE_END_ITERATION ROUTED_HOLD_SLACK_MARGIN EXTRACTION_RULES \
                  EXTRACTION_CAP_SCALE_SLOW EXTRACTION_CAP_SCALE_FAST
FINAL_VARIABLES = $(SCENE_VARIABLES) FILL_CELLS EXTRACTION_RULES EXTRACTION_CAP_SCALE_SLOW EXTRACTION_CAP_SCALE_FAST
GDS_VARIABLES = KLAYOUT_VERSION KLAYOUT_TECH_FILE KLAYOUT_LAYER_MAP TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES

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
SCENE_INPUTS = flow/scenes.tcl $(SHIFT_SDC_FILE) $(LAYOUT_SETTINGS)
$(eval $(call layout_stage,5_cts,flow/cts.tcl $(SCENE_INPUTS) $(FLOW_DIR)/4_place.odb,$(CTS_VARIABLES)))
$(eval $(call layout_stage,6_global_route,flow/global_route.tcl $(SCENE_INPUTS) $(FLOW_DIR)/5_cts.odb,$(GLOBAL_ROUTE_VARIABLES)))
$(eval $(call layout_stage,7_route,flow/route.tcl $(SCENE_INPUTS) $(FLOW_DIR)/6_global_route.odb,$(ROUTE_VARIABLES)))
$(eval $(call layout_stage,final,flow/finish.tcl $(SCENE_INPUTS) $(FLOW_DIR)/7_route.odb,$(FINAL_VARIABLES)))

# GDS streamed from the final DEF with the cells' and SRAMs' layouts, and a picture of the layout
KLAYOUT_VERSION := $(shell klayout -v 2>&1 | head -n 1)
$(FLOW_DIR)/final.gds.inputs: flow/stream_gds.py $(FLOW_DIR)/final.odb FORCE
	@$(call stamp,flow/stream_gds.py $(FLOW_DIR)/final.def $(KLAYOUT_TECH_FILE) $(KLAYOUT_LAYER_MAP) $(GDS_FILES),$(GDS_VARIABLES))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.gds.inputs
	@echo "gds: log in $(FLOW_DIR)/logs/gds.log"
	@/usr/bin/time -f "gds: %e s elapsed, %U s user, %M kB" -o $(FLOW_DIR)/logs/gds.time \
	  klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ \
	  > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@cat $(FLOW_DIR)/logs/gds.time
	@grep -h "^vias\|^cells\|^pins\|^stream" $(FLOW_DIR)/logs/gds.log || true

$(FLOW_DIR)/layout.png: flow/picture.tcl $(FLOW_DIR)/final.odb
	@PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@ls -l $@

# hand-off views from the final database; the LEF and the Liberty models are also committed under
# views/ (make update-views), where sign-off compares them with the ones built here
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DB = $(FLOW_DIR)/final.odb
VIEW_NAME = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEWS_LIBERTY = $(VIEW_NAME)_$(SLOW_CORNER).lib $(VIEW_NAME)_$(FAST_CORNER).lib
VIEWS_SPEF = $(VIEW_NAME)_$(SLOW_CORNER).spef $(VIEW_NAME)_$(FAST_CORNER).spef
VIEWS_SDC = $(VIEW_NAME)_func.sdc $(VIEW_NAME)_shift.sdc
VIEWS = $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)
.PHONY: views update-views

views: $(VIEWS)
	@ls -l $(VIEWS)

update-views: $(VIEW_NAME).lef $(VIEWS_LIBERTY)
	@mkdir -p views
	cp $^ views/

$(VIEW_NAME).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).v: checks/write_netlist.tcl $(VIEWS_DB)
	@mkdir -p $(VIEWS_WORK)
	@NETLIST_DB=$(VIEWS_DB) NETLIST_OUT=$@ $(LAYOUT_RUN) checks/write_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/netlist.log; exit 1; }

$(VIEW_NAME).lef: flow/views/abstract.tcl flow/views/abstract.py $(VIEWS_DB) $(TECH_LEF)
	@mkdir -p $(VIEWS_WORK)
	@VIEWS_DB=$(VIEWS_DB) VIEWS_RAW_LEF=$(VIEWS_WORK)/abstract.lef $(LAYOUT_RUN) flow/views/abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@python3 flow/views/abstract.py $(VIEWS_WORK)/abstract.lef $(TECH_LEF) $@

# The models are written from the functional constraints without their driving cells, which the
# model would otherwise count into every arc from the clock port.
$(VIEWS_WORK)/func_undriven.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! cmp -s $< $@ || { echo "$<: no set_driving_cell to leave out"; rm $@; exit 1; }

# each corner in a session of its own: $(call view_corner,CORNER,SETTINGS), SETTINGS being the
# prefix of the corner's settings (SLOW for SLOW_LIB_FILES)
define view_corner
$(VIEW_NAME)_$$($(2)_CORNER).spef: $(VIEWS_DB)
	@mkdir -p $$(@D)
	cp $(FLOW_DIR)/final_$(1).spef $$@

$(VIEW_NAME)_$$($(2)_CORNER).lib: flow/views/timing_model.tcl $(VIEWS_DB) $(VIEW_NAME)_$$($(2)_CORNER).spef \
                                  $(VIEWS_WORK)/func_undriven.sdc $$($(2)_LIB_FILES)
	@VIEWS_CORNER=$$($(2)_CORNER) VIEWS_LIB_FILES="$$($(2)_LIB_FILES)" VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_SPEF=$(VIEW_NAME)_$$($(2)_CORNER).spef VIEWS_SDC=$(VIEWS_WORK)/func_undriven.sdc VIEWS_LIBERTY=$$@ \
	  $(LAYOUT_RUN) flow/views/timing_model.tcl > $(VIEWS_WORK)/liberty_$(1).log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/liberty_$(1).log; exit 1; }

$(VIEWS_WORK)/insertion_func_$(1).txt: MODE_SDC = $(SDC_FILE)
$(VIEWS_WORK)/insertion_shift_$(1).txt: MODE_SDC = $(SHIFT_SDC_FILE)
$(VIEWS_WORK)/insertion_func_$(1).txt: $(SDC_FILE)
$(VIEWS_WORK)/insertion_shift_$(1).txt: $(SHIFT_SDC_FILE)
$(VIEWS_WORK)/insertion_%_$(1).txt: flow/views/insertion.tcl $(VIEWS_DB) $(VIEW_NAME)_$$($(2)_CORNER).spef \
                                    /opt/signoff/sdc.tcl $$($(2)_LIB_FILES)
	@mkdir -p $$(@D)
	@VIEWS_LIB_FILES="$$($(2)_LIB_FILES)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEW_NAME)_$$($(2)_CORNER).spef \
	  VIEWS_SDC=$$(MODE_SDC) VIEWS_INSERTION=$$@ $(LAYOUT_RUN) flow/views/insertion.tcl \
	  > $(VIEWS_WORK)/insertion_$$*_$(1).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/insertion_$$*_$(1).log; exit 1; }
endef
$(eval $(call view_corner,slow,SLOW))
$(eval $(call view_corner,fast,FAST))

# constraints for the chip, one file a mode, with the insertion of both corners, slow first
$(VIEW_NAME)_func.sdc: MODE_SDC = $(SDC_FILE)
$(VIEW_NAME)_shift.sdc: MODE_SDC = $(SHIFT_SDC_FILE)
$(VIEW_NAME)_func.sdc: $(SDC_FILE)
$(VIEW_NAME)_shift.sdc: $(SHIFT_SDC_FILE)
$(VIEW_NAME)_%.sdc: flow/views/handoff_sdc.tcl $(VIEWS_DB) $(VIEWS_WORK)/insertion_%_slow.txt $(VIEWS_WORK)/insertion_%_fast.txt
	@VIEWS_LIB_FILES="$(SLOW_LIB_FILES)" VIEWS_DB=$(VIEWS_DB) VIEWS_SDC_SOURCE=$(MODE_SDC) \
	  VIEWS_INSERTIONS="slow $(VIEWS_WORK)/insertion_$*_slow.txt fast $(VIEWS_WORK)/insertion_$*_fast.txt" \
	  VIEWS_HANDOFF_SDC=$@ $(LAYOUT_RUN) flow/views/handoff_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# floorplan and scan targets held against the placed design
check-layout: $(FLOW_DIR)/4_place.odb
	@CHECK_START_DB=$(FLOW_DIR)/3_scan_swap.odb CHECK_DB=$(FLOW_DIR)/4_place.odb $(LAYOUT_RUN) flow/check_layout.tcl

# the fanout cap again on the routed database, after the clock tree, repair and register copies
check-fanout: $(FLOW_DIR)/final.odb
	@CHECK_ONLY=fanout CHECK_DB=$(FLOW_DIR)/final.odb $(LAYOUT_RUN) flow/check_layout.tcl

# the same check must fail on a layout broken on purpose, in each of these checks
BAD_LAYOUT_FAILS = utilization macro_orientation macro_positions keepouts pin_sides signal_layers pin_layers \
                   supply_layers scan_chains scan_coverage scan_balance scan_enable_tree fanout_cap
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

# Clock skew between flops behind register gates and flops on leaf buffers of the same unit, on the
# routed database with each corner's parasitics (written by the final stage), a session a corner.
# The plan (section "Register clock gating (release 1.1)") asks both kinds to keep the skew of
# release 1.0, whose sign-off clock skew was 0.221 ns (runs/release-1.0.rst).
CLOCK_SPREAD_DIR = $(BUILD)/checks/clock_spread
CLOCK_SPREAD_LIMIT_NS = 0.221
CLOCK_SPREAD_READINGS = $(CLOCK_SPREAD_DIR)/slow.tsv $(CLOCK_SPREAD_DIR)/fast.tsv
clock_spread_judge = python3 checks/clock_spread.py --limit $(CLOCK_SPREAD_LIMIT_NS) $(1)
.PHONY: check-clock-spread test-check-clock-spread

define clock_spread_corner
$(CLOCK_SPREAD_DIR)/$(1).tsv: THREADS = $(CHECK_THREADS)
$(CLOCK_SPREAD_DIR)/$(1).tsv: checks/clock_spread.tcl $(FLOW_DIR)/final.odb $(SDC_FILE) $$($(2)_LIB_FILES)
	@mkdir -p $$(@D)
	@CHECK_LIB_FILES="$$($(2)_LIB_FILES)" CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final_$(1).spef \
	  CHECK_SDC=$(SDC_FILE) CHECK_CORNER=$(1) CHECK_OUT=$$@ $$(LAYOUT_RUN) checks/clock_spread.tcl \
	  > $$(@D)/$(1).log 2>&1 || { tail -n 20 $$(@D)/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call clock_spread_corner,slow,SLOW))
$(eval $(call clock_spread_corner,fast,FAST))

check-clock-spread: checks/clock_spread.py $(CLOCK_SPREAD_READINGS)
	@$(call clock_spread_judge,--report $(CLOCK_SPREAD_DIR)/report.txt $(CLOCK_SPREAD_READINGS))

# the same judgement must fail where the gated flops of u_engine0 come 0.3 ns late at the slow corner
test-check-clock-spread: checks/clock_spread.py $(CLOCK_SPREAD_READINGS)
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "register" && $$4 == "u_engine0" && $$5 == "gates" \
	  { $$7 += 0.3; $$8 += 0.3 } { print }' $(CLOCK_SPREAD_DIR)/slow.tsv > $(CLOCK_SPREAD_DIR)/bad_slow.tsv
	@if $(call clock_spread_judge,$(CLOCK_SPREAD_DIR)/bad_slow.tsv $(CLOCK_SPREAD_DIR)/fast.tsv) \
	  > $(CLOCK_SPREAD_DIR)/bad.log 2>&1; then echo "check-clock-spread passed late gated flops"; exit 1; fi
	@grep "^FAIL" $(CLOCK_SPREAD_DIR)/bad.log
	@grep -q "^FAIL clk slow u_engine0:" $(CLOCK_SPREAD_DIR)/bad.log || \
	  { echo "check-clock-spread failed, but not on u_engine0"; exit 1; }
	@echo "check-clock-spread failed the late gated flops of u_engine0, as it must"

clean-flow:
	rm -rf $(FLOW_DIR)

clean-synth:
	rm -rf $(SYNTH_DIR)

# project checks beside sign-off, each written under CHECK_DIR
CHECK_DIR = $(BUILD)/checks
STDCELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(SRAM_DIR)/verilog/$(BUFFER_MACRO).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/$(BANK_MACRO).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
timed = /usr/bin/time -f "$(1): %e s elapsed" -o $(CHECK_DIR)/$(1).time
.PHONY: equivalence equivalence-synth equivalence-layout test-equivalence xcheck test-xcheck scan-flush test-scan-flush \
        scan-capture test-scan-capture

# layout databases as netlists
$(CHECK_DIR)/netlist/%.v: THREADS = $(CHECK_THREADS)
$(CHECK_DIR)/netlist/%.v: $(FLOW_DIR)/%.odb
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) checks/write_netlist.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -n 20 $(@D)/$*.log; exit 1; }

# equivalence of the last netlist of the flow to the RTL, in two proofs: the synthesized netlist against
# the RTL, and the layout's netlist (scan, register copies, buffers) against the synthesized one
EQUIVALENCE_STAGE ?= final
equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(SYNTH_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@$(call timed,equivalence-synth) $(call equivalence_rtl,$(SYNTH_NETLIST),$(CHECK_DIR)/equivalence/synth); \
	  status=$$?; cat $(CHECK_DIR)/equivalence-synth.time; exit $$status

equivalence-layout: $(CHECK_DIR)/netlist/$(EQUIVALENCE_STAGE).v $(SYNTH_NETLIST)
	@$(call timed,equivalence-layout) $(call equivalence_layout,$(SYNTH_NETLIST),$<,$(CHECK_DIR)/equivalence/$(EQUIVALENCE_STAGE)); \
	  status=$$?; cat $(CHECK_DIR)/equivalence-layout.time; exit $$status

# each proof must fail on a copy of its netlist whose status_pass output is inverted
test-equivalence: $(SYNTH_NETLIST) $(CHECK_DIR)/netlist/$(EQUIVALENCE_STAGE).v
	@mkdir -p $(CHECK_DIR)/equivalence-bad
	@for netlist in $(SYNTH_NETLIST) $(CHECK_DIR)/netlist/$(EQUIVALENCE_STAGE).v; do \
	  sed -f tests/equivalence/invert_output.sed $$netlist > $(CHECK_DIR)/equivalence-bad/$$(basename $$netlist); \
	  ! cmp -s $$netlist $(CHECK_DIR)/equivalence-bad/$$(basename $$netlist) || \
	    { echo "test-equivalence: $$netlist was not changed"; exit 1; }; done
	@if $(call equivalence_rtl,$(CHECK_DIR)/equivalence-bad/$(notdir $(SYNTH_NETLIST)),$(CHECK_DIR)/equivalence-bad/rtl); then \
	  echo "equivalence passed a synthesized netlist with an inverted output"; exit 1; fi
	@if $(call equivalence_layout,$(SYNTH_NETLIST),$(CHECK_DIR)/equivalence-bad/$(EQUIVALENCE_STAGE).v,$(CHECK_DIR)/equivalence-bad/layout); then \
	  echo "equivalence passed a layout netlist with an inverted output"; exit 1; fi
	@echo "equivalence failed both netlists with an inverted output, as it must"

# four-state start of the RTL: no control output unknown once the resets have acted
XCHECK_FILES = $(STDCELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tests/xcheck/tdec_xcheck_tb.sv \
               tests/xcheck/tdec_gate_watch.sv $(XCHECK_EXTRA)
xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call timed,xcheck) $(call simulate,tdec_xcheck_tb,$(XCHECK_FILES)) > $(CHECK_DIR)/xcheck/xcheck.log 2>&1; \
	  status=$$?; grep -h "^XCHECK" $(CHECK_DIR)/xcheck/xcheck.log | tail -n 25; cat $(CHECK_DIR)/xcheck.time; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(CHECK_DIR)/xcheck/xcheck.log

# the same run with the pass-through reset left out must fail, and so must a run in which the
# crossbar's sequencer state has no reset, which leaves the crossbar gate's enable unknown
XCHECK_FAULT = $(RTL_DIR)/tdec_crossbar_setup.sv
XCHECK_FAULT_GATE = u_gate_xbar
XCHECK_FAULT_FILES = $(patsubst $(XCHECK_FAULT),$(CHECK_DIR)/xcheck/$(notdir $(XCHECK_FAULT)),$(XCHECK_FILES))
test-xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@if $(call simulate,tdec_xcheck_tb,$(XCHECK_FILES) +skip_reset=axi) > $(CHECK_DIR)/xcheck/bad.log 2>&1; then \
	  echo "xcheck passed a run without the pass-through reset"; exit 1; fi
	@grep -h "^XCHECK unknown" $(CHECK_DIR)/xcheck/bad.log | head -n 3
	@grep -h "XCHECK FAIL" $(CHECK_DIR)/xcheck/bad.log
	@echo "xcheck failed the run without the pass-through reset, as it must"
	@sed -f tests/xcheck/unreset_enable.sed $(XCHECK_FAULT) > $(CHECK_DIR)/xcheck/$(notdir $(XCHECK_FAULT))
	@! cmp -s $(XCHECK_FAULT) $(CHECK_DIR)/xcheck/$(notdir $(XCHECK_FAULT)) || \
	  { echo "test-xcheck: $(XCHECK_FAULT) was not changed"; exit 1; }
	@if $(call simulate,tdec_xcheck_tb,$(XCHECK_FAULT_FILES)) > $(CHECK_DIR)/xcheck/unreset.log 2>&1; then \
	  echo "xcheck passed a clock gate enable without reset"; exit 1; fi
	@grep -q "^XCHECK unknown clock gate .*\.$(XCHECK_FAULT_GATE):" $(CHECK_DIR)/xcheck/unreset.log || \
	  { echo "xcheck did not name $(XCHECK_FAULT_GATE)"; exit 1; }
	@grep -h "^XCHECK unknown clock gate" $(CHECK_DIR)/xcheck/unreset.log | head -n 3
	@grep -h "XCHECK FAIL" $(CHECK_DIR)/xcheck/unreset.log
	@echo "xcheck failed the run with the crossbar's sequencer state left without reset, as it must"

# scan shift through every chain of a layout, with the chain lengths of the scan report
SCAN_STAGE ?= final
SCAN_REPORT ?= $(FLOW_DIR)/reports/4_place_scan.rpt
SCAN_NETLIST ?= $(CHECK_DIR)/netlist/$(SCAN_STAGE).v
SCAN_MODELS = $(CHECK_DIR)/scan/cells.v tests/scan/sg13g2_slgcp_1.v $(SRAM_MODELS)
scan_lengths = $(shell awk '/^chain / {printf "+length%d=%d ", $$2, $$4}' $(SCAN_REPORT))

$(CHECK_DIR)/scan/cells.v: $(firstword $(SLOW_LIB_FILES))
	@mkdir -p $(@D)
	@$(call cell_models,$(firstword $(SLOW_LIB_FILES)),$@) > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }

scan-flush: $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECK_DIR)/scan/cells.v
	@$(call timed,scan-flush) $(call simulate_netlist,tdec_scan_tb,$(SCAN_MODELS) $(SCAN_NETLIST) \
	  tests/scan/tdec_scan_tb.sv $(scan_lengths)) > $(CHECK_DIR)/scan/flush.log 2>&1; \
	  status=$$?; grep -h "^SCAN" $(CHECK_DIR)/scan/flush.log | tail -n 20; cat $(CHECK_DIR)/scan-flush.time; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(CHECK_DIR)/scan/flush.log

# the same run on a copy with one scan input tied low must fail
test-scan-flush: $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECK_DIR)/scan/cells.v
	@sed -f tests/scan/broken_chain.sed $(SCAN_NETLIST) > $(CHECK_DIR)/scan/broken.v
	@! cmp -s $(SCAN_NETLIST) $(CHECK_DIR)/scan/broken.v || { echo "test-scan-flush: the netlist was not broken"; exit 1; }
	@if $(call simulate_netlist,tdec_scan_tb,$(SCAN_MODELS) $(CHECK_DIR)/scan/broken.v tests/scan/tdec_scan_tb.sv \
	  $(scan_lengths)) > $(CHECK_DIR)/scan/broken.log 2>&1; then \
	  echo "scan-flush passed a broken chain"; exit 1; fi
	@grep -h "^SCAN chain" $(CHECK_DIR)/scan/broken.log | grep -v " 0 wrong" | head -n 5
	@grep -h "SCAN FAIL" $(CHECK_DIR)/scan/broken.log
	@echo "scan-flush failed the broken chain, as it must"

# one capture pulse in test mode after a shift: a clock gate with GATE 0 must hold its flops and
# one with GATE 1 must load them; a netlist without scan (CAPTURE_DEPOSIT=1) is loaded by forcing
# every flop's D instead of shifting
CAPTURE_DIR = $(CHECK_DIR)/capture
capture_map = python3 checks/capture_map.py $(1) $(2) --models $(CHECK_DIR)/scan/cells.v tests/scan/sg13g2_slgcp_1.v \
              --gate-cell $(CLOCK_GATE_CELL) $(if $(CAPTURE_DEPOSIT),--deposit) > $(2:.sv=.log) 2>&1; \
              status=$$?; cat $(2:.sv=.log); test $$status -eq 0
capture_loading = $(if $(CAPTURE_DEPOSIT),+deposit,$(scan_lengths))
capture_inputs = $(SCAN_NETLIST) $(if $(CAPTURE_DEPOSIT),,$(SCAN_REPORT)) $(CHECK_DIR)/scan/cells.v

scan-capture: $(capture_inputs)
	@mkdir -p $(CAPTURE_DIR)
	@$(call capture_map,$(SCAN_NETLIST),$(CAPTURE_DIR)/map.sv)
	@$(call timed,scan-capture) $(call simulate_netlist,tdec_capture_tb,$(SCAN_MODELS) $(SCAN_NETLIST) \
	  $(CAPTURE_DIR)/map.sv tests/scan/tdec_capture_tb.sv $(capture_loading)) > $(CAPTURE_DIR)/capture.log 2>&1; \
	  status=$$?; grep -h "^CAPTURE" $(CAPTURE_DIR)/capture.log | tail -n 20; cat $(CHECK_DIR)/scan-capture.time; \
	  test $$status -eq 0 && grep -q "^CAPTURE PASS" $(CAPTURE_DIR)/capture.log

# the same run on a copy whose gates take SCE from test_mode, as in release 1.0, must fail at a
# gate with GATE 0
test-scan-capture: $(capture_inputs)
	@mkdir -p $(CAPTURE_DIR)
	@sed -f tests/scan/sce_on_test_mode.sed $(SCAN_NETLIST) > $(CAPTURE_DIR)/sce_on_test_mode.v
	@! cmp -s $(SCAN_NETLIST) $(CAPTURE_DIR)/sce_on_test_mode.v || \
	  { echo "test-scan-capture: no SCE pin was moved to test_mode"; exit 1; }
	@$(call capture_map,$(CAPTURE_DIR)/sce_on_test_mode.v,$(CAPTURE_DIR)/sce_on_test_mode_map.sv)
	@if $(call simulate_netlist,tdec_capture_tb,$(SCAN_MODELS) $(CAPTURE_DIR)/sce_on_test_mode.v \
	  $(CAPTURE_DIR)/sce_on_test_mode_map.sv tests/scan/tdec_capture_tb.sv $(capture_loading)) \
	  > $(CAPTURE_DIR)/sce_on_test_mode.log 2>&1; then \
	  echo "scan-capture passed gates whose SCE is on test_mode"; exit 1; fi
	@grep -q "^CAPTURE wrong: .* with GATE 0" $(CAPTURE_DIR)/sce_on_test_mode.log || \
	  { echo "scan-capture failed, but at no gate with GATE 0"; tail -n 5 $(CAPTURE_DIR)/sce_on_test_mode.log; exit 1; }
	@grep -h "^CAPTURE wrong" $(CAPTURE_DIR)/sce_on_test_mode.log | head -n 3
	@grep -h "^CAPTURE GATE\|CAPTURE FAIL" $(CAPTURE_DIR)/sce_on_test_mode.log
	@echo "scan-capture failed the gates whose SCE is on test_mode, as it must"

# the views read back: the block placed from its abstract and timing model in a minimal top, against
# its own flat reading of the final netlist and the corner's parasitics, both under the hand-off
# constraints; the readings run on the checks' threads, a session a corner
VIEWS_CHECK_DIR = $(CHECK_DIR)/views
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/tdec/report.json
VIEWS_CHECK_SDC = $(VIEW_NAME)_func.sdc
VIEWS_READINGS = $(foreach corner,slow fast,$(VIEWS_CHECK_DIR)/top_$(corner).txt $(VIEWS_CHECK_DIR)/flat_$(corner).txt)
views_compare = python3 checks/views/compare.py --sdc $(VIEWS_CHECK_SDC) \
                --tolerance $(VIEWS_INPUT_TOLERANCE) $(VIEWS_OUTPUT_TOLERANCE) --signoff $(SIGNOFF_REPORT) \
                --corner slow $(1) $(VIEWS_CHECK_DIR)/flat_slow.txt \
                --corner fast $(VIEWS_CHECK_DIR)/top_fast.txt $(VIEWS_CHECK_DIR)/flat_fast.txt
# the top's reading: $(call views_top,SETTINGS,MODEL,CORNER,OUT), SETTINGS as in view_corner
views_top = CHECK_LEF=$(VIEW_NAME).lef CHECK_LIB_FILES="$(firstword $($(1)_LIB_FILES)) $(2)" CHECK_CORNER=$(3) \
            CHECK_SDC=$(VIEWS_CHECK_SDC) CHECK_WORK=$(dir $(4)) CHECK_OUT=$(4) $(LAYOUT_RUN) checks/views/top.tcl
.PHONY: check-views test-check-views

$(VIEWS_CHECK_DIR)/%.txt: THREADS = $(CHECK_THREADS)

define views_check_corner
$(VIEWS_CHECK_DIR)/flat_$(1).txt: checks/views/flat.tcl checks/views/ports.tcl $(VIEW_NAME).v \
                                  $(VIEW_NAME)_$$($(2)_CORNER).spef $(VIEWS_CHECK_SDC) $$($(2)_LIB_FILES)
	@mkdir -p $$(@D)
	@CHECK_LIB_FILES="$$($(2)_LIB_FILES)" CHECK_NETLIST=$(VIEW_NAME).v CHECK_SPEF=$(VIEW_NAME)_$$($(2)_CORNER).spef \
	  CHECK_CORNER=$(1) CHECK_SDC=$(VIEWS_CHECK_SDC) CHECK_OUT=$$@ $$(LAYOUT_RUN) checks/views/flat.tcl \
	  > $$(@D)/flat_$(1).log 2>&1 || { tail -n 20 $$(@D)/flat_$(1).log; exit 1; }

$(VIEWS_CHECK_DIR)/top_$(1).txt: checks/views/top.tcl checks/views/ports.tcl $(VIEW_NAME).lef \
                                 $(VIEW_NAME)_$$($(2)_CORNER).lib $(VIEWS_CHECK_SDC) $$(firstword $$($(2)_LIB_FILES))
	@mkdir -p $$(@D)
	@$$(call views_top,$(2),$(VIEW_NAME)_$$($(2)_CORNER).lib,$(1),$$@) > $$(@D)/top_$(1).log 2>&1 || \
	  { tail -n 20 $$(@D)/top_$(1).log; exit 1; }
endef
$(eval $(call views_check_corner,slow,SLOW))
$(eval $(call views_check_corner,fast,FAST))

check-views: checks/views/compare.py $(VIEWS_READINGS)
	@$(call views_compare,$(VIEWS_CHECK_DIR)/top_slow.txt) > $(VIEWS_CHECK_DIR)/check.log; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/check.log; exit $$status

# the same check on a slow model whose first clock-to-output arc is 0.2 ns late must fail on that port
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)/bad
test-check-views: THREADS = $(CHECK_THREADS)
test-check-views: checks/views/compare.py tests/views/late_arc.py $(VIEWS_READINGS)
	@mkdir -p $(VIEWS_BAD_DIR)
	@python3 tests/views/late_arc.py $(VIEW_NAME)_$(SLOW_CORNER).lib 0.2 $(VIEWS_BAD_DIR)/$(DESIGN_NAME)_$(SLOW_CORNER).lib \
	  > $(VIEWS_BAD_DIR)/late_arc.txt
	@cat $(VIEWS_BAD_DIR)/late_arc.txt
	@$(call views_top,SLOW,$(VIEWS_BAD_DIR)/$(DESIGN_NAME)_$(SLOW_CORNER).lib,slow,$(VIEWS_BAD_DIR)/top_slow.txt) \
	  > $(VIEWS_BAD_DIR)/top_slow.log 2>&1 || { tail -n 20 $(VIEWS_BAD_DIR)/top_slow.log; exit 1; }
	@$(call views_compare,$(VIEWS_BAD_DIR)/top_slow.txt) > $(VIEWS_BAD_DIR)/check.log; \
	  status=$$?; grep "^FAIL\|^VIEWS" $(VIEWS_BAD_DIR)/check.log; \
	  if [ $$status -ne 1 ]; then echo "check-views did not fail the late arc (exit $$status)"; exit 1; fi; \
	  port=$$(awk '{print $$2}' $(VIEWS_BAD_DIR)/late_arc.txt); \
	  grep -qF "FAIL slow: $$port setup differs" $(VIEWS_BAD_DIR)/check.log || \
	    { echo "check-views failed, but not on $$port"; exit 1; }
	@echo "check-views failed the late arc, as it must"

# power and static drop in scan shift: the activity of random data shifting through every chain of
# the routed netlist, then power at the typical corner and the drop with sign-off's feed points
SHIFT_DIR = $(CHECK_DIR)/shift_power
SHIFT_PERIOD_NS = 40
SHIFT_WINDOW_CYCLES ?= 2048
SHIFT_FEED_POINTS ?= signoff/tdec.power.toml
SHIFT_DROP_LIMIT_PCT := $(shell awk '$$1 == "ir_drop_pct" {print $$3}' signoff/tdec.limits.toml)
# the bench fills the chains for the longest chain and 8 cycles more, and the window starts a quarter
# period before the next rising edge
shift_window_from = $(shell awk '/^chain / && $$4 > longest {longest = $$4} \
                      END {print $(SHIFT_PERIOD_NS) * (longest + 8) + $(SHIFT_PERIOD_NS) / 4}' $(SCAN_REPORT))
shift_power_run = env SHIFT_ACTIVITY=$(SHIFT_DIR)/shift.saif SHIFT_ACTIVITY_SCOPE=tdec_scan_tb.dut \
                      SHIFT_WINDOW_CYCLES=$(SHIFT_WINDOW_CYCLES) SHIFT_PERIOD_NS=$(SHIFT_PERIOD_NS) \
                      SHIFT_DROP_LIMIT_PCT=$(SHIFT_DROP_LIMIT_PCT) SHIFT_FEED_POINTS=$(1) SHIFT_POWER_REPORT=$(2) \
                      $(LAYOUT_RUN) checks/shift_power.tcl
# a report passes when it has every figure and each rail is within the limit
SHIFT_REPORT_KEYS = activity pins "power +total" "power +clock" "power +sequential" "power +combinational" \
                    "power +macro" "drop +VDD" "drop +VSS"
shift_report_check = for key in $(SHIFT_REPORT_KEYS); do grep -Eq "^$$key " $(1) || \
                       { echo "shift power: $(1) has no $$key line"; exit 1; }; done; \
                     ! grep -q ": FAIL$$" $(1)
.PHONY: shift-power test-shift-power

$(SHIFT_DIR)/shift.saif: $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECK_DIR)/scan/cells.v tests/scan/tdec_scan_tb.sv
	@mkdir -p $(@D)
	@$(call timed,shift-activity) $(call simulate_activity,tdec_scan_tb,$(SCAN_MODELS) $(SCAN_NETLIST) \
	  tests/scan/tdec_scan_tb.sv $(scan_lengths) +window=$(SHIFT_WINDOW_CYCLES),$@,tdec_scan_tb.dut,$(shift_window_from)) \
	  > $(@D)/activity.log 2>&1; status=$$?; grep -h "^SCAN window\|^SCAN PASS\|SCAN FAIL" $(@D)/activity.log; \
	  cat $(CHECK_DIR)/shift-activity.time; test $$status -eq 0 && grep -q "^SCAN PASS" $(@D)/activity.log && test -s $@

shift-power: THREADS = $(CHECK_THREADS)
shift-power: $(SHIFT_DIR)/shift.saif $(FLOW_DIR)/final.odb checks/shift_power.tcl
	@test -n "$(SHIFT_DROP_LIMIT_PCT)" || { echo "shift power: no ir_drop_pct in signoff/tdec.limits.toml"; exit 1; }
	@rm -f $(SHIFT_DIR)/shift_power.rpt
	@$(call timed,shift-power) $(call shift_power_run,$(SHIFT_FEED_POINTS),$(SHIFT_DIR)/shift_power.rpt) \
	  > $(SHIFT_DIR)/shift_power.log 2>&1; status=$$?; cat $(CHECK_DIR)/shift-power.time; \
	  test $$status -eq 0 || { tail -n 20 $(SHIFT_DIR)/shift_power.log; exit 1; }
	@cat $(SHIFT_DIR)/shift_power.rpt
	@$(call shift_report_check,$(SHIFT_DIR)/shift_power.rpt)

# the same run fed at a single point at the south-west corner of each rail must fail the drop limit
test-shift-power: THREADS = $(CHECK_THREADS)
test-shift-power: $(SHIFT_DIR)/shift.saif $(FLOW_DIR)/final.odb checks/shift_power.tcl
	@mkdir -p $(SHIFT_DIR)/single_feed
	@rm -f $(SHIFT_DIR)/single_feed/shift_power.rpt
	@$(call shift_power_run,tests/cases/single_feed.power.toml,$(SHIFT_DIR)/single_feed/shift_power.rpt) \
	  > $(SHIFT_DIR)/single_feed/shift_power.log 2>&1 || { tail -n 20 $(SHIFT_DIR)/single_feed/shift_power.log; exit 1; }
	@if ($(call shift_report_check,$(SHIFT_DIR)/single_feed/shift_power.rpt)); then \
	  echo "shift-power passed a grid fed at a single point"; exit 1; fi
	@grep -h "^drop" $(SHIFT_DIR)/single_feed/shift_power.rpt
	@echo "shift-power failed the grid fed at a single point, as it must"

# metal density of the GDS against the kit's density rules, for the chip's fill; not judged
KIT_TECH_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
PYTHON_EXE ?= python3
DENSITY_GDS ?= $(FLOW_DIR)/final.gds

density_run = $(PYTHON_EXE) checks/density.py $(1) $(KIT_TECH_DIR)/sg13g2.lyp \
              $(KIT_TECH_DIR)/drc/rule_decks/sg13g2_tech_default.json $(2)
.PHONY: density test-density

density: $(DENSITY_GDS) checks/density.py
	@mkdir -p $(CHECK_DIR)/density
	@$(call timed,density) $(call density_run,$(DENSITY_GDS),$(CHECK_DIR)/density/density.rpt); \
	  status=$$?; cat $(CHECK_DIR)/density.time; exit $$status

# the same run on the bank SRAM's own layout, which has no Metal5, must fail
test-density: checks/density.py
	@mkdir -p $(CHECK_DIR)/density
	@if $(call density_run,$(SRAM_DIR)/gds/$(BANK_MACRO).gds,$(CHECK_DIR)/density/bad.rpt) \
	  > $(CHECK_DIR)/density/bad.log 2>&1; then echo "density passed a layout without Metal5"; exit 1; fi
	@grep "has no Metal5" $(CHECK_DIR)/density/bad.log
	@echo "density failed the layout without Metal5, as it must"

# registers behind a hold multiplexer, grouped by enable, with the load fraction of each group in the
# sign-off workload and an estimate of register clock gating; not judged
ENABLE_NETLIST ?= $(SYNTH_NETLIST)
ENABLE_REGISTERS ?= $(SYNTH_DIR)/registers.tsv
ENABLE_ACTIVITY ?= $(SIGNOFF_OUT)/tdec/activity/activity.tcl
ENABLE_RELEASE_POWER ?= 177.96,29.57,92.51,24.09
enable_groups_run = python3 checks/enable_groups.py --netlist $(1) --registers $(ENABLE_REGISTERS) --activity $(2) \
                    $(foreach lib,$(SYNTH_LIB_FILES),--liberty $(lib)) --power-liberty $(firstword $(TYP_LIB_FILES)) \
                    --scan-swap "$(SCAN_SWAP_MAP)" --release-power $(ENABLE_RELEASE_POWER)
.PHONY: enable-groups test-enable-groups

enable-groups: checks/enable_groups.py
	@mkdir -p $(CHECK_DIR)/enable_groups
	@$(call enable_groups_run,$(ENABLE_NETLIST),$(ENABLE_ACTIVITY)) --groups $(CHECK_DIR)/enable_groups/groups.tsv \
	  --report $(CHECK_DIR)/enable_groups/report.txt

# the same run must fail on an activity without the flops' outputs, which most enables come from
test-enable-groups: checks/enable_groups.py
	@mkdir -p $(CHECK_DIR)/enable_groups
	@grep -v '\.Q)" ' $(ENABLE_ACTIVITY) > $(CHECK_DIR)/enable_groups/no_outputs.tcl
	@if $(call enable_groups_run,$(ENABLE_NETLIST),$(CHECK_DIR)/enable_groups/no_outputs.tcl) \
	  > $(CHECK_DIR)/enable_groups/bad.log 2>&1; then echo "enable-groups passed an activity without flop outputs"; exit 1; fi
	@tail -n 1 $(CHECK_DIR)/enable_groups/bad.log
	@echo "enable-groups failed the activity without flop outputs, as it must"

# unit clock rules of the specification (Clocks and resets, Early stop) on the locked bench's ten
# runs, with a checker bound into the scheduler (tests/unit_clocks); mutants 7 and 103 of the
# release 1.1 draw, which the bench alone does not see, must break them
.PHONY: unit-clocks test-unit-clocks

unit-clocks: checks/unit_clocks.py tests/unit_clocks/tdec_unit_clock_check.sv
	python3 checks/unit_clocks.py $(CHECK_DIR)/unit_clocks/none --jobs $(CHECK_THREADS)

test-unit-clocks: checks/unit_clocks.py tests/unit_clocks/tdec_unit_clock_check.sv
	python3 checks/unit_clocks.py $(CHECK_DIR)/unit_clocks/mutant7 --mutant 7 --runs test=registers \
	  --expect-violation --jobs $(CHECK_THREADS)
	python3 checks/unit_clocks.py $(CHECK_DIR)/unit_clocks/mutant103 --mutant 103 --runs test=stream \
	  --expect-violation --jobs $(CHECK_THREADS)

# continuous integration and sign-off
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff
ROUTED_CHECKS = placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions

.PHONY: ci ci-function ci-layout ci-early ci-routed own-checks layout-checks proof-checks \
        signoff signoff-run power-sources

# CI runs the function checks beside the flow (6 sign-off jobs and 8 flow threads, with the early
# checks on 2 jobs once the design is placed), then the routed checks (6 jobs) beside two lanes of own
# checks (4 threads each), to keep within 15 cores.
CI_FUNCTION_JOBS ?= 6
CI_EARLY_JOBS ?= 2
CI_ROUTED_JOBS ?= 6
ci:
	$(MAKE) eco-source
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function:
	python3 -m model.selftest
	signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_OUT)/ci-function
	$(MAKE) unit-clocks test-unit-clocks
	$(MAKE) eco-source
	signoff run signoff/tdec_eco.toml --only lock,design,bench -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_OUT)/ci-eco-function

ci-layout:
	$(MAKE) place
	$(MAKE) -j 2 --output-sync=target ci-early gds SIGNOFF_JOBS=$(CI_EARLY_JOBS)
	$(MAKE) -j 2 --output-sync=target ci-routed own-checks SIGNOFF_JOBS=$(CI_ROUTED_JOBS)
	$(MAKE) eco-gds

ci-early: $(FLOW_DIR)/4_place.def
	signoff run signoff/tdec.toml --early $(FLOW_DIR)/4_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-early

# the routed design against the sign-off command's layout and timing checks, pending rows aside
ci-routed: gds
	signoff run signoff/tdec.toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-routed

# the project's own checks in two lanes, after the netlist that both of them read
own-checks: gds $(CHECK_DIR)/netlist/$(EQUIVALENCE_STAGE).v
	$(MAKE) -j 2 --output-sync=target proof-checks layout-checks

proof-checks:
	$(MAKE) equivalence test-equivalence

layout-checks:
	$(MAKE) check-layout check-fanout test-check-layout THREADS=$(CHECK_THREADS)
	$(MAKE) check-clock-spread test-check-clock-spread
	$(MAKE) views check-views test-check-views THREADS=$(CHECK_THREADS)
	$(MAKE) xcheck test-xcheck
	$(MAKE) scan-flush test-scan-flush
	$(MAKE) scan-capture test-scan-capture
	$(MAKE) shift-power test-shift-power

# every level from a clean build to GDS and the hand-off views, then the whole sign-off with its
# figures recorded in runs/signoff.csv, and the project's own checks; then the same for the ECO of
# release 1.2 on that build
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(CHECK_DIR) $(VIEWS_DIR) $(ECO_DIR)
	$(MAKE) gds
	$(MAKE) views
	$(MAKE) signoff-run
	$(MAKE) own-checks
	$(MAKE) eco-gds
	$(MAKE) eco-views
	$(MAKE) eco-signoff-run
	$(MAKE) eco-own-checks

signoff-run: power-sources
	signoff run signoff/tdec.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/tdec

# feed points of the static drop analysis, from the final DEF (committed, as the sign-off
# configuration includes them)
power-sources: $(FLOW_DIR)/final.def
	python3 flow/power_sources.py $< signoff/tdec.power.toml

# release 1.2: the functional ECO on the routed database of release 1.1
include flow/eco.mk
include flow/eco_route.mk

# release 1.2 sign-off and own checks: the own checks of release 1.1 run again on the ECO database,
# netlist and patched RTL, in a make of their own whose folders point into the ECO's build; the ECO
# stages' databases are taken as made (-o), so that the release 1.1 stage rules never run there.
# RTL_FILES and SYNTH_NETLIST are exported, so the sub-make gets them on its command line too.
ECO_CHECK_DIR = $(ECO_DIR)/checks
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_SCAN_REPORT = $(ECO_FLOW_DIR)/reports/1_insert_scan.rpt
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/tdec_eco
ECO_CHECK_MAKE = $(MAKE) -o $(ECO_FLOW_DIR)/final.odb -o $(ECO_FLOW_DIR)/final.gds -o $(ECO_NETLIST) \
                 FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_DIR=$(ECO_SRC)/rtl CHECK_DIR=$(ECO_CHECK_DIR) \
                 SYNTH_NETLIST=$(ECO_NETLIST) RTL_FILES="$$(export LC_ALL=C; echo $(ECO_SRC)/rtl/*.sv)" \
                 VIEWS_DIR=$(ECO_VIEWS_DIR) SCAN_REPORT=$(ECO_SCAN_REPORT) SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json \
                 SHIFT_FEED_POINTS=signoff/tdec_eco.power.toml XCHECK_EXTRA=tests/xcheck/tdec_zero_watch.sv
.PHONY: eco-views eco-update-views eco-power-sources eco-signoff-run eco-own-checks eco-check-layout

eco-views: $(ECO_FLOW_DIR)/final.odb
	$(ECO_CHECK_MAKE) views

eco-update-views: eco-views
	@mkdir -p views/eco
	cp $(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef $(ECO_VIEWS_DIR)/$(DESIGN_NAME)_$(SLOW_CORNER).lib \
	  $(ECO_VIEWS_DIR)/$(DESIGN_NAME)_$(FAST_CORNER).lib views/eco/

eco-power-sources: $(ECO_FLOW_DIR)/final.odb
	python3 flow/power_sources.py $(ECO_FLOW_DIR)/final.def signoff/tdec_eco.power.toml

eco-signoff-run: eco-power-sources
	signoff run signoff/tdec_eco.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT)

# the floorplan and scan targets of the placed release 1.1 design, held against the ECO database
eco-check-layout: $(ECO_FLOW_DIR)/final.odb
	@CHECK_START_DB=$(FLOW_DIR)/3_scan_swap.odb CHECK_DB=$(ECO_FLOW_DIR)/final.odb $(LAYOUT_RUN) flow/check_layout.tcl

# the zero record of the early-stop unit, given an unknown reset value, must fail the four-state start
XCHECK_ZERO_FAULT = $(RTL_DIR)/tdec_early_stop.sv
XCHECK_ZERO_FILES = $(patsubst $(XCHECK_ZERO_FAULT),$(CHECK_DIR)/xcheck/$(notdir $(XCHECK_ZERO_FAULT)),$(XCHECK_FILES))
.PHONY: test-xcheck-zero
test-xcheck-zero:
	@mkdir -p $(CHECK_DIR)/xcheck
	@sed -f tests/xcheck/unreset_zero_record.sed $(XCHECK_ZERO_FAULT) > $(CHECK_DIR)/xcheck/$(notdir $(XCHECK_ZERO_FAULT))
	@! cmp -s $(XCHECK_ZERO_FAULT) $(CHECK_DIR)/xcheck/$(notdir $(XCHECK_ZERO_FAULT)) || \
	  { echo "test-xcheck-zero: $(XCHECK_ZERO_FAULT) was not changed"; exit 1; }
	@if $(call simulate,tdec_xcheck_tb,$(XCHECK_ZERO_FILES)) > $(CHECK_DIR)/xcheck/zero.log 2>&1; then \
	  echo "xcheck passed a zero record without reset"; exit 1; fi
	@grep -h "^XCHECK unknown zero-word guard" $(CHECK_DIR)/xcheck/zero.log | head -n 2
	@grep -h "XCHECK FAIL" $(CHECK_DIR)/xcheck/zero.log
	@echo "xcheck failed the run with the zero record left without reset, as it must"

eco-own-checks: $(ECO_FLOW_DIR)/final.odb $(ECO_NETLIST)
	$(MAKE) eco-check-layout
	$(ECO_CHECK_MAKE) equivalence test-equivalence
	$(ECO_CHECK_MAKE) check-fanout check-clock-spread test-check-clock-spread THREADS=$(CHECK_THREADS)
	$(ECO_CHECK_MAKE) views check-views test-check-views THREADS=$(CHECK_THREADS)
	$(ECO_CHECK_MAKE) xcheck test-xcheck test-xcheck-zero
	$(ECO_CHECK_MAKE) scan-flush test-scan-flush
	$(ECO_CHECK_MAKE) scan-capture test-scan-capture
	$(ECO_CHECK_MAKE) shift-power test-shift-power

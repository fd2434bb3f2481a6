# tools of the flow, their commands and their own options
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
THREADS ?= 8
export THREADS

SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>&1 | head -n 1)
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>&1 | head -n 1)

SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit

# log lines printed after synthesis and after each layout stage
SYNTHESIS_SUMMARY = FLOW-040
LAYOUT_SUMMARY = GPL-1019|GRT-9010|GRT-0096|GRT-0119|^utilization|^setup|^hold|^chain|^core chains|^func_|^shift_|^overflow|^router|^antenna|^wire|^slew|^repair

# buffer trees on ports under case analysis (scan_en), which repair_design otherwise leaves alone
export REPAIR_DESIGN_ARGS = -case_ports

# settings of the layout tool's own, sourced by every stage from the clock tree on
export LAYOUT_SETTINGS = tools/layout_settings.tcl

# project checks beside sign-off, on at most CHECK_THREADS cores
CHECK_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 3600
export CHECK_THREADS EQUIVALENCE_BUDGET

# eqcheck's search for a relation between the registers gets 2400 s of the budget, because its
# default share (686 s of 2400) ran out on the routed netlist, whose proof then took 546 s in all
export EQCHECK_SEARCH_S ?= 2400

# four-state simulation, compiled and run at once: $(call simulate,TOP,FILES AND PLUSARGS)
simulate = $(SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
           --top $(1) $(2)
simulate_netlist = $(call simulate,$(1),-nospecify $(2))

# a netlist run that also writes the switching activity under SCOPE from FROM_NS on, as SAIF:
# $(call simulate_activity,TOP,FILES AND PLUSARGS,SAIF,SCOPE,FROM_NS); poppy takes the start in
# ticks of the time precision, which the benches set to 1 ps
simulate_activity = $(call simulate_netlist,$(1),--activity $(3) --activity-scope $(4) \
                    --activity-from $$(( $(5) * 1000 )) $(2))

# cell models without delays, from Liberty: $(call cell_models,LIBERTY,OUT)
cell_models = $(SYNTHESIS) models --lib $(1) -o $(2)

# equivalence: $(call equivalence_rtl,NETLIST,WORK_FOLDER) proves the synthesized netlist against the RTL,
# $(call equivalence_layout,SYNTHESIZED,NETLIST,WORK_FOLDER) a layout's netlist against the synthesized one
equivalence_rtl = tools/equivalence.sh rtl $(1) $(2)
equivalence_layout = tools/equivalence.sh layout $(1) $(2) $(3)

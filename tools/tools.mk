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
LAYOUT_SUMMARY = GPL-1019|GRT-9010|GRT-0096|GRT-0119|^utilization|^setup|^hold|^chain|^core chains

# buffer trees on ports under case analysis (scan_en), which repair_design otherwise leaves alone
export REPAIR_DESIGN_ARGS = -case_ports

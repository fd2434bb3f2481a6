# folders and settings of the ECO
ECO_DIR = $(BUILD)/eco
ECO_PATCH_DIR ?= eco
ECO_PATCHES = $(wildcard $(foreach part,rtl tb model,$(ECO_PATCH_DIR)/$(part).patch))
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_BASE_DB = $(FLOW_DIR)/final.odb
ECO_SOURCES = $(sort $(filter-out %/__pycache__,$(wildcard rtl/* tb/* model/*)))

# new cells are tapped off an existing net through a buffer placed at the net when they stand
# further than this from its nearest pin (um), so that the existing driver never sees the long wire
export ECO_TAP_DISTANCE = 40
export ECO_TAP_BUFFER = sg13g2_buf_1
# random patterns of the functional signatures, a multiple of 64
export ECO_PATTERNS = 4096
# time of one run of the prover on a batch of cones, in seconds
export ECO_PROVER_SECONDS = 600
# a new flop joins a clock leaf with room this much further away before a copy of the nearest
# full leaf buffer is made for it (um)
export ECO_CLOCK_DISTANCE = 50
# scan chains of one clock may differ by at most this many flops
export ECO_SCAN_SPREAD = 2

ECO_VARIABLES = $(SCAN_VARIABLES) FAST_LIB_FILES SCAN_CORE_CLOCK SCAN_APB_CLOCK SCAN_BALANCE_PCT \
                SCAN_SYNC_FIRST_STAGE ANTENNA_DIODE_CELL ECO_TAP_DISTANCE ECO_TAP_BUFFER ECO_PATTERNS \
                ECO_PROVER_SECONDS ECO_SCAN_SPREAD ECO_PROVER ECO_CLOCK_DISTANCE
.PHONY: eco-source eco-synth eco-insert eco-repair

eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)
eco-insert: $(ECO_FLOW_DIR)/1_insert.odb
eco-repair: $(ECO_FLOW_DIR)/2_repair.odb

# sources copied and patched; a patch that does not apply exactly stops here
$(ECO_SRC).inputs: FORCE
	@$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_SRC).inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || \
	    { echo "eco-source: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; done
	@test -n "$(ECO_PATCHES)" || echo "eco-source: no patch in $(ECO_PATCH_DIR), the copy is release 1.1"
	@printf '%s\n' $(ECO_PATCHES) > $@

# synthesis of the patched copy with the release 1.1 script
$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_SRC)/patched FORCE
	@$(call stamp,$(ECO_SRC)/rtl/*.sv tools/synth.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(SYNTH_LIB_FILES) $(TECH_LEF) \
	  $(SC_LEF) $(ADDITIONAL_LEFS),$(SYNTH_VARIABLES))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.inputs
	@echo "eco synthesis: log in $(ECO_SYNTH_DIR)/synth.log"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$$(LC_ALL=C ls $(ECO_SRC)/rtl/*.sv)" \
	  /usr/bin/time -f "eco synthesis: %e s elapsed, %U s user, %M kB" -o $(ECO_SYNTH_DIR)/synth.time $(SYNTHESIS_RUN) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/synth.time
	@grep -hE '$(SYNTHESIS_SUMMARY)' $(ECO_SYNTH_DIR)/synth.log || true

# register records come with their netlists
$(SYNTH_DIR)/registers.tsv: $(SYNTH_NETLIST)
$(ECO_SYNTH_DIR)/registers.tsv: $(ECO_NETLIST)

# Each step of the layout runs once its inputs change in content, logs to ECO_FLOW_DIR/logs/NAME.log
# and leaves NAME.time beside it, and a check that follows it logs to NAME_check.log; a failing
# check takes the step's target away: $(call eco_step,TARGET,INPUTS,VARIABLES,NAME,COMMAND VARIABLE[,CHECK VARIABLE]).
eco_timed = /usr/bin/time -f "$(1): %e s elapsed, %U s user, %M kB" -o $(ECO_FLOW_DIR)/logs/$(1).time \
            $(2) > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/logs/$(1).log; rm -f $(3); exit 1; }; \
            cat $(ECO_FLOW_DIR)/logs/$(1).time; grep -hE '$(ECO_SUMMARY)' $(ECO_FLOW_DIR)/logs/$(1).log || true
define eco_step
$(1).inputs: $(2) FORCE
	@$$(call stamp,$(2),$(3))

$(1): $(1).inputs
	@echo "eco $(4): log in $(ECO_FLOW_DIR)/logs/$(4).log"
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@$$(call eco_timed,$(4),$$($(5)),$$@)
	@$$(if $$($(6)),$$(call eco_timed,$(4)_check,$$($(6)),$$@),true)
endef
ECO_SUMMARY = ^classification|^proof|^plan|^check|^cells|^existing|^new cells|^nets with|^chain|^core chains|^synchronizer|^repair|^worst|^eco

ECO_LIBERTY = $(firstword $(SLOW_LIB_FILES))
ECO_PROVER ?= yosys-abc
ECO_BASE_TABLES = $(ECO_FLOW_DIR)/base
ECO_INSERT_TABLES = $(ECO_FLOW_DIR)/1_insert_tables
ECO_PYTHON = flow/eco/cones.py flow/eco/netlists.py flow/eco/model.py flow/eco/prove.py
ECO_LAYOUT_ENV = FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_DIR=$(ECO_BASE_TABLES)
eco_cones = python3 flow/eco/cones.py $(1) --liberty $(ECO_LIBERTY) --prover $(ECO_PROVER) \
            --release-netlist $(SYNTH_NETLIST) --release-registers $(SYNTH_DIR)/registers.tsv \
            --patched-netlist $(ECO_NETLIST) --patched-registers $(ECO_SYNTH_DIR)/registers.tsv \
            --classes $(ECO_FLOW_DIR)/1_insert_endpoints.txt

# the release database as tables
ECO_BASE_RUN = env $(ECO_LAYOUT_ENV) $(LAYOUT_RUN) flow/eco/base.tcl
$(eval $(call eco_step,$(ECO_BASE_TABLES)/pins.tsv,flow/eco/base.tcl flow/eco/tables.tcl flow/common.tcl \
  $(ECO_BASE_DB),$(KIT_VARIABLES),base,ECO_BASE_RUN))

# the netlists compared and the edit written
ECO_PLAN_RUN = $(call eco_cones,plan) --base $(ECO_BASE_TABLES) --work $(ECO_FLOW_DIR)/work \
               --edits $(ECO_FLOW_DIR)/1_insert_edits.tsv --report $(ECO_FLOW_DIR)/reports/1_insert_compare.rpt
$(eval $(call eco_step,$(ECO_FLOW_DIR)/1_insert_edits.tsv,$(ECO_PYTHON) $(SYNTH_NETLIST) $(SYNTH_DIR)/registers.tsv \
  $(ECO_NETLIST) $(ECO_BASE_TABLES)/pins.tsv $(ECO_LIBERTY),$(ECO_VARIABLES),1_insert_plan,ECO_PLAN_RUN))

# the edit applied to the release database: cells, connections, dead gates, legalization, scan
ECO_INSERT_RUN = env $(ECO_LAYOUT_ENV) ECO_EDITS=$(ECO_FLOW_DIR)/1_insert_edits.tsv \
                 ECO_STAGE_TABLES=$(ECO_INSERT_TABLES) $(LAYOUT_RUN) flow/eco/insert.tcl
# and the edited database checked against the patched netlist at every endpoint
ECO_INSERT_CHECK = $(call eco_cones,check) --base $(ECO_INSERT_TABLES) --work $(ECO_FLOW_DIR)/work \
                   --report $(ECO_FLOW_DIR)/reports/1_insert_check.rpt
$(eval $(call eco_step,$(ECO_FLOW_DIR)/1_insert.odb,flow/eco/insert.tcl flow/eco/scan.tcl flow/eco/tables.tcl \
  flow/common.tcl $(ECO_PYTHON) $(ECO_BASE_DB) $(ECO_FLOW_DIR)/1_insert_edits.tsv,$(ECO_VARIABLES),1_insert,ECO_INSERT_RUN,ECO_INSERT_CHECK))

# the release extraction of each corner without the nets that the edit touched
define eco_spef
$(ECO_FLOW_DIR)/1_insert_$(1).spef: flow/eco/spef.py $(FLOW_DIR)/final_$(1).spef $(ECO_FLOW_DIR)/1_insert.odb
	@python3 flow/eco/spef.py $(FLOW_DIR)/final_$(1).spef $(ECO_FLOW_DIR)/1_insert_nets.txt \
	  $(ECO_INSERT_TABLES)/nets.tsv $$@
endef
$(eval $(call eco_spef,slow))
$(eval $(call eco_spef,fast))

# repair of the new nets, every other cell and net held, and the repaired database checked again
ECO_REPAIR_TABLES = $(ECO_FLOW_DIR)/2_repair_tables
ECO_REPAIR_RUN = env $(ECO_LAYOUT_ENV) ECO_SPEF_SLOW=$(ECO_FLOW_DIR)/1_insert_slow.spef \
                 ECO_SPEF_FAST=$(ECO_FLOW_DIR)/1_insert_fast.spef ECO_STAGE_TABLES=$(ECO_REPAIR_TABLES) \
                 $(LAYOUT_RUN) flow/eco/repair.tcl
ECO_REPAIR_CHECK = $(call eco_cones,check) --base $(ECO_REPAIR_TABLES) --work $(ECO_FLOW_DIR)/work \
                   --report $(ECO_FLOW_DIR)/reports/2_repair_check.rpt
$(eval $(call eco_step,$(ECO_FLOW_DIR)/2_repair.odb,flow/eco/repair.tcl flow/eco/tables.tcl flow/scenes.tcl flow/common.tcl \
  $(ECO_PYTHON) $(SHIFT_SDC_FILE) $(LAYOUT_SETTINGS) $(ECO_FLOW_DIR)/1_insert.odb $(ECO_FLOW_DIR)/1_insert_slow.spef \
  $(ECO_FLOW_DIR)/1_insert_fast.spef,$(ECO_VARIABLES) $(SCENE_VARIABLES),2_repair,ECO_REPAIR_RUN,ECO_REPAIR_CHECK))

# The edit check must fail on an edit whose first new register takes its own output as data, and
# the insert stage on an edit that leaves that register's scan input open.
ECO_BAD_DIR = $(ECO_DIR)/bad
ECO_BAD_EDITS = $(ECO_BAD_DIR)/data_edits.tsv $(ECO_BAD_DIR)/scan_edits.tsv
eco_bad_insert = env $(ECO_LAYOUT_ENV) FLOW_DIR=$(ECO_BAD_DIR)/$(1) ECO_EDITS=$(ECO_BAD_DIR)/$(1)_edits.tsv \
                 ECO_STAGE_TABLES=$(ECO_BAD_DIR)/$(1)/tables $(LAYOUT_RUN) flow/eco/insert.tcl > $(ECO_BAD_DIR)/$(1).log 2>&1
.PHONY: test-eco-insert

test-eco-insert: $(ECO_FLOW_DIR)/1_insert.odb
	@mkdir -p $(ECO_BAD_DIR)/data $(ECO_BAD_DIR)/scan
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "cell" && $$3 ~ /sdf/ && flop == "") flop = $$2; \
	  if ($$1 == "connect" && $$3 == "Q") q[$$2] = $$4; next } \
	  $$1 == "connect" && $$2 == flop && $$3 == "D" { $$4 = q[flop]; print flop > "$(ECO_BAD_DIR)/flop.txt" } { print }' \
	  $(ECO_FLOW_DIR)/1_insert_edits.tsv $(ECO_FLOW_DIR)/1_insert_edits.tsv > $(ECO_BAD_DIR)/data_edits.tsv
	@awk -F'\t' -v flop="$$(cat $(ECO_BAD_DIR)/flop.txt)" '!($$1 == "connect" && $$2 == flop && $$3 == "SCD")' \
	  $(ECO_FLOW_DIR)/1_insert_edits.tsv > $(ECO_BAD_DIR)/scan_edits.tsv
	@for edits in $(ECO_BAD_EDITS); do ! cmp -s $$edits $(ECO_FLOW_DIR)/1_insert_edits.tsv || \
	  { echo "test-eco-insert: $$edits was not changed"; exit 1; }; done
	@$(call eco_bad_insert,data) || { tail -n 20 $(ECO_BAD_DIR)/data.log; exit 1; }
	@if $(call eco_cones,check) --base $(ECO_BAD_DIR)/data/tables --work $(ECO_BAD_DIR)/work \
	  --report $(ECO_BAD_DIR)/data/check.rpt > $(ECO_BAD_DIR)/data_check.log 2>&1; then \
	  echo "the edit check passed a register fed by its own output"; exit 1; fi
	@grep -q "^  D@reg:" $(ECO_BAD_DIR)/data_check.log || { tail -n 5 $(ECO_BAD_DIR)/data_check.log; \
	  echo "the edit check failed, but not on the register's data pin"; exit 1; }
	@grep -h "^check\|^  D@reg:" $(ECO_BAD_DIR)/data_check.log
	@if $(call eco_bad_insert,scan); then echo "the insert stage passed a register left out of its chain"; exit 1; fi
	@grep -q "scan chains break a rule" $(ECO_BAD_DIR)/scan.log || { tail -n 5 $(ECO_BAD_DIR)/scan.log; \
	  echo "the insert stage failed, but not on the scan chains"; exit 1; }
	@grep -h "^scan:" $(ECO_BAD_DIR)/scan.log | head -n 3
	@echo "the edit check and the scan check failed the broken edits, as they must"

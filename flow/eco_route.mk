# The changed nets are routed incrementally. Where that route leaves the clock spread over its
# limit or any slack negative, they are routed again with every other wire held and spliced into
# the patched DEF. ECO_ROUTE = plain or held takes one of the two routes without the judgement.
ECO_DIR ?= $(BUILD)/eco
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_HELD_DIR = $(ECO_FLOW_DIR)/held
ECO_ROUTE ?= auto
ECO_ROUTE_SETTINGS = tools/eco_route_settings.tcl
ECO_CHANGED_NETS = $(ECO_FLOW_DIR)/2_repair_nets.txt
ECO_REPORT_DIR = $(ECO_FLOW_DIR)/reports
ECO_LOG_DIR = $(ECO_FLOW_DIR)/logs
.PHONY: eco-route eco-final eco-gds eco-check-clock-spread

eco-route: $(ECO_FLOW_DIR)/3_route.odb
eco-final: $(ECO_FLOW_DIR)/final.odb
eco-gds: $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/layout.png

# a session of an ECO stage: $(call eco_session,NAME,SCRIPT,ENVIRONMENT), logged under NAME
eco_session = mkdir -p $(ECO_LOG_DIR) && /usr/bin/time -f "$(1): %e s elapsed, %U s user, %M kB" -o $(ECO_LOG_DIR)/$(1).time \
              env FLOW_DIR=$(ECO_FLOW_DIR) $(3) $(LAYOUT_RUN) $(2) > $(ECO_LOG_DIR)/$(1).log 2>&1 || \
              { tail -n 20 $(ECO_LOG_DIR)/$(1).log; exit 1; }; cat $(ECO_LOG_DIR)/$(1).time

# clock arrival at every register, a session for each mode and corner, under
# ECO_SPREAD_DIR/NAME, where NAME is base (release 1.1), 3_route, held or final. The readings of
# the routed databases are taken afresh within the route stage, which writes the databases they read.
ECO_SPREAD_DIR = $(ECO_FLOW_DIR)/clock_spread
ECO_SPREAD_READINGS = func_slow func_fast shift_slow shift_fast
define eco_spread_reading
$(ECO_SPREAD_DIR)/$(1)/$(2)_$(3).tsv: THREADS = $(CHECK_THREADS)
$(ECO_SPREAD_DIR)/$(1)/$(2)_$(3).tsv: checks/clock_spread.tcl $(if $(filter 3_route held,$(1)),,$(4))
	@mkdir -p $$(@D)
	@CHECK_LIB_FILES="$$($(5)_LIB_FILES)" CHECK_DB=$(4) CHECK_SPEF=$$(basename $(4))_$(3).spef CHECK_SDC=$(6) \
	  CHECK_CORNER=$(3) CHECK_OUT=$$@ $$(LAYOUT_RUN) checks/clock_spread.tcl > $$(@D)/$(2)_$(3).log 2>&1 || \
	  { tail -n 20 $$(@D)/$(2)_$(3).log; rm -f $$@; exit 1; }
endef
eco_spread_db = $(if $(filter base,$(1)),$(FLOW_DIR)/final.odb,$(if $(filter held,$(1)),$(ECO_HELD_DIR)/3_route.odb,$(ECO_FLOW_DIR)/$(1).odb))
eco_spread_settings = $(if $(filter slow,$(1)),SLOW,FAST)
eco_spread_sdc = $(if $(filter func,$(1)),$(SDC_FILE),$(SHIFT_SDC_FILE))
$(foreach name,base 3_route held final,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval $(call eco_spread_reading,$(name),$(mode),$(corner),$(call eco_spread_db,$(name)),$(call eco_spread_settings,$(corner)),$(call eco_spread_sdc,$(mode)))))))

# the judgement of one database's readings, a report for each mode: $(call eco_spread_judge,NAME)
eco_spread_judge = status=0; for mode in func shift; do python3 checks/clock_spread.py --limit $(CLOCK_SPREAD_LIMIT_NS) \
                   --report $(ECO_SPREAD_DIR)/$(1)/$$mode.txt $(ECO_SPREAD_DIR)/$(1)/$${mode}_slow.tsv \
                   $(ECO_SPREAD_DIR)/$(1)/$${mode}_fast.tsv > $(ECO_SPREAD_DIR)/$(1)/$$mode.log 2>&1 || status=1; \
                   grep -q "^clock spread: PASS" $(ECO_SPREAD_DIR)/$(1)/$$mode.txt || status=1; done; test $$status -eq 0

# each clock's arrival at its registers, and the widest skew between gated and buffered flops of
# one unit, the judged figure, from a judgement's report
eco_spread_lines = awk -v mode=$(2) '/^[a-z_]+ at (slow|fast): / { key = $$1 " " substr($$3, 1, length($$3) - 1); \
                   if (match($$0, /arrival [0-9.]+ to [0-9.]+ ns, spread [0-9.]+ ns/)) arrival[key] = substr($$0, RSTART, RLENGTH); \
                   current = key; next } $$1 ~ /^u_/ && NF == 7 && $$7 != "-" && $$7 + 0 >= widest[current] + 0 \
                   { widest[current] = $$7; unit[current] = $$1 } \
                   END { for (key in arrival) printf "%-6s %-15s %s, widest unit %s\n", mode, key, arrival[key], \
                   (key in unit) ? unit[key] " " widest[key] " ns" : "none" }' $(1) | sort

# The figures of a route against release 1.1 for the stage's record, from the route in FOLDER with
# its clock spread readings under NAME: $(call eco_route_measure,FOLDER,NAME). It sets spread to 1
# where the clock spread check fails and missed to the count of scenes and checks with negative slack.
define eco_route_measure
python3 flow/eco/splice.py compare --base $(FLOW_DIR)/final.def --routed $(1)/3_route.def \
  --changed $(ECO_CHANGED_NETS) --report $(1)/reports/3_route_nets.rpt > $(ECO_LOG_DIR)/$(2)_nets.log 2>&1 || \
  { cat $(ECO_LOG_DIR)/$(2)_nets.log; exit 1; }; \
rm -rf $(ECO_SPREAD_DIR)/$(2); \
$(MAKE) -s -j 2 -o $(FLOW_DIR)/final.odb $(foreach reading,$(ECO_SPREAD_READINGS),$(ECO_SPREAD_DIR)/base/$(reading).tsv $(ECO_SPREAD_DIR)/$(2)/$(reading).tsv) || exit 1; \
$(call eco_spread_judge,base) || { echo "eco route: release 1.1 fails its own clock spread check"; exit 1; }; \
spread=0; $(call eco_spread_judge,$(2)) || spread=1; \
missed=$$(grep -c "^slack  *negative" $(1)/reports/3_route.rpt)
endef

# $(call eco_route_record,FOLDER,NAME,TITLE)
define eco_route_record
{ echo "$(3)"; cat $(1)/reports/3_route.rpt; echo; sed -n '1,/^$$/p' $(1)/reports/3_route_nets.rpt; \
  echo "other clock nets rewired: $$(awk -F'\t' '$$2 == "CLOCK" && $$4 == "no" { printf "%s ", $$1 }' $(1)/reports/3_route_nets.rpt)"; \
  echo; echo "clock spread of release 1.1 (limit $(CLOCK_SPREAD_LIMIT_NS) ns)"; \
  for mode in func shift; do $(call eco_spread_lines,$(ECO_SPREAD_DIR)/base/$$mode.txt,$$mode); done; \
  echo; echo "clock spread after the route"; \
  for mode in func shift; do $(call eco_spread_lines,$(ECO_SPREAD_DIR)/$(2)/$$mode.txt,$$mode); \
    grep -h "^FAIL\|^clock spread:" $(ECO_SPREAD_DIR)/$(2)/$$mode.txt | sed "s/^/$$mode /"; done; }
endef

ECO_ROUTE_OUTPUTS = 3_route.odb 3_route.def 3_route.spef 3_route_slow.spef 3_route_fast.spef
ECO_ROUTE_VARIABLES = $(ROUTE_VARIABLES) ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN CLOCK_GATE_CELL ECO_ROUTE \
                      CLOCK_SPREAD_LIMIT_NS
ECO_ROUTE_INPUTS = flow/eco/route.tcl flow/eco/held_route.tcl flow/eco/splice.py $(ECO_ROUTE_SETTINGS) \
                   $(SCENE_INPUTS) flow/common.tcl $(SDC_FILE) /opt/signoff/sdc.tcl checks/clock_spread.tcl \
                   checks/clock_spread.py $(ECO_FLOW_DIR)/2_repair.odb $(ECO_CHANGED_NETS) $(FLOW_DIR)/final.def \
                   $(FLOW_DIR)/reports/final.rpt

$(ECO_FLOW_DIR)/3_route.inputs: $(ECO_FLOW_DIR)/2_repair.odb $(FLOW_DIR)/final.odb FORCE
	@$(call stamp,$(ECO_ROUTE_INPUTS),$(ECO_ROUTE_VARIABLES))

# The held route runs in its own folder and replaces the plain route only where it meets the limits
# that the plain route misses. Either route's misses are recorded and left to the checks and to
# sign-off. The stage fails on router violations, antenna violations or open wires.
$(ECO_FLOW_DIR)/3_route.odb: $(ECO_FLOW_DIR)/3_route.inputs
	@echo "3_route: logs in $(ECO_LOG_DIR)"
	@test "$(ECO_ROUTE)" = auto -o "$(ECO_ROUTE)" = plain -o "$(ECO_ROUTE)" = held || \
	  { echo "eco route: ECO_ROUTE is $(ECO_ROUTE), not auto, plain or held"; exit 1; }
	@rm -rf $(ECO_HELD_DIR) $(ECO_SPREAD_DIR)/held $(ECO_REPORT_DIR)/3_route_held_record.rpt
	@$(call eco_session,3_route,flow/eco/route.tcl,ECO_ROUTE=plain ECO_CHANGED_NETS=$(ECO_CHANGED_NETS) \
	  ECO_BASE_REPORT=$(FLOW_DIR)/reports/final.rpt ECO_ROUTE_SETTINGS=$(ECO_ROUTE_SETTINGS))
	@$(call eco_route_measure,$(ECO_FLOW_DIR),3_route); \
	  $(call eco_route_record,$(ECO_FLOW_DIR),3_route,plain route) > $(ECO_REPORT_DIR)/3_route_plain_record.rpt; \
	  kept="plain route"; \
	  if [ "$(ECO_ROUTE)" = held ] || { [ "$(ECO_ROUTE)" = auto ] && [ $$spread -ne 0 -o $$missed -ne 0 ]; }; then \
	    echo "3_route: held route (ECO_ROUTE $(ECO_ROUTE), clock spread status $$spread, slack misses $$missed)"; \
	    plain_spread=$$spread; plain_missed=$$missed; mkdir -p $(ECO_HELD_DIR); \
	    $(call eco_session,3_route_held,flow/eco/held_route.tcl,FLOW_DIR=$(ECO_HELD_DIR) ECO_HELD_STEP=route \
	      ECO_PATCHED_DEF=$(ECO_FLOW_DIR)/3_route_patched.def ECO_CHANGED_NETS=$(ECO_CHANGED_NETS) \
	      ECO_HELD_DEF=$(ECO_HELD_DIR)/3_route_held.def ECO_HELD_NETS=$(ECO_HELD_DIR)/3_route_held_nets.txt); \
	    python3 flow/eco/splice.py splice --into $(ECO_FLOW_DIR)/3_route_patched.def \
	      --routes $(ECO_HELD_DIR)/3_route_held.def --changed $(ECO_HELD_DIR)/3_route_held_nets.txt \
	      --out $(ECO_HELD_DIR)/3_route_spliced.def || exit 1; \
	    $(call eco_session,3_route_read_back,flow/eco/held_route.tcl,FLOW_DIR=$(ECO_HELD_DIR) ECO_HELD_STEP=read_back \
	      ECO_SPLICED_DEF=$(ECO_HELD_DIR)/3_route_spliced.def); \
	    $(call eco_session,3_route_held_measure,flow/eco/route.tcl,FLOW_DIR=$(ECO_HELD_DIR) ECO_ROUTE=held \
	      ECO_CHANGED_NETS=$(ECO_CHANGED_NETS) ECO_BASE_REPORT=$(FLOW_DIR)/reports/final.rpt \
	      ECO_ROUTE_SETTINGS=$(ECO_ROUTE_SETTINGS)); \
	    $(call eco_route_measure,$(ECO_HELD_DIR),held); \
	    $(call eco_route_record,$(ECO_HELD_DIR),held,held route) > $(ECO_REPORT_DIR)/3_route_held_record.rpt; \
	    if [ "$(ECO_ROUTE)" = held ] || [ $$spread -eq 0 -a $$missed -eq 0 ]; then \
	      for file in $(ECO_ROUTE_OUTPUTS); do mv $(ECO_HELD_DIR)/$$file $(ECO_FLOW_DIR)/$$file || exit 1; done; \
	      mv $(ECO_HELD_DIR)/reports/3_route*.rpt $(ECO_REPORT_DIR)/; \
	      rm -rf $(ECO_SPREAD_DIR)/3_route; mv $(ECO_SPREAD_DIR)/held $(ECO_SPREAD_DIR)/3_route; \
	      kept="held route"; \
	    else \
	      spread=$$plain_spread; missed=$$plain_missed; kept="plain route, since the held route misses a limit too"; \
	    fi; \
	  fi; \
	  { echo "kept: $$kept"; echo; for record in held plain; do \
	    test -f $(ECO_REPORT_DIR)/3_route_$${record}_record.rpt && cat $(ECO_REPORT_DIR)/3_route_$${record}_record.rpt && echo; \
	  done; } > $(ECO_REPORT_DIR)/3_route_record.rpt; \
	  cat $(ECO_REPORT_DIR)/3_route_record.rpt; \
	  if [ $$spread -ne 0 -o $$missed -ne 0 ]; then \
	    echo "eco route: the kept route misses the clock spread limit or a slack, see $(ECO_REPORT_DIR)/3_route_record.rpt"; fi; \
	  awk '/^(router violations|antenna violations|wiring faults) +[1-9]/ { bad = 1; print "eco route: " $$0 } \
	    END { exit bad }' $(ECO_REPORT_DIR)/3_route.rpt

# fill, the final database and DEF, and the extraction of each corner, as the release 1.1 final stage
ECO_FINAL_INPUTS = flow/eco/finish.tcl $(SCENE_INPUTS) flow/common.tcl $(SDC_FILE) /opt/signoff/sdc.tcl \
                   $(ECO_FLOW_DIR)/3_route.odb
$(ECO_FLOW_DIR)/final.inputs: $(ECO_FLOW_DIR)/3_route.odb FORCE
	@$(call stamp,$(ECO_FINAL_INPUTS),$(FINAL_VARIABLES))

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/final.inputs
	@echo "eco final: log in $(ECO_LOG_DIR)/final.log"
	@$(call eco_session,final,flow/eco/finish.tcl,)
	@grep -hE '$(LAYOUT_SUMMARY)' $(ECO_LOG_DIR)/final.log || true

# GDS and picture, as release 1.1's
$(ECO_FLOW_DIR)/final.gds.inputs: flow/stream_gds.py $(ECO_FLOW_DIR)/final.odb FORCE
	@$(call stamp,flow/stream_gds.py $(ECO_FLOW_DIR)/final.def $(KLAYOUT_TECH_FILE) $(KLAYOUT_LAYER_MAP) $(GDS_FILES),$(GDS_VARIABLES))

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.gds.inputs
	@echo "eco gds: log in $(ECO_LOG_DIR)/gds.log"
	@/usr/bin/time -f "gds: %e s elapsed, %U s user, %M kB" -o $(ECO_LOG_DIR)/gds.time \
	  klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_FLOW_DIR)/final.def -rd gds_file=$@ \
	  > $(ECO_LOG_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_LOG_DIR)/gds.log; exit 1; }
	@cat $(ECO_LOG_DIR)/gds.time
	@grep -h "^vias\|^cells\|^pins\|^stream" $(ECO_LOG_DIR)/gds.log || true

$(ECO_FLOW_DIR)/layout.png: flow/picture.tcl $(ECO_FLOW_DIR)/final.odb
	@PICTURE_DEF=$(ECO_FLOW_DIR)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_LOG_DIR)/picture.log 2>&1 || \
	  { tail -n 20 $(ECO_LOG_DIR)/picture.log; exit 1; }
	@ls -l $@

# the clock spread check on the final ECO database, at both corners in both modes
eco-check-clock-spread: checks/clock_spread.py $(foreach reading,$(ECO_SPREAD_READINGS),$(ECO_SPREAD_DIR)/final/$(reading).tsv)
	@$(call eco_spread_judge,final); status=$$?; cat $(ECO_SPREAD_DIR)/final/func.txt $(ECO_SPREAD_DIR)/final/shift.txt; \
	  exit $$status

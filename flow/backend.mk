VIEWS := $(BUILD)/views
ECO := $(BUILD)/eco
ECO_SPEF := $(BUILD)/eco_parasitics/parasitics/SS.spef $(BUILD)/eco_parasitics/parasitics/FF.spef
CORNERS := SS TT FF
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts shift-hold groute route final gds eco handoff lef liberty netlist spef sdc database layout \
        clock-tree-report hold-buffer-area slvt-share utilization check-backend check-backend-bad \
        check-scan-passages-bad check-handoff-bad tree-bus-report pin-map integration-figures \
        integration-figures-bad unit-picture groute-usage-picture

# INPUTS OF THE BACK-END STAGES
INPUTS_cts = $(BUILD)/3_place.odb constraints/func.sdc flow/common.tcl flow/cts.tcl flow/rank_bands.tcl
INPUTS_shift = $(BUILD)/4_cts.odb constraints/shift.sdc flow/common.tcl flow/shift_hold.tcl flow/rank_bands.tcl
INPUTS_groute = $(BUILD)/4_shift.odb constraints/func.sdc flow/common.tcl flow/groute.tcl flow/rank_bands.tcl
INPUTS_droute = $(BUILD)/5_1_groute.odb flow/common.tcl flow/droute.tcl
INPUTS_final = $(BUILD)/5_route.odb constraints/func.sdc flow/common.tcl flow/final.tcl
INPUTS_gds = $(BUILD)/6_final.def flow/gds.py
INPUTS_eco_parasitics = $(BUILD)/6_final.odb signoff/ssbm.toml signoff/ssbm.limits.toml
INPUTS_eco = $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ECO_SPEF) constraints/func.sdc constraints/shift.sdc \
             flow/common.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_decision.tcl flow/droute.tcl \
             flow/eco_droute.sh flow/eco_unroute.tcl
# The ECO's setup aim is part of its inputs: unset (10 ps) in every release run.
SETTINGS_eco = setup_aim $(ECO_SETUP_AIM)
INPUTS_eco_final = $(ECO)/5_route.odb constraints/func.sdc flow/common.tcl flow/final.tcl
INPUTS_eco_gds = $(ECO)/6_final.def flow/gds.py

$(BUILD)/cts.inputs: $(INPUTS_cts)
$(BUILD)/shift.inputs: $(INPUTS_shift)
$(BUILD)/groute.inputs: $(INPUTS_groute)
$(BUILD)/droute.inputs: $(INPUTS_droute)
$(BUILD)/final.inputs: $(INPUTS_final)
$(BUILD)/gds.inputs: $(INPUTS_gds)
$(BUILD)/eco_parasitics.inputs: $(INPUTS_eco_parasitics)
$(BUILD)/eco.inputs: $(INPUTS_eco)
$(BUILD)/eco_final.inputs: $(INPUTS_eco_final)
$(BUILD)/eco_gds.inputs: $(INPUTS_eco_gds)

# CLOCK TREE, ROUTING AND FINAL DATABASE
# Each final database is written with the commit of the checkout that wrote it,
# which the hand-off lists.
RECORD_COMMIT = (git describe --always --dirty 2>/dev/null || echo unknown)

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)

$(BUILD)/4_shift.odb: $(BUILD)/shift.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/shift_hold.tcl > $(LOGS)/4_2_shift_hold.log 2>&1 || (tail -20 $(LOGS)/4_2_shift_hold.log; exit 1)

$(BUILD)/5_1_groute.odb: $(BUILD)/groute.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/groute.tcl > $(LOGS)/5_1_groute.log 2>&1 || (tail -20 $(LOGS)/5_1_groute.log; exit 1)

$(BUILD)/5_route.odb: $(BUILD)/droute.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/droute.tcl > $(LOGS)/5_2_droute.log 2>&1 || (tail -20 $(LOGS)/5_2_droute.log; exit 1)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/final.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	$(RECORD_COMMIT) > $(BUILD)/6_final.commit

$(BUILD)/6_final.gds: $(BUILD)/gds.inputs | $(LOGS)
	$(TIMED) $(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/6_final.def --out $@ > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)

cts: $(BUILD)/4_cts.odb
shift-hold: $(BUILD)/4_shift.odb
groute: $(BUILD)/5_1_groute.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# ECO
# The ECO works on a copy of the routed block in its own folder, and its final
# database and GDS are written there, so that the frozen flow's files stay as built.
# The ECO aims at sign-off's own extraction of the routed block, written to a folder
# of its own so that a later sign-off run leaves it in place.
$(ECO_SPEF) &: $(BUILD)/eco_parasitics.inputs | $(LOGS)
	signoff run signoff/ssbm.toml -D stage_dir=$(BUILD) --only parasitics -j 3 --out $(BUILD)/eco_parasitics \
	  > $(LOGS)/7_eco_parasitics.log 2>&1 || (tail -20 $(LOGS)/7_eco_parasitics.log; exit 1)

$(ECO)/5_route.odb: $(BUILD)/eco.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/eco_shift.tcl > $(LOGS)/7_eco_shift.log 2>&1 || (tail -20 $(LOGS)/7_eco_shift.log; exit 1)
	$(TIMED) $(OPENROAD) flow/eco.tcl > $(LOGS)/7_eco.log 2>&1 || (tail -20 $(LOGS)/7_eco.log; exit 1)
	if [ -f $(ECO)/5_1_groute.odb ]; then \
	  BUILD_DIR=$(ECO) $(TIMED) flow/eco_droute.sh $(LOGS)/7_eco_droute.log; \
	fi

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef &: $(BUILD)/eco_final.inputs | $(LOGS)
	BUILD_DIR=$(ECO) $(TIMED) $(OPENROAD) flow/final.tcl > $(LOGS)/7_eco_final.log 2>&1 || (tail -20 $(LOGS)/7_eco_final.log; exit 1)
	$(RECORD_COMMIT) > $(ECO)/6_final.commit

$(ECO)/6_final.gds: $(BUILD)/eco_gds.inputs | $(LOGS)
	$(TIMED) $(KLAYOUT_PYTHON) flow/gds.py --def $(ECO)/6_final.def --out $@ > $(LOGS)/7_eco_gds.log 2>&1 || (tail -20 $(LOGS)/7_eco_gds.log; exit 1)

eco: $(ECO)/6_final.gds

# HAND-OFF VIEWS
# Every view is made from the database that make signoff judged. Its files are
# not prerequisites, so the hand-off never rebuilds a stage: their stamp only
# checks that they exist and hashes them, and the views follow that hash.
MODES := func shift
TIMING_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
SIGNED_FILES = $(addprefix $(SIGNOFF_DIR)/6_final.,odb v spef gds)
SIGNOFF_OUT ?= build/signoff/ssbm
VIEWS_ENV = SIGNED_DIR=$(SIGNOFF_DIR) VIEWS_DIR=$(VIEWS)
VIEWS_TIMED = /usr/bin/time -a -o $(LOGS)/views_runtime.txt -f "$(1) %e s %M kB"
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

$(BUILD)/signed.inputs: FORCE | $(BUILD)
	@for file in $(SIGNED_FILES); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing; the views are made only from the database that make signoff has built and judged"; exit 1; }; \
	done
	@sha256sum $(SIGNED_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "signed: inputs changed"; fi

INPUTS_lef = $(BUILD)/signed.inputs flow/common.tcl flow/views.tcl
$(foreach view,$(TIMING_VIEWS),$(eval INPUTS_timing_$(view) = $$(BUILD)/signed.inputs constraints/$(call mode_of,$(view)).sdc flow/common.tcl flow/views.tcl))

$(BUILD)/lef.inputs: $(INPUTS_lef)
$(foreach view,$(TIMING_VIEWS),$(eval $$(BUILD)/timing_$(view).inputs: $$(INPUTS_timing_$(view))))

$(VIEWS) $(BUILD)/handoff:
	mkdir -p $@

# database, netlist, parasitics and layout as signed off
$(addprefix $(VIEWS)/ssbm.,odb v spef gds): $(VIEWS)/ssbm.%: $(BUILD)/signed.inputs | $(VIEWS)
	cp $(SIGNOFF_DIR)/6_final.$* $@

$(VIEWS)/ssbm.lef: $(BUILD)/lef.inputs | $(LOGS) $(VIEWS)
	VIEW=lef $(VIEWS_ENV) $(call VIEWS_TIMED,ssbm.lef) $(OPENROAD) flow/views.tcl > $(LOGS)/views_lef.log 2>&1 || (tail -20 $(LOGS)/views_lef.log; exit 1)

# The Liberty view and the SDC of one mode and corner come from one session.
$(VIEWS)/ssbm_%.lib $(VIEWS)/ssbm_%.sdc: $(BUILD)/timing_%.inputs | $(LOGS) $(VIEWS)
	VIEW=timing MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) $(VIEWS_ENV) $(call VIEWS_TIMED,ssbm_$*.lib and .sdc) \
	  $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || (tail -20 $(LOGS)/views_$*.log; exit 1)

# Each hand-off SDC is read once in a plain OpenSTA session, and its worst
# paths are set against sign-off's.
$(BUILD)/handoff/sdc_%.txt: $(VIEWS)/ssbm_%.sdc $(VIEWS)/ssbm.v $(VIEWS)/ssbm.spef scripts/handoff_sdc_check.tcl | $(LOGS) $(BUILD)/handoff
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) VIEWS_DIR=$(VIEWS) RESULT=$@ $(call VIEWS_TIMED,sdc_$*.txt) \
	  sta -no_init -exit scripts/handoff_sdc_check.tcl > $(LOGS)/sdc_check_$*.log 2>&1 || (tail -20 $(LOGS)/sdc_check_$*.log; exit 1)

$(VIEWS)/sdc_check.txt: $(foreach view,$(TIMING_VIEWS),$(BUILD)/handoff/sdc_$(view).txt) scripts/handoff_notes.sh \
                        $(wildcard $(SIGNOFF_OUT)/report.json) | $(VIEWS)
	SIGNED_DIR=$(SIGNOFF_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/handoff_notes.sh timing $(BUILD)/handoff $(TIMING_VIEWS) > $@ || (cat $@; exit 1)

# REPORTS
$(VIEWS)/hold_buffer_area.txt: $(BUILD)/signed.inputs scripts/hold_buffer_area.tcl | $(LOGS) $(VIEWS)
	DB=$(SIGNOFF_DIR)/6_final.odb REPORT=$@ $(call VIEWS_TIMED,hold_buffer_area.txt) \
	  $(OPENROAD) scripts/hold_buffer_area.tcl > $(LOGS)/views_hold_buffer_area.log 2>&1 || (tail -5 $(LOGS)/views_hold_buffer_area.log; exit 1)

$(VIEWS)/scan_passages.txt: $(BUILD)/signed.inputs scripts/scan_passages.tcl constraints/shift.sdc | $(LOGS) $(VIEWS)
	DB=$(SIGNOFF_DIR)/6_final.odb SPEF=$(SIGNOFF_DIR)/6_final.spef REPORT=$@ $(call VIEWS_TIMED,scan_passages.txt) \
	  $(OPENROAD) scripts/scan_passages.tcl > $(LOGS)/views_scan_passages.log 2>&1 || (tail -5 $(LOGS)/views_scan_passages.log; exit 1)

HANDOFF_FILES = $(addprefix $(VIEWS)/ssbm.,odb gds lef v spef) \
                $(foreach view,$(TIMING_VIEWS),$(VIEWS)/ssbm_$(view).lib $(VIEWS)/ssbm_$(view).sdc) \
                $(VIEWS)/sdc_check.txt $(VIEWS)/hold_buffer_area.txt $(VIEWS)/scan_passages.txt

$(VIEWS)/contents.txt: $(HANDOFF_FILES) scripts/handoff_notes.sh $(wildcard $(SIGNOFF_OUT)/report.json)
	SIGNED_DIR=$(SIGNOFF_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/handoff_notes.sh list $(VIEWS) > $@

database: $(VIEWS)/ssbm.odb
layout: $(VIEWS)/ssbm.gds
lef: $(VIEWS)/ssbm.lef
liberty: $(foreach view,$(TIMING_VIEWS),$(VIEWS)/ssbm_$(view).lib)
sdc: $(foreach view,$(TIMING_VIEWS),$(VIEWS)/ssbm_$(view).sdc)
spef: $(VIEWS)/ssbm.spef
netlist: $(VIEWS)/ssbm.v
handoff: $(VIEWS)/contents.txt

# BACK-END CHECKS
clock-tree-report: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/clock_tree_report.tcl

hold-buffer-area: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/hold_buffer_area.tcl

slvt-share: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/slvt_share.tcl

utilization: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/utilization.tcl

FINAL_DIR ?= $(BUILD)
check-backend: $(FINAL_DIR)/6_final.odb | $(LOGS)
	@failed=""; \
	for check in clock_tree_report hold_buffer_area slvt_share utilization; do \
	  DB=$(FINAL_DIR)/6_final.odb $(OPENROAD) scripts/$$check.tcl > $(LOGS)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E "^(clock |utilization |$$check:|FAIL)" $(LOGS)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "BACK-END CHECKS FAILED:$$failed"; exit 1; fi

# Passes only when each check fails on its bad case, so a check that has gone
# blind shows here.
BAD_CASES = clock_tree_report:clock_tree_late_sink hold_buffer_area:hold_buffer_surplus \
            slvt_share:slvt_overuse utilization:utilization_core_cut

check-backend-bad: $(FINAL_DIR)/6_final.odb | $(LOGS)
	@for pair in $(BAD_CASES); do \
	  check=$${pair%%:*}; bad=$${pair#*:}; \
	  if DB=$(FINAL_DIR)/6_final.odb CASE=tests/cases/$$bad $(OPENROAD) scripts/$$check.tcl > $(LOGS)/$${check}_bad.log 2>&1; then \
	    echo "$$check passed on tests/cases/$$bad"; exit 1; \
	  fi; \
	  grep -qE "MISS|^$$check: FAIL$$" $(LOGS)/$${check}_bad.log || { echo "$$check failed without a miss on $$bad"; exit 1; }; \
	  grep -E "^case:|MISS|^$$check:" $(LOGS)/$${check}_bad.log; \
	done

# The scan passage check must fail on its case, which moves a flop onto
# another tree by ideal latency and so needs a database from before the tree.
PLACED_DB ?= $(BUILD)/3_place.odb
check-scan-passages-bad: | $(LOGS)
	-DB=$(PLACED_DB) CASE=tests/cases/scan_passage_hold $(OPENROAD) scripts/scan_passages.tcl > $(LOGS)/scan_passages_bad.log 2>&1
	grep "^case:" $(LOGS)/scan_passages_bad.log
	grep "^scan_passages: FAIL, .* passages negative or untimed" $(LOGS)/scan_passages_bad.log

# The hand-off SDC comparison must fail on its case, a worst internal setup path
# 1.6 ps away from sign-off's figure.
HANDOFF_CASE = tests/cases/handoff_sdc_differs
check-handoff-bad: | $(LOGS)
	-DATABASE=$(HANDOFF_CASE)/database.txt SIGNED_DIR=$(HANDOFF_CASE) SIGNOFF_OUT=$(HANDOFF_CASE) \
	  scripts/handoff_notes.sh timing $(HANDOFF_CASE) func_SS > $(LOGS)/handoff_sdc_bad.log 2>&1
	grep "DIFFERS" $(LOGS)/handoff_sdc_bad.log
	grep "^handoff_sdc_check: FAIL" $(LOGS)/handoff_sdc_bad.log
# FIGURES FOR CHIP INTEGRATION
# They read a finished database and sign-off's output for it, and have no
# prerequisites, so that they never start a flow stage. Run them after make signoff.
INTEGRATION_DB = $(SIGNOFF_DIR)/6_final.odb

tree-bus-report: | $(LOGS)
	@DB=$(INTEGRATION_DB) PARASITICS=$(SIGNOFF_OUT)/parasitics $(TIMED) $(OPENROAD) scripts/tree_bus_report.tcl \
	  > $(LOGS)/tree_bus_report.log 2>&1; status=$$?; cat $(LOGS)/tree_bus_report.log; exit $$status

pin-map: | $(LOGS)
	@DB=$(INTEGRATION_DB) $(OPENROAD) scripts/pin_map.tcl > $(LOGS)/pin_map.log 2>&1; status=$$?; \
	  cat $(LOGS)/pin_map.log; exit $$status

integration-figures: | $(LOGS)
	@failed=""; \
	$(MAKE) --no-print-directory tree-bus-report || failed="$$failed tree_bus_report"; \
	$(MAKE) --no-print-directory pin-map || failed="$$failed pin_map"; \
	jq -er '.checks.ir.items | if length == 0 then error("no ir items") else .[] | "ir \(.name): \(.text)" end' \
	  $(SIGNOFF_OUT)/report.json || failed="$$failed ir"; \
	jq -er '[.figures | to_entries[] | select(.key | startswith("clock_arrival_scan_clk"))] | if length == 0 then error("no scan_clk arrival") else .[] | "\(.key | rtrimstr("_ns")) \(.value * 1000) ps" end' \
	  $(SIGNOFF_OUT)/report.json || failed="$$failed scan_clk"; \
	grep -E "^chain .* (flops|passage)" $(BUILD)/reports/scan_chains.txt || failed="$$failed scan_chains"; \
	if [ -n "$$failed" ]; then echo "INTEGRATION FIGURES FAILED:$$failed"; exit 1; fi

# Passes only when the report fails for the reason that the bad input gives it.
# One corner is enough for each, and the SPEF case stops before reading the database.
integration-figures-bad: | $(LOGS)
	@if CASE=tests/cases/antenna_bus_cut CORNERS=FF DB=$(INTEGRATION_DB) PARASITICS=$(SIGNOFF_OUT)/parasitics \
	  $(OPENROAD) scripts/tree_bus_report.tcl > $(LOGS)/tree_bus_report_bad.log 2>&1; then \
	  echo "tree_bus_report passed on tests/cases/antenna_bus_cut"; exit 1; fi
	@grep -E "^case:|^FAIL|^tree_bus_report:" $(LOGS)/tree_bus_report_bad.log
	@grep -q "^FAIL FF: no path" $(LOGS)/tree_bus_report_bad.log
	@if CORNERS=FF DB=$(INTEGRATION_DB) PARASITICS=tests/cases/antenna_bus_cut $(OPENROAD) scripts/tree_bus_report.tcl \
	  > $(LOGS)/tree_bus_report_nospef.log 2>&1; then echo "tree_bus_report passed without a SPEF"; exit 1; fi
	@grep -E "^FAIL|^tree_bus_report:" $(LOGS)/tree_bus_report_nospef.log
	@grep -q "FF.spef is missing" $(LOGS)/tree_bus_report_nospef.log

# README PICTURE
# The cells of the final database coloured by unit, without routing, written
# over the committed runs/ssbm_units.png.
unit-picture: | $(LOGS)
	@DB=$(INTEGRATION_DB) OUT=$(BUILD)/unit_map.tsv $(OPENROAD) scripts/unit_map.tcl > $(LOGS)/unit_map.log 2>&1 \
	  || { cat $(LOGS)/unit_map.log; exit 1; }
	@grep "^unit_map:" $(LOGS)/unit_map.log
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(BUILD)/unit_map.tsv runs/ssbm_units.png

# GLOBAL-ROUTE USAGE AROUND THE MACROS
# Pictures of guide demand over track capacity on M5 to M7 beside the sample FIFO
# column and the weight SRAM, where the supply stacks take tracks.
groute-usage-picture: | $(LOGS)
	DB=$(BUILD)/5_1_groute.odb OUT=$(BUILD)/reports/groute_usage.txt $(OPENROAD) scripts/groute_usage_map.tcl \
	  > $(LOGS)/groute_usage.log 2>&1 || (tail -5 $(LOGS)/groute_usage.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/groute_usage_picture.py $(BUILD)/reports/groute_usage.txt runs/p9_groute_fifo.png 0,70,90,215
	$(KLAYOUT_PYTHON) scripts/groute_usage_picture.py $(BUILD)/reports/groute_usage.txt runs/p9_groute_weights.png 150,200,237.168,282.15

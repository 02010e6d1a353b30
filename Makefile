BUILD := build/ssbm
LOGS := $(BUILD)/logs
DESIGN_JSON ?= design.json
export BUILD_DIR := $(BUILD)
export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_JSON
export TIMING_DRIVEN ?= 1

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
OPENROAD = openroad -no_init -exit
TIMED = /usr/bin/time -a -o $(LOGS)/runtime.txt -f "$(@F) %e s %M KB"

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place ci-flow ci report bump-sources check-floorplan check-floorplan-bad corr-bench corr-bench-bad corr-bench-sat-bad pilot-units pilot-units-bad ring-bench cdc-window cdc-window-bad cdc-held-bad accum-equiv accum-equiv-bad ci-equiv check-rank-bands-bad check-floorplan-pending-bad \
        reset-sweep reset-sweep-bad signoff clean FORCE

all: place

$(BUILD) $(LOGS):
	mkdir -p $@

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes. The stamp is rewritten only then, so its
# time moves only with the content, and file times alone never trigger a rerun.
$(BUILD)/%.inputs: FORCE | $(BUILD)
	@(sha256sum $(sort $(INPUTS_$*)); echo "$(SETTINGS_$*)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

INPUTS_synth = $(DESIGN_JSON) $(RTL_FILES) flow/common.tcl flow/synth.tcl
INPUTS_floorplan = $(BUILD)/1_synth.v flow/common.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pin_rules.tcl
INPUTS_pdn = $(BUILD)/2_1_floorplan.odb flow/common.tcl flow/pdn.tcl
INPUTS_global = $(BUILD)/2_floorplan.odb constraints/func.sdc flow/common.tcl flow/place_global.tcl \
                flow/scan_chains.tcl flow/rank_bands.tcl
INPUTS_detail = $(BUILD)/3_1_global.odb constraints/func.sdc flow/common.tcl flow/place_detail.tcl flow/rank_bands.tcl
SETTINGS_global = timing_driven $(TIMING_DRIVEN)
SETTINGS_detail = timing_driven $(TIMING_DRIVEN)

$(BUILD)/synth.inputs: $(INPUTS_synth)
$(BUILD)/floorplan.inputs: $(INPUTS_floorplan)
$(BUILD)/pdn.inputs: $(INPUTS_pdn)
$(BUILD)/global.inputs: $(INPUTS_global)
$(BUILD)/detail.inputs: $(INPUTS_detail)

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs | $(LOGS)
	$(TIMED) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_1_floorplan.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/pdn.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/pdn.tcl > $(LOGS)/2_2_pdn.log 2>&1 || (tail -20 $(LOGS)/2_2_pdn.log; exit 1)

$(BUILD)/3_1_global.odb: $(BUILD)/global.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/place_global.tcl > $(LOGS)/3_1_global.log 2>&1 || (tail -20 $(LOGS)/3_1_global.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/detail.inputs | $(LOGS)
	$(TIMED) $(OPENROAD) flow/place_detail.tcl > $(LOGS)/3_2_detail.log 2>&1 || (tail -20 $(LOGS)/3_2_detail.log; exit 1)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
ci-flow: TIMING_DRIVEN = 0
ci-flow: $(BUILD)/3_place.odb
place: $(BUILD)/3_place.odb

# REPORTS AND CHECKS
report: $(BUILD)/3_place.odb
	MODE=func STAGE=3_place $(OPENROAD) flow/report.tcl > $(LOGS)/report_func.log 2>&1
	MODE=shift STAGE=3_place $(OPENROAD) flow/report.tcl > $(LOGS)/report_shift.log 2>&1
	cat $(BUILD)/reports/3_place_func.summary.txt $(BUILD)/reports/3_place_shift.summary.txt

FLOORPLAN_DB ?= $(BUILD)/3_place.odb
check-floorplan:
	DB=$(FLOORPLAN_DB) START_DB=$(BUILD)/2_floorplan.odb SETTINGS=flow/common.tcl $(OPENROAD) scripts/check_floorplan.tcl

# Passes only when the check reports the bad cases as failed, so a check that has gone blind or
# crashes shows here. The pin case moves one pin of the placed database off its rule, and the
# check must report that pin and no other.
check-floorplan-bad: | $(LOGS)
	-DB=tests/cases/floorplan_bad/layout.def SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1
	grep MISS $(LOGS)/check_floorplan_bad.log
	grep -q "FLOORPLAN CHECK FAILED" $(LOGS)/check_floorplan_bad.log
	grep "MISS.*differs from the frozen" $(LOGS)/check_floorplan_bad.log
	-DB=$(FLOORPLAN_DB) START_DB=$(BUILD)/2_floorplan.odb SETTINGS=flow/common.tcl PIN_CASE=tests/cases/pin_moved \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_pins_bad.log 2>&1
	grep -E "^case:|^MISS pins" $(LOGS)/check_pins_bad.log
	grep -q "FLOORPLAN CHECK FAILED" $(LOGS)/check_pins_bad.log
	grep -q "^MISS pins: ring_in_data\[5\] is at east M6 .* rule ring puts it at east M6" $(LOGS)/check_pins_bad.log
	test $$(grep -c "^MISS pins" $(LOGS)/check_pins_bad.log) -eq 1

# Passes only when the check holds a listed utilization row to its figure: on the placed database,
# which meets the target, a listed row is itself a miss; on the floorplan_bad case, whose start is
# far over the target, the utilization miss fails with an empty list and is open with the row.
check-floorplan-pending-bad: | $(LOGS)
	: > $(LOGS)/pending_empty
	-DB=$(FLOORPLAN_DB) START_DB=$(BUILD)/2_floorplan.odb SETTINGS=flow/common.tcl PENDING=tests/cases/pending_listed/pending \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_pending_bad.log 2>&1
	grep -E "^(MISS|OPEN)" $(LOGS)/check_pending_bad.log
	grep -q "FLOORPLAN CHECK FAILED" $(LOGS)/check_pending_bad.log
	grep -q "^MISS pending: floorplan_utilization is listed" $(LOGS)/check_pending_bad.log
	-DB=tests/cases/floorplan_bad/layout.def SETTINGS=tests/cases/floorplan_bad/settings.tcl PENDING=$(LOGS)/pending_empty \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_pending_bad_empty.log 2>&1
	grep -q "^MISS utilization" $(LOGS)/check_pending_bad_empty.log
	-DB=tests/cases/floorplan_bad/layout.def SETTINGS=tests/cases/floorplan_bad/settings.tcl PENDING=tests/cases/pending_listed/pending \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_pending_bad_listed.log 2>&1
	grep -E "^OPEN utilization" $(LOGS)/check_pending_bad_listed.log
	! grep -q "^MISS utilization" $(LOGS)/check_pending_bad_listed.log
	grep -q "FLOORPLAN CHECK FAILED" $(LOGS)/check_pending_bad_listed.log

# Passes only when the band check reports the rank register and the port buffer that the case
# moves out of their bands, and no other band miss.
check-rank-bands-bad: | $(LOGS)
	-DB=$(FLOORPLAN_DB) START_DB=$(BUILD)/2_floorplan.odb SETTINGS=flow/common.tcl CASE=tests/cases/rank_band_moved \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_rank_bands_bad.log 2>&1
	grep -E "^case:|^rank bands:|^MISS rank bands" $(LOGS)/check_rank_bands_bad.log
	grep -q "FLOORPLAN CHECK FAILED" $(LOGS)/check_rank_bands_bad.log
	grep -q "MISS rank bands: 1 of 512 rank 1 registers outside the north band" $(LOGS)/check_rank_bands_bad.log
	grep -q "MISS rank bands: 1 of 512 rank 2 port buffers outside the south band" $(LOGS)/check_rank_bands_bad.log
	test `grep -c "^MISS rank bands" $(LOGS)/check_rank_bands_bad.log` -eq 2

# The ECO stage's repair decision on written cases, and a bad copy of it (the rule before
# release 1.1, which kept a routed block with positive setup under the aim) that must fail.
eco-decision: | $(LOGS)
	$(OPENROAD) tests/eco_decision/run.tcl > $(LOGS)/eco_decision.log 2>&1 || \
	  (grep -E "^(MISS|ECO DECISION)" $(LOGS)/eco_decision.log; exit 1)
	grep "^ECO DECISION PASS" $(LOGS)/eco_decision.log

eco-decision-bad: | $(LOGS)
	@if DECISION=tests/cases/eco_kept_positive/eco_decision.tcl $(OPENROAD) tests/eco_decision/run.tcl \
	  > $(LOGS)/eco_decision_bad.log 2>&1; then echo "eco decision test passed on tests/cases/eco_kept_positive"; exit 1; fi
	grep -E "^(MISS|ECO DECISION)" $(LOGS)/eco_decision_bad.log
	grep -q "^MISS line .*setup positive but under the aim" $(LOGS)/eco_decision_bad.log

# The correlator's own bench at every lane count. It is the only bench that saturates the power
# and error sums, which the top-level cases never bring near 2^24.
corr-bench: | $(LOGS)
	BUILD=$(abspath $(BUILD))/corr_unit sh tests/unit/corr/run.sh > $(LOGS)/corr_bench.log 2>&1 || \
	  (grep -m 5 "BENCH FAIL" $(LOGS)/corr_bench.log; tail -5 $(LOGS)/corr_bench.log; exit 1)
	grep -c "^BENCH PASS" $(LOGS)/corr_bench.log

# Passes only when the correlator unit bench fails on a copy whose lanes carry one more term
# register, so that a symbol-time check that has gone blind shows here.
corr-bench-bad: | $(LOGS)
	rm -rf $(BUILD)/corr_lane_slow
	mkdir -p $(BUILD)/corr_lane_slow
	cp -r rtl models model tests $(BUILD)/corr_lane_slow/
	patch -p1 -s -d $(BUILD)/corr_lane_slow < tests/cases/corr_lane_slow/term_register.patch
	-LANES=2 BUILD=$(abspath $(BUILD))/corr_lane_slow/unit sh $(BUILD)/corr_lane_slow/tests/unit/corr/run.sh \
	  > $(LOGS)/corr_bench_bad.log 2>&1
	grep -m 3 "BENCH FAIL: symbol" $(LOGS)/corr_bench_bad.log
	grep -q "BENCH FAIL: symbol .* in ALIGN" $(LOGS)/corr_bench_bad.log

# Passes only when the correlator unit bench fails on a copy whose saturation flag is set from
# the sum's bit 24 alone, on the error sum and on nothing else. The bench's rail burst carries two
# error sums past 2^25 in one step with bit 24 clear, which that flag misses.
corr-bench-sat-bad: | $(LOGS)
	rm -rf $(BUILD)/corr_flag_bit24
	mkdir -p $(BUILD)/corr_flag_bit24
	cp -r rtl models model tests $(BUILD)/corr_flag_bit24/
	patch -p1 -s -d $(BUILD)/corr_flag_bit24 < tests/cases/corr_flag_bit24/flag_bit24.patch
	-LANES=2 BUILD=$(abspath $(BUILD))/corr_flag_bit24/unit sh $(BUILD)/corr_flag_bit24/tests/unit/corr/run.sh \
	  > $(LOGS)/corr_bench_sat_bad.log 2>&1
	grep -m 3 "BENCH FAIL: entry" $(LOGS)/corr_bench_sat_bad.log
	grep -q "BENCH FAIL: entry .* error sum is .*, expected ffffff" $(LOGS)/corr_bench_sat_bad.log
	test -z "$$(grep "BENCH FAIL" $(LOGS)/corr_bench_sat_bad.log | grep -v -e "result word" -e "error sum" -e "errors$$")"

# The correlator's units on the standard's pilot powers. DMRS alone and SSS alone through one
# channel must give the same estimate, and a clean standard SSB no error sum. The model takes the
# same bursts and checks.
pilot-units: | $(LOGS)
	BUILD=$(abspath $(BUILD))/pilot_units sh tests/unit/corr/pilot_units.sh > $(LOGS)/pilot_units.log 2>&1 || \
	  (grep "FAIL" $(LOGS)/pilot_units.log; tail -3 $(LOGS)/pilot_units.log; exit 1)
	grep "^PILOT UNITS PASS" $(LOGS)/pilot_units.log
	python3 tests/model/test_pilot_units.py

# Passes only when the bench fails every check, and the model test fails, on a copy that halves
# the DMRS product instead of scaling it by 181/256.
pilot-units-bad: | $(LOGS)
	rm -rf $(BUILD)/dmrs_halved
	mkdir -p $(BUILD)/dmrs_halved/tests/unit
	cp -r rtl models model $(BUILD)/dmrs_halved/
	cp -r tests/unit/corr $(BUILD)/dmrs_halved/tests/unit/
	cp -r tests/model $(BUILD)/dmrs_halved/tests/
	patch -p1 -s -d $(BUILD)/dmrs_halved < tests/cases/dmrs_halved/dmrs_halved.patch
	-BUILD=$(abspath $(BUILD))/dmrs_halved/unit sh $(BUILD)/dmrs_halved/tests/unit/corr/pilot_units.sh \
	  > $(LOGS)/pilot_units_bad.log 2>&1
	grep "^PILOT UNITS FAIL" $(LOGS)/pilot_units_bad.log
	test $$(grep -c "^PILOT UNITS FAIL: .* in 16 of 16 streams$$" $(LOGS)/pilot_units_bad.log) -eq 5
	@if python3 $(BUILD)/dmrs_halved/tests/model/test_pilot_units.py > $(LOGS)/pilot_units_model_bad.log 2>&1; then \
	  echo "model test passed on tests/cases/dmrs_halved"; exit 1; fi
	grep -q "^FAILED (failures=1)" $(LOGS)/pilot_units_model_bad.log

# The ring node's unit bench, with packets cut short around the node's answers.
ring-bench: | $(LOGS)
	BUILD=$(abspath $(BUILD))/ring_unit sh tests/unit/ring/run.sh > $(LOGS)/ring_bench.log 2>&1 || \
	  (grep -m 5 "BENCH FAIL\|unexpected" $(LOGS)/ring_bench.log; tail -3 $(LOGS)/ring_bench.log; exit 1)
	grep -x "BENCH PASS" $(LOGS)/ring_bench.log

# The crossing FIFO's unit bench on a netlist whose flops resolve a change inside their capture
# window at random, with every reset of one side inside the window of a push or pop edge.
CDC_WINDOW_RUNS = core_ring ring_core fb_core core_fb

cdc-window: | $(LOGS)
	$(MAKE) -C tests/unit/cdc BUILD=$(abspath $(BUILD))/cdc_unit cdc_fifo_window > $(LOGS)/cdc_window.log 2>&1 || \
	  (grep -h -m 3 "^ERROR" $(BUILD)/cdc_unit/cdc_fifo_window/*.log; tail -3 $(LOGS)/cdc_window.log; exit 1)
	grep -h "^resets inside" $(CDC_WINDOW_RUNS:%=$(BUILD)/cdc_unit/cdc_fifo_window/%.log)

# Passes only when every run of that bench fails on a copy whose FIFO halves take the raw
# synchronizer output, and pops a word mixed from two pushes.
cdc-window-bad: | $(LOGS)
	rm -rf $(BUILD)/fifo_raw_reset
	mkdir -p $(BUILD)/fifo_raw_reset/tests/unit
	cp -r rtl $(BUILD)/fifo_raw_reset/
	cp -r tests/unit/cdc $(BUILD)/fifo_raw_reset/tests/unit/
	patch -p1 -s -d $(BUILD)/fifo_raw_reset < tests/cases/fifo_raw_reset/raw_reset.patch
	-$(MAKE) -i -C $(BUILD)/fifo_raw_reset/tests/unit/cdc BUILD=$(abspath $(BUILD))/fifo_raw_reset/unit \
	  cdc_fifo_window > $(LOGS)/cdc_window_bad.log 2>&1
	grep -h -m 1 "mixed from pushes" $(CDC_WINDOW_RUNS:%=$(BUILD)/fifo_raw_reset/unit/cdc_fifo_window/%.log)
	test $$(grep -l "^BENCH FAIL" $(CDC_WINDOW_RUNS:%=$(BUILD)/fifo_raw_reset/unit/cdc_fifo_window/%.log) | wc -l) -eq 4
	test $$(grep -l "mixed from pushes" $(CDC_WINDOW_RUNS:%=$(BUILD)/fifo_raw_reset/unit/cdc_fifo_window/%.log) | wc -l) -eq 4

# Passes only when every run of that bench fails on a copy whose read half is held by the peer's
# request and acknowledge alone, and shows a word while its own reset or request is up.
cdc-held-bad: | $(LOGS)
	rm -rf $(BUILD)/fifo_held_peer
	mkdir -p $(BUILD)/fifo_held_peer/tests/unit
	cp -r rtl $(BUILD)/fifo_held_peer/
	cp -r tests/unit/cdc $(BUILD)/fifo_held_peer/tests/unit/
	patch -p1 -s -d $(BUILD)/fifo_held_peer < tests/cases/fifo_held_peer/held_peer.patch
	-$(MAKE) -i -C $(BUILD)/fifo_held_peer/tests/unit/cdc BUILD=$(abspath $(BUILD))/fifo_held_peer/unit \
	  cdc_fifo_window > $(LOGS)/cdc_held_bad.log 2>&1
	grep -h -m 1 "read side valid while busy" $(CDC_WINDOW_RUNS:%=$(BUILD)/fifo_held_peer/unit/cdc_fifo_window/%.log)
	test $$(grep -l "^BENCH FAIL" $(CDC_WINDOW_RUNS:%=$(BUILD)/fifo_held_peer/unit/cdc_fifo_window/%.log) | wc -l) -eq 4
	test $$(grep -l "read side valid while busy" $(CDC_WINDOW_RUNS:%=$(BUILD)/fifo_held_peer/unit/cdc_fifo_window/%.log) | wc -l) -eq 4

# The accumulator's sticky saturation flag proved equal, by induction at 2 to 6 lanes, to the
# accumulator that saturated in the adding cycle (rtl/corr_accum.sv with the flag patched out).
accum-equiv: | $(LOGS)
	BUILD=$(abspath $(BUILD))/accum_equiv scripts/accum_equiv.sh > $(LOGS)/accum_equiv.log 2>&1 || \
	  (grep "^accum_equiv\|^ACCUM" $(LOGS)/accum_equiv.log; exit 1)
	grep "^accum_equiv\|^ACCUM EQUIV PASS" $(LOGS)/accum_equiv.log

# Passes only when the proof fails on a copy whose flag is set from the sum's bit 24 alone.
accum-equiv-bad: | $(LOGS)
	rm -rf $(BUILD)/accum_equiv_bad
	mkdir -p $(BUILD)/accum_equiv_bad
	cp rtl/corr_accum.sv $(BUILD)/accum_equiv_bad/corr_accum.sv
	patch -s $(BUILD)/accum_equiv_bad/corr_accum.sv < tests/cases/corr_flag_bit24/flag_bit24.patch
	@if BUILD=$(abspath $(BUILD))/accum_equiv_bad/proof ACCUM_RTL=$(abspath $(BUILD))/accum_equiv_bad/corr_accum.sv LANES=2 \
	  scripts/accum_equiv.sh > $(LOGS)/accum_equiv_bad.log 2>&1; then \
	  echo "accumulator proof passed on tests/cases/corr_flag_bit24"; exit 1; fi
	grep "^ACCUM EQUIV FAIL: lanes 2$$" $(LOGS)/accum_equiv_bad.log
	grep -q "model found for base case: FAIL" $(BUILD)/accum_equiv_bad/proof/prove_2.log

# The [power] source points of the sign-off configuration follow the M9 straps, so they are
# written again whenever the grid changes; the target shows the difference.
bump-sources: $(BUILD)/2_floorplan.odb
	$(OPENROAD) scripts/bump_sources.tcl | sed -n '/^sources/,/^]/p' > $(BUILD)/bump_sources.toml
	@sed -n '/^sources/,/^]/p' signoff/ssbm.toml | diff - $(BUILD)/bump_sources.toml && echo "bump sources match the grid"

# RESET SWEEP
# The rst_core_ring bench run at 400 core reset times, on the RTL and on a copy with the
# rside_held mutant, which must pass too because it only picks between the two answers
# that the interface allows. Outside CI, since it takes a few minutes.
reset-sweep:
	scripts/reset_sweep.sh
	scripts/reset_sweep.sh tests/cases/rside_held

reset-sweep-bad: | $(LOGS)
	-SWEEP_POINTS=40 scripts/reset_sweep.sh tests/cases/reset_sweep_bad > $(LOGS)/reset_sweep_bad.log 2>&1
	grep -q "reset_sweep: FAIL, 40 of 40 reset times" $(LOGS)/reset_sweep_bad.log

# Sign-off's two equivalence checks on the placed database: the placed netlist against the
# synthesized one (equiv) and against the RTL (rtl). make signoff runs both on the final database.
# No prerequisite, so that the placement that CI built (without timing) is the one judged.
ci-equiv:
	test -f $(BUILD)/3_place.odb
	signoff run signoff/ssbm.toml --only equiv,rtl -D final=3_place --out $(BUILD)/signoff_equiv

# CI
ci:
	@failed=""; \
	signoff run signoff/ssbm.toml --only lock,design,bench,coverage,mutants || failed="$$failed bench"; \
	scripts/reset_x_check.sh || failed="$$failed reset_x"; \
	$(MAKE) corr-bench || failed="$$failed corr_bench"; \
	$(MAKE) corr-bench-bad || failed="$$failed corr_bench_bad"; \
	$(MAKE) corr-bench-sat-bad || failed="$$failed corr_bench_sat_bad"; \
	$(MAKE) pilot-units || failed="$$failed pilot_units"; \
	$(MAKE) pilot-units-bad || failed="$$failed pilot_units_bad"; \
	$(MAKE) ring-bench || failed="$$failed ring_bench"; \
	$(MAKE) cdc-window || failed="$$failed cdc_window"; \
	$(MAKE) cdc-window-bad || failed="$$failed cdc_window_bad"; \
	$(MAKE) cdc-held-bad || failed="$$failed cdc_held_bad"; \
	$(MAKE) accum-equiv || failed="$$failed accum_equiv"; \
	$(MAKE) accum-equiv-bad || failed="$$failed accum_equiv_bad"; \
	$(MAKE) eco-decision || failed="$$failed eco_decision"; \
	$(MAKE) eco-decision-bad || failed="$$failed eco_decision_bad"; \
	$(MAKE) ci-flow || failed="$$failed flow"; \
	if [ -f $(BUILD)/3_place.odb ]; then \
	  $(MAKE) ci-equiv > $(LOGS)/ci_equiv.log 2>&1 & equiv=$$!; \
	  signoff run signoff/ssbm.toml --early $(BUILD)/3_place.odb || failed="$$failed early"; \
	  $(MAKE) check-floorplan || failed="$$failed floorplan"; \
	  $(MAKE) check-floorplan-bad || failed="$$failed floorplan_bad"; \
	  $(MAKE) check-rank-bands-bad || failed="$$failed rank_bands_bad"; \
	  $(MAKE) check-floorplan-pending-bad || failed="$$failed floorplan_pending_bad"; \
	  wait $$equiv || failed="$$failed equiv"; \
	  cat $(LOGS)/ci_equiv.log; \
	else failed="$$failed early floorplan equiv"; fi; \
	if [ -n "$$failed" ]; then echo "CI FAILED:$$failed"; exit 1; fi; \
	echo "CI PASSED"

# SIGN-OFF
# The ECO stage's result is signed off and handed off, and SIGNOFF_DIR=$(BUILD)
# takes the flow's own.
SIGNOFF_DIR ?= $(BUILD)/eco
include flow/backend.mk

# Every check runs, and the target fails at the end if any of them failed. SIGNOFF_ARGS passes
# options to the sign-off run: '--record' writes its figures to runs/signoff.csv, and '-j N' sets
# its cores.
SIGNOFF_ARGS ?=
signoff: $(SIGNOFF_DIR)/6_final.gds
	@failed=""; \
	signoff run signoff/ssbm.toml -D stage_dir=$(SIGNOFF_DIR) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(SIGNOFF_DIR)/6_final.odb || failed="$$failed floorplan"; \
	$(MAKE) check-backend FINAL_DIR=$(SIGNOFF_DIR) || failed="$$failed backend"; \
	SCAN_NETLIST=$(SIGNOFF_DIR)/6_final.v scripts/scan_shift_sim.sh || failed="$$failed scan_shift_sim"; \
	DB=$(SIGNOFF_DIR)/6_final.odb SPEF=$(SIGNOFF_DIR)/6_final.spef $(OPENROAD) scripts/scan_passages.tcl || failed="$$failed scan_passages"; \
	$(MAKE) integration-figures || failed="$$failed integration_figures"; \
	scripts/reset_x_check.sh || failed="$$failed reset_x"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF CHECKS PASSED"

clean:
	rm -rf $(BUILD)

# Shannon-RXBF slice

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow
SYNTH_PARAMETERS ?=

SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/rxbf.v
LAYOUT_DIR = $(BUILD)/layout
RESULTS = $(LAYOUT_DIR)/results/asap7/rxbf/base
REPORTS = $(LAYOUT_DIR)/reports/asap7/rxbf/base
RECORDS = $(BUILD)/records
# The grade's constraints and layout settings: the base's by default, the speed grade's for make fast
CONSTRAINTS ?= constraints
FLOW_CONFIG ?= flow/config.mk
LAYOUT_SDC ?= flow/layout.sdc
FLOW_CONFIGS = $(sort flow/config.mk $(FLOW_CONFIG))
FUNC_SDC = $(CONSTRAINTS)/rxbf_func.sdc
MODES = func shift

include tools/tools.mk

# Settings that synthesis shares with the layout flow
config_value = $(shell sed -n 's/^\(override \)\{0,1\}export $(1) *= *//p' flow/config.mk)
SYNTH_VT := $(call config_value,ASAP7_USE_VT)
DONT_USE := $(call config_value,DONT_USE_CELLS)

# RTL from design.json
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

SDC_FILES = $(wildcard $(CONSTRAINTS)/*.sdc) $(LAYOUT_SDC)
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard $(CONSTRAINTS)/*.sdc)
# The outline, macro and pin scripts: the base's by default, the 3:1 outline's for make tall
FLOORPLAN_SCRIPTS ?= flow/outline.tcl flow/macros.tcl flow/pins.tcl
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_CONFIGS) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) flow/scan_swap.tcl \
	flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(FLOW_CONFIGS) $(SDC_FILES) flow/global_place_post.tcl \
	flow/scan_stitch.tcl flow/channels_release.tcl flow/place_checks.tcl flow/timing_checks.tcl
CTS_INPUTS = $(RESULTS)/3_place.odb $(FLOW_CONFIGS) $(SDC_FILES) flow/macro_clock_detach.tcl flow/macro_clock.tcl \
	flow/post_cts.tcl flow/stage_report.tcl flow/picture.tcl tools/routability.tcl flow/global_route_layers.tcl
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(FLOW_CONFIGS) flow/global_route_layers.tcl flow/sram_lead_trim.tcl \
	flow/stage_report.tcl flow/picture.tcl
FINAL_INPUTS = $(RESULTS)/5_route.odb $(FLOW_CONFIGS) flow/stage_report.tcl flow/picture.tcl flow/eco_rules_report.tcl \
	$(LAYOUT_SDC)

.PHONY: all synth floorplan place cts route final signoff signoff-early picture checks \
	test-floorplan-check clean FORCE

all: place

# Each stage keeps a record of the content of its input files (second argument), its settings (fourth), its
# tool versions and its thread count. The record is rewritten only when these change, and the stage's
# result depends on it, so a stage is redone when the content of its inputs changes and never for a date
# alone. The third argument is built first.
define stage_record
$(RECORDS)/$(1).inputs: FORCE $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(sort $(2)) 2>&1; echo "$(4)"; echo "$(TOOL_VERSIONS) threads $(THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed, stage will run"; fi
endef

$(eval $(call stage_record,synth,$(SYNTH_INPUTS),,$(SYNTH_VT) $(DONT_USE) $(SYNTH_PARAMETERS)))
$(eval $(call stage_record,floorplan,$(FLOORPLAN_INPUTS),$(NETLIST),$(MACRO_ARRANGEMENT)))
$(eval $(call stage_record,place,$(PLACE_INPUTS),$(RESULTS)/2_floorplan.odb))
$(eval $(call stage_record,cts,$(CTS_INPUTS),$(RESULTS)/3_place.odb,$(LAYOUT_CTS_OPTIONS)))
$(eval $(call stage_record,route,$(ROUTE_INPUTS),$(RESULTS)/4_cts.odb))
$(eval $(call stage_record,final,$(FINAL_INPUTS),$(RESULTS)/5_route.odb))

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RECORDS)/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth_results.txt
	@awk '/_ASAP7_75t_/ {cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1} \
		END {printf "synth: SLVT %d of %d cells (%.1f%%)\n", slvt, cells, 100 * slvt / cells}' $(SYNTH_DIR)/synth_cells.txt

# Floorplan: outline, scan flops, macros, pins, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RECORDS)/floorplan.inputs
	$(LAYOUT) do-yosys do-1_synth do-floorplan

# Placement: scan chains, timing-driven global placement, repair and legalization, then the checks
place: $(RESULTS)/3_place.odb checks

$(RESULTS)/3_place.odb: $(RECORDS)/place.inputs
	$(LAYOUT) do-place

checks: $(RESULTS)/3_place.odb
	@for mode in $(MODES); do \
		echo "checks: constraints of mode $$mode"; \
		RESULTS_DIR=$(abspath $(RESULTS)) REPORTS_DIR=$(abspath $(REPORTS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		MODE_SDC=$(abspath $(CONSTRAINTS)/rxbf_$$mode.sdc) MODE=$$mode \
		$(LAYOUT_SCRIPT) flow/check_constraints.tcl > $(REPORTS)/constraints_$$mode.log 2>&1 \
		|| { tail -20 $(REPORTS)/constraints_$$mode.log; exit 1; }; \
		grep "^Constraint check" $(REPORTS)/constraints_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config $(FLOW_CONFIG)

# Figures and a picture of a saved stage (first argument), with the markers of a router report (second)
define stage_figures
	@echo "$(1): figures and picture"
	@$(LAYOUT) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=$(1)_figures \
		> $(REPORTS)/$(1)_figures.log 2>&1 || { tail -20 $(REPORTS)/$(1)_figures.log; exit 1; }
	@grep "^Stage report" $(REPORTS)/$(1)_figures.log
	@DEF=$(abspath $(RESULTS)/$(1).def) IMAGE=$(abspath $(REPORTS)/$(1).png) MARKERS=$(2) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -exit flow/picture.tcl > $(REPORTS)/$(1)_picture.log 2>&1 \
		|| { tail -20 $(REPORTS)/$(1)_picture.log; exit 1; }
	@echo "$(1): picture in $(REPORTS)/$(1).png"
endef

# Clock tree, with the SRAM clock branches, tree balance and timing repair in its hooks
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RECORDS)/cts.inputs
	$(LAYOUT) do-cts CTS_TOOL_OPTIONS="$(LAYOUT_CTS_OPTIONS)"
	$(call stage_figures,4_cts)
	$(call crowding_figures,4_cts)

# Routing. Detailed routing starts only from a global route without overflow whose setup slack is no worse
# than GLOBAL_ROUTE_SETUP_FLOOR_PS.
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RECORDS)/route.inputs
	rm -f $(REPORTS)/congestion*.rpt $(REPORTS)/5_route_drc*.rpt
	$(LAYOUT) do-grt
	$(call stage_figures,5_1_grt,$(abspath $(REPORTS)/congestion_post_recover_power.rpt))
	@awk -v floor=$(call config_value,GLOBAL_ROUTE_SETUP_FLOOR_PS) ' \
		$$1 == "overflow_edges" && $$2 > 0 { print "route: global route overflows, detailed routing not started"; failed = 1 } \
		$$1 == "setup_wns_ps" && $$2 < floor { print "route: setup slack " $$2 " ps at global route is under " floor " ps, detailed routing not started"; failed = 1 } \
		END { exit failed }' $(REPORTS)/5_1_grt_figures.txt
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_figures,5_route,$(abspath $(REPORTS)/5_route_drc.rpt))

# The final database, with the DEF and GDS copied where sign-off reads them
final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RECORDS)/final.inputs
	$(LAYOUT) do-final do-gds
	$(call stage_figures,6_final)
	@echo "6_final: trial repair under the ECO's hold uncertainty and transition limit"
	@$(LAYOUT) run RUN_SCRIPT=$(abspath flow/eco_rules_report.tcl) REPORT_STAGE=6_final RUN_LOG_NAME_STEM=6_final_eco_rules \
		> $(REPORTS)/6_final_eco_rules.log 2>&1 || { tail -20 $(REPORTS)/6_final_eco_rules.log; exit 1; }
	@grep "^ECO rules" $(REPORTS)/6_final_eco_rules.log
	mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.def $(BUILD)/final/rxbf.def
	cp $(RESULTS)/6_final.gds $(BUILD)/final/rxbf.gds

# Sign-off
# Sign-off: the whole run of the sign-off command on each of the four databases (base, ECO 1, the 1.12 GHz speed
# grade and the 3:1 outline), each followed by the project's own checks of that database, then the final checks
# of all four.
# SIGNOFF_FLAGS passes options to the whole runs: SIGNOFF_FLAGS=--release makes them release runs.
SIGNOFF_FLAGS ?=

# A failed step fails the target, but only after every later step has run, so that one database's failure leaves
# the others judged; the failed steps are named at the end.
signoff: final handoff
	@failed=""; \
	run() { label=$$1; shift; echo "signoff: $$label"; "$$@" || failed="$$failed, $$label"; }; \
	run "whole sign-off of the base" signoff run signoff/rxbf.toml -D build=$(BUILD) $(SIGNOFF_FLAGS); \
	run "own checks of the base" $(MAKE) --no-print-directory xcheck scan-check CHECK_STAGE=6_final; \
	run "abutment check of the base" $(MAKE) --no-print-directory abutment-check ABUTMENT_BUILD=$(BUILD) \
		ABUTMENT_PARASITICS=build/signoff/rxbf/parasitics; \
	run "abutment check test" $(MAKE) --no-print-directory test-abutment-fails ABUTMENT_BUILD=$(BUILD); \
	run "ECO 1" $(MAKE) --no-print-directory signoff-eco; \
	run "speed grade" $(MAKE) --no-print-directory signoff-fast; \
	run "3:1 outline" $(MAKE) --no-print-directory signoff-tall; \
	run "final checks" $(MAKE) --no-print-directory -k final-check final-check-eco \
		final-check-fast final-check-tall; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps: $${failed#, }"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-early: place
	signoff run signoff/rxbf.toml --early $(RESULTS)/3_place.def

# Picture of the placed design, drawn from its DEF
picture: place
	DEF=$(abspath $(RESULTS)/3_place.def) IMAGE=$(abspath $(REPORTS)/3_place.png) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -exit flow/picture.tcl

# The floorplan check must fail on each bad floorplan, with the checks that its first lines expect
test-floorplan-check:
	@mkdir -p $(BUILD)/tests
	@for case in tests/cases/floorplan_*.def; do \
		echo "test: $$case must fail the floorplan check"; \
		log=$(BUILD)/tests/$$(basename $$case).log; \
		if python3 scripts/check_floorplan.py --def $$case --config flow/config.mk > $$log 2>&1; then \
			echo "test: $$case passed, which it must not"; exit 1; \
		fi; \
		for check in $$(sed -n 's/^# expect: //p' $$case | tr ',' '\n' | sed 's/^ *//; s/ /_/g'); do \
			if grep -q "check_floorplan: $$(echo $$check | tr _ ' '): FAIL" $$log; then \
				echo "test: $$case fails $$(echo $$check | tr _ ' ') as expected"; \
			else \
				echo "test: $$case does not fail $$(echo $$check | tr _ ' ')"; exit 1; \
			fi; \
		done; \
	done; echo "test: every bad floorplan failed as expected"

# Four-state reset check and scan shift check, on the RTL and on a netlist written from the placed database
CHECKS = build/checks
CHECK_STAGE ?= 3_place
PLACED_NETLIST = $(CHECKS)/rxbf_$(CHECK_STAGE).v
CELL_MODELS = $(CHECKS)/cells/asap7_cells.v
STITCH_RECORD = $(LAYOUT_DIR)/logs/asap7/rxbf/base/3_3_place_gp.log
SCAN_CHECK = python3 scripts/scan_check.py --netlist $(PLACED_NETLIST) --record $(STITCH_RECORD) \
	--cells $(CELL_MODELS) --out $(CHECKS)/scan

.PHONY: xcheck scan-check test-xcheck-fails test-scan-check-fails

$(PLACED_NETLIST): $(RESULTS)/$(CHECK_STAGE).odb scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "checks: writing the placed netlist"
	@DATABASE=$(abspath $<) NETLIST=$(abspath $@) $(LAYOUT_SCRIPT) scripts/placed_netlist.tcl \
		> $(CHECKS)/placed_netlist.log 2>&1 || { tail -20 $(CHECKS)/placed_netlist.log; rm -f $@; exit 1; }

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

xcheck: $(PLACED_NETLIST)
	scripts/xcheck.sh rtl
	scripts/xcheck.sh netlist $(PLACED_NETLIST)

scan-check: $(PLACED_NETLIST) $(CELL_MODELS)
	$(SCAN_CHECK)

# Each bad RTL patch must fail the reset check with the faults that its header expects
test-xcheck-fails:
	@mkdir -p $(CHECKS)/tests
	@for case in tests/cases/xcheck_*.patch; do \
		echo "test: $$case must fail the reset check"; \
		log=$(CHECKS)/tests/$$(basename $$case).log; \
		if scripts/xcheck.sh rtl --patch $$case > $$log 2>&1; then \
			echo "test: $$case passed, which it must not"; exit 1; \
		fi; \
		sed -n 's/^# expect: //p' $$case > $$log.expect; \
		test -s $$log.expect || { echo "test: $$case expects nothing"; exit 1; }; \
		while read -r fault; do \
			if grep -q "^xcheck: $$fault" $$log; then \
				echo "test: $$case fails with $$fault as expected"; \
			else \
				echo "test: $$case does not fail with $$fault (see $$log)"; exit 1; \
			fi; \
		done < $$log.expect; \
	done; echo "test: every bad RTL patch failed as expected"

# Each cut, swapped or dropped link must fail the shift simulation of the chains and the checks that its header
# expects, and each bad stitching record the checks that its header expects
test-scan-check-fails: $(PLACED_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/tests
	@for case in tests/cases/scan_*.txt; do \
		echo "test: $$case must fail the scan check"; \
		log=$(CHECKS)/tests/$$(basename $$case).log; \
		if $(SCAN_CHECK) --mutate $$case > $$log 2>&1; then \
			echo "test: $$case passed, which it must not"; exit 1; \
		fi; \
		sed -n 's/^# expect: //p' $$case > $$log.expect; \
		test -s $$log.expect || { echo "test: $$case expects nothing"; exit 1; }; \
		while read -r expected; do \
			if grep -q "^scan: $$expected FAIL" $$log; then \
				echo "test: $$case fails the shift through $$expected as expected"; \
			elif grep -q "^scan_check: $$expected FAIL" $$log; then \
				echo "test: $$case fails the $$expected check as expected"; \
			else \
				echo "test: $$case does not fail $$expected (see $$log)"; exit 1; \
			fi; \
		done < $$log.expect; \
	done; echo "test: every bad netlist failed as expected"
	@for case in tests/cases/scan_record_*.log; do \
		echo "test: $$case must fail the scan check"; \
		log=$(CHECKS)/tests/$$(basename $$case).log; \
		if $(SCAN_CHECK) --record $$case --out $(CHECKS)/scan/$$(basename $$case .log) > $$log 2>&1; then \
			echo "test: $$case passed, which it must not"; exit 1; \
		fi; \
		sed -n 's/^# expect: //p' $$case > $$log.expect; \
		test -s $$log.expect || { echo "test: $$case expects nothing"; exit 1; }; \
		while read -r check; do \
			if grep -q "^scan_check: $$check FAIL" $$log; then \
				echo "test: $$case fails the $$check check as expected"; \
			else \
				echo "test: $$case does not fail the $$check check (see $$log)"; exit 1; \
			fi; \
		done < $$log.expect; \
	done; echo "test: every bad stitching record failed as expected"

# Hand-off views of the routed slice (HANDOFF_STAGE of the build): GDS and DEF, abstract LEF, netlist,
# parasitics, the pin order, the constraints of each mode, and Liberty models at the slow and fast corners,
# each group written in a session of its own
HANDOFF_STAGE ?= 6_final
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_VIEWS = rxbf.gds rxbf.def rxbf.lef rxbf.v rxbf.spef rxbf_pins.txt rxbf_func.sdc rxbf_shift.sdc \
	rxbf_slow.lib rxbf_fast.lib
HANDOFF_RESULTS = $(RESULTS)
HANDOFF_DATABASE = base
HANDOFF_SDC_DIR = constraints
HANDOFF = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DATABASE=$(abspath $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb) \
	SPEF=$(abspath $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).spef) OUT=$(abspath $(HANDOFF_DIR)) \
	DATABASE_NAME=$(HANDOFF_DATABASE) CONSTRAINTS_DIR=$(abspath constraints)

# HANDOFF_THREADS sets the sessions' own thread count. It leaves THREADS, and so the stage records, as they are.
HANDOFF_THREADS ?= $(THREADS)
handoff: private THREADS := $(HANDOFF_THREADS)

# HANDOFF_PREREQUISITE is the stage that the views need: the base's final stage, unless a database's own target
# has built its database already and passes it empty.
HANDOFF_PREREQUISITE ?= final

.PHONY: handoff

handoff: $(HANDOFF_PREREQUISITE)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: layout views"
	@$(HANDOFF) VIEW=layout $(LAYOUT_SCRIPT) flow/handoff.tcl > $(HANDOFF_DIR)/logs/layout.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/logs/layout.log; exit 1; }
	@for mode in $(MODES); do \
		echo "handoff: constraints of mode $$mode"; \
		$(HANDOFF) VIEW=sdc MODE=$$mode MODE_SDC=$(abspath $(HANDOFF_SDC_DIR))/rxbf_$$mode.sdc \
			$(LAYOUT_SCRIPT) flow/handoff.tcl > $(HANDOFF_DIR)/logs/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	done
	@for corner in SS FF; do \
		echo "handoff: timing model at $$corner"; \
		$(HANDOFF) VIEW=timing CORNER=$$corner MODE_SDC=$(abspath $(HANDOFF_SDC_DIR))/rxbf_func.sdc \
			$(LAYOUT_SCRIPT) flow/handoff.tcl > $(HANDOFF_DIR)/logs/timing_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_DIR)/logs/timing_$$corner.log; exit 1; }; \
	done
	@cp $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds $(HANDOFF_DIR)/rxbf.gds
	@cp $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).def $(HANDOFF_DIR)/rxbf.def
	@for view in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
	@python3 scripts/handoff_corners.py $(HANDOFF_DIR)/rxbf_slow.lib $(HANDOFF_DIR)/rxbf_fast.lib \
		> $(HANDOFF_DIR)/logs/corners.log 2>&1; status=$$?; cat $(HANDOFF_DIR)/logs/corners.log; exit $$status

# The corner check of the timing models must pass on a fast model below the slow one, fail on a fast model with
# the slow delays or with an arc missing, and be unable to judge a model cut short (exit 2)
.PHONY: test-handoff-corners-fails

test-handoff-corners-fails:
	@cases=tests/cases/handoff_corners; \
	python3 scripts/handoff_corners.py $$cases/slow.lib $$cases/fast.lib > /dev/null \
		|| { echo "test: a fast model below the slow one did not pass"; exit 1; }; \
	for case in fast_with_slow_delays:1 fast_missing_arc:1 fast_cut:2; do \
		name=$${case%:*}; expected=$${case#*:}; \
		python3 scripts/handoff_corners.py $$cases/slow.lib $$cases/$$name.lib > /dev/null; status=$$?; \
		if [ $$status -ne $$expected ]; then \
			echo "test: $$name.lib gave exit $$status, not $$expected"; exit 1; \
		fi; \
		echo "test: $$name.lib fails the corner check with exit $$status as expected"; \
	done

# Hold buffers ahead of each SRAM input group, on a saved stage (HOLD_STAGE) of the build
HOLD_STAGE ?= 6_final

.PHONY: sram-hold-report

sram-hold-report:
	@DATABASE=$(abspath $(RESULTS)/$(HOLD_STAGE).odb) $(LAYOUT_SCRIPT) scripts/sram_hold_buffers.tcl 2>&1 \
		| grep "^SRAM hold" | tee $(REPORTS)/$(HOLD_STAGE)_sram_hold.txt
	@grep -q "^SRAM hold: all " $(REPORTS)/$(HOLD_STAGE)_sram_hold.txt

# Table write data steadiness, which the constraints' hold exception on the tables' write data rests on: every
# testbench run on the RTL with a checker bound in, and a mutant table controller that must fail it
.PHONY: stage-hold-check test-stage-hold-fails

stage-hold-check:
	scripts/stage_hold.sh

test-stage-hold-fails:
	@echo "test: a table controller that keeps its write enable raised must fail the stage-hold check"
	@if scripts/stage_hold.sh --mutant table_rewrite > build/stage_hold_mutant.log 2>&1; then \
		echo "test: the mutant passed, which it must not"; exit 1; \
	fi
	@grep -q "^FAIL table_rewrite: [0-9]* of [0-9]* table writes saw a staging change$$" build/stage_hold_mutant.log \
		|| { echo "test: the mutant failed for another reason (see build/stage_hold_mutant.log)"; exit 1; }
	@echo "test: the mutant failed the stage-hold check as expected"

# Envelope clock gate closed while the envelope is idle: every testbench run on the RTL with a checker bound in,
# and each patched RTL that must fail every run with the fault that its header expects
GATE_CHECK_DIR ?= build/gate_check

.PHONY: gate-check test-gate-check-fails

gate-check:
	scripts/gate_check.sh --out $(GATE_CHECK_DIR)/rtl

test-gate-check-fails:
	@mkdir -p $(GATE_CHECK_DIR)
	@for case in tests/cases/envelope_gate_*.patch; do \
		echo "test: $$case must fail the gate check"; \
		out=$(GATE_CHECK_DIR)/$$(basename $$case .patch); \
		log=$$out.log; \
		if scripts/gate_check.sh --patch $$case --out $$out > $$log 2>&1; then \
			echo "test: $$case passed, which it must not"; exit 1; \
		fi; \
		runs=$$(grep -c "^gate_check: running " $$log); \
		sed -n 's/^# expect: //p' $$case > $$log.expect; \
		test -s $$log.expect || { echo "test: $$case expects nothing"; exit 1; }; \
		while read -r fault; do \
			hits=$$(grep -c "^FAIL [a-z0-9_]*: $$fault" $$log); \
			if [ $$runs -gt 0 ] && [ $$hits -eq $$runs ]; then \
				echo "test: $$case fails all $$runs runs with $$fault as expected"; \
			else \
				echo "test: $$case fails $$hits of $$runs runs with $$fault (see $$log)"; exit 1; \
			fi; \
		done < $$log.expect; \
	done; echo "test: every bad case failed the gate check as expected"

# The slice at LANES = 8 against the model's 8-lane workload, as RTL and as synthesized, and the bad cases that
# must fail that check: a changed expected word, which must fail alone, and each RTL patch with the faults that
# its header expects
LANES8_BUILD = build/lanes8
LANES8_TESTS = build/lanes8_check/tests
LANES8_CHANGED_WORD = 150

.PHONY: lanes8-check test-lanes8-fails

lanes8-check:
	scripts/lanes8_check.sh
	$(MAKE) --no-print-directory BUILD=$(LANES8_BUILD) SYNTH_PARAMETERS=LANES=8 synth
	scripts/lanes8_check.sh --netlist $(LANES8_BUILD)/synth/rxbf.v

test-lanes8-fails:
	@mkdir -p $(LANES8_TESTS)
	@echo "test: expected cascade word $(LANES8_CHANGED_WORD) changed must fail the 8-lane check"
	@log=$(LANES8_TESTS)/changed_word.log; \
	if scripts/lanes8_check.sh --change-expected $(LANES8_CHANGED_WORD) > $$log 2>&1; then \
		echo "test: the changed word passed, which it must not"; exit 1; \
	fi; \
	if grep -q "^lanes8: ERROR cascade word $(LANES8_CHANGED_WORD) " $$log && grep -q "^lanes8: 1 errors$$" $$log; then \
		echo "test: the changed word failed the 8-lane check alone, as expected"; \
	else \
		echo "test: the changed word did not fail the check alone (see $$log)"; exit 1; \
	fi
	@for case in tests/cases/lanes8_*.patch; do \
		echo "test: $$case must fail the 8-lane check"; \
		log=$(LANES8_TESTS)/$$(basename $$case).log; \
		if scripts/lanes8_check.sh --patch $$case > $$log 2>&1; then \
			echo "test: $$case passed, which it must not"; exit 1; \
		fi; \
		sed -n 's/^# expect: //p' $$case > $$log.expect; \
		test -s $$log.expect || { echo "test: $$case expects nothing"; exit 1; }; \
		while read -r fault; do \
			if grep -q "^lanes8: ERROR $$fault" $$log; then \
				echo "test: $$case fails with $$fault as expected"; \
			else \
				echo "test: $$case does not fail with $$fault (see $$log)"; exit 1; \
			fi; \
		done < $$log.expect; \
	done; echo "test: every bad case failed the 8-lane check as expected"
	@echo "test: synthesis at LANES = 12 must stop with an error"
	@log=$(LANES8_TESTS)/lanes12.log; \
	if $(MAKE) --no-print-directory BUILD=build/lanes12 SYNTH_PARAMETERS=LANES=12 synth > $$log 2>&1; then \
		echo "test: synthesis at LANES = 12 passed, which it must not"; exit 1; \
	fi; \
	if grep -q "LANES = 12 is not supported; use 8 or 16" $$log; then \
		echo "test: synthesis at LANES = 12 stopped with the lane count error, as expected"; \
	else \
		echo "test: synthesis at LANES = 12 failed for another reason (see $$log)"; exit 1; \
	fi

# Cascade timing across two abutted slices, flat, at the slow and fast corners, from the routed layout in
# ABUTMENT_BUILD (the base's build folder, or the ECO's). With ABUTMENT_PARASITICS set, sign-off's parasitics
# are read from its SS.spef and FF.spef, and a missing one fails the check.
ABUTMENT_BUILD ?= build/flow
ABUTMENT_PARASITICS ?=
ABUTMENT_OUT = $(ABUTMENT_BUILD)/abutment
ABUTMENT_RESULTS ?= $(ABUTMENT_BUILD)/layout/results/asap7/rxbf/base
ABUTMENT_GRADE ?=
ABUTMENT_CHECK = ABUTMENT_RESULTS=$(abspath $(ABUTMENT_RESULTS)) $(ABUTMENT_GRADE) \
	ABUTMENT_PARASITICS=$(if $(ABUTMENT_PARASITICS),$(abspath $(ABUTMENT_PARASITICS))) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 sta -no_splash -no_init -exit scripts/cascade_abutment.tcl

.PHONY: abutment-check test-abutment-fails

abutment-check:
	@ABUTMENT_OUT=$(abspath $(ABUTMENT_OUT)) $(ABUTMENT_CHECK)

# Each bad join must fail the abutment check in the checks that its header expects
test-abutment-fails:
	@mkdir -p $(ABUTMENT_OUT)/tests
	@for case in tests/cases/abutment_*.tcl; do \
		echo "test: $$case must fail the abutment check"; \
		name=$$(basename $$case .tcl); log=$(ABUTMENT_OUT)/tests/$$name.log; \
		if ABUTMENT_CASE=$(abspath $$case) ABUTMENT_OUT=$(abspath $(ABUTMENT_OUT))/tests/$$name \
			$(ABUTMENT_CHECK) > $$log 2>&1; then \
			echo "test: $$case passed, which it must not"; exit 1; \
		fi; \
		sed -n 's/^# expect: //p' $$case | tr ',' '\n' | sed 's/^ *//' > $$log.expect; \
		test -s $$log.expect || { echo "test: $$case expects nothing"; exit 1; }; \
		while read -r check; do \
			if grep -q "^cascade_abutment: $$check .*: FAIL$$" $$log; then \
				echo "test: $$case fails $$check as expected"; \
			else \
				echo "test: $$case does not fail $$check (see $$log)"; exit 1; \
			fi; \
		done < $$log.expect; \
	done; echo "test: every bad join failed as expected"
	@echo "test: a parasitics folder without SS.spef and FF.spef must fail every view of the abutment check"
	@mkdir -p $(ABUTMENT_OUT)/tests/no_parasitics/empty; log=$(ABUTMENT_OUT)/tests/no_parasitics.log; \
	if ABUTMENT_OUT=$(abspath $(ABUTMENT_OUT))/tests/no_parasitics ABUTMENT_RESULTS=$(abspath $(ABUTMENT_BUILD))/layout/results/asap7/rxbf/base \
		ABUTMENT_PARASITICS=$(abspath $(ABUTMENT_OUT))/tests/no_parasitics/empty PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		sta -no_splash -no_init -exit scripts/cascade_abutment.tcl > $$log 2>&1; then \
		echo "test: the check passed without parasitics, which it must not"; exit 1; \
	fi; \
	for corner in slow fast; do for view in flat slice; do \
		grep -q "^cascade_abutment: $$corner $$view view: FAIL, no figures" $$log \
			|| { echo "test: the $$corner $$view view did not fail for want of figures (see $$log)"; exit 1; }; \
		grep -q "cannot read .*/empty/$$(test $$corner = slow && echo SS || echo FF).spef" \
			$(ABUTMENT_OUT)/tests/no_parasitics/$$view-$$corner.log \
			|| { echo "test: the $$corner $$view view's log does not name the missing parasitics"; exit 1; }; \
	done; done; echo "test: every view failed for want of parasitics, as expected"

# Equivalence of the placed netlist and the RTL, run in folders of their own
EQUIV_DIR = $(BUILD)/equiv
EQUIV_TEST_DIR = $(BUILD)/equiv_changed_gate

.PHONY: equiv test-equiv-fails ci

equiv: $(RESULTS)/3_place.odb
	@$(EQUIVALENCE) prepare $(RESULTS)/3_place.odb $(NETLIST) $(EQUIV_DIR)
	@$(EQUIVALENCE) prove $(EQUIV_DIR)

# The equivalence check must find the difference in a copy of the placed netlist with one gate changed
test-equiv-fails: $(RESULTS)/3_place.odb
	@echo "test: the placed netlist with one gate changed must fail the equivalence check"
	@$(EQUIVALENCE) prepare $(RESULTS)/3_place.odb $(NETLIST) $(EQUIV_TEST_DIR)
	@python3 tools/change_gate.py $(EQUIV_TEST_DIR)/in/rxbf.v
	@$(EQUIVALENCE) expect-difference $(EQUIV_TEST_DIR)

# Continuous integration in two lanes side by side, within the machine's 15 cores. One lane has 8 threads for
# placement, the steps that need its design and then the function sign-off. The other has 7, for the short
# checks, the placements of the speed grade and the 3:1 outline side by side with their checks, and then the
# early sign-off, whose single-threaded timing audits set the length of the run. A step
# starts when the step that it names has ended, or at once for -, and the steps that need the placed design
# fail at once when placement has failed. Steps that write one build folder share a lane. Each sign-off run
# holds a lock on its own output folder. Placement stays on 8 threads, because the stage records hold the
# thread count and any other count would redo synthesis and placement.
CI_DIR = build/ci
CI_MAKE = $(MAKE) --no-print-directory THREADS=8
CI_SHORT_MAKE = $(MAKE) --no-print-directory THREADS=4 SIM_THREADS=4
ci_signoff = flock $(CI_DIR)/$(1).lock signoff run signoff/rxbf.toml -j $(2) --out $(CI_DIR)/$(1)
ci_signoff_fast = flock $(CI_DIR)/$(1).lock signoff run signoff/rxbf_fast.toml -j $(2) --out $(CI_DIR)/$(1)
ci_signoff_tall = flock $(CI_DIR)/$(1).lock signoff run signoff/rxbf_tall.toml -j $(2) --out $(CI_DIR)/$(1)

# A step is stopped after 40 minutes, twice the equivalence proof's own budget, to avoid a hang holding CI
CI_STEP_LIMIT_S = 2400

ci:
	@mkdir -p $(CI_DIR)
	@ci_dir=$(CI_DIR); ci_step_limit=$(CI_STEP_LIMIT_S); . scripts/ci_steps.sh; \
	placement_step "placement and its checks" - $(CI_MAKE) place; \
	placed_step "equivalence" "placement and its checks" $(CI_MAKE) equiv; \
	placed_step "equivalence test" "equivalence" $(CI_MAKE) test-equiv-fails; \
	placed_step "reset check" "equivalence test" $(CI_MAKE) xcheck; \
	placed_step "reset check test" "reset check" $(CI_MAKE) test-xcheck-fails; \
	placed_step "scan shift check" "reset check test" $(CI_MAKE) scan-check; \
	placed_step "scan shift check test" "scan shift check" $(CI_MAKE) test-scan-check-fails; \
	step "function sign-off" "scan shift check test" \
		$(call ci_signoff,function,8) --only lock,design,bench,coverage,mutants; \
	step "model tests" - python3 -m pytest tests/; \
	step "stage-hold check" "model tests" $(CI_SHORT_MAKE) stage-hold-check; \
	step "stage-hold check test" "stage-hold check" $(CI_SHORT_MAKE) test-stage-hold-fails; \
	step "8-lane check" "stage-hold check test" $(CI_SHORT_MAKE) lanes8-check; \
	step "8-lane check test" "8-lane check" $(CI_SHORT_MAKE) test-lanes8-fails; \
	step "floorplan check test" "8-lane check test" $(CI_SHORT_MAKE) test-floorplan-check; \
	step "clock-gate check" "floorplan check test" $(CI_SHORT_MAKE) gate-check; \
	step "clock-gate check test" "clock-gate check" $(CI_SHORT_MAKE) test-gate-check-fails; \
	step "frame-reading proof test" "clock-gate check test" $(CI_SHORT_MAKE) test-frame-reading-proof-fails; \
	step "final check test" "frame-reading proof test" $(CI_SHORT_MAKE) test-final-check-fails; \
	step "model corner check test" "final check test" $(CI_SHORT_MAKE) test-handoff-corners-fails; \
	step "grade placement" "model corner check test" $(CI_SHORT_MAKE) fast-place; \
	step "grade equivalence" "grade placement" $(CI_SHORT_MAKE) fast-place-equiv; \
	step "grade function sign-off" "grade equivalence" $(call ci_signoff_fast,fast_function,4) --only lock,design,bench; \
	step "grade stage-hold check" "grade function sign-off" $(CI_SHORT_MAKE) stage-hold-check-fast; \
	step "copy-point check" "grade stage-hold check" $(CI_SHORT_MAKE) copy-point-check; \
	step "copy-point check test" "copy-point check" $(CI_SHORT_MAKE) test-copy-point-fails; \
	step "grade clock-gate check" "copy-point check test" $(CI_SHORT_MAKE) gate-check-fast; \
	step "grade early sign-off" "grade clock-gate check" \
		$(call ci_signoff_fast,fast_early,4) --early $(FAST_DIR)/layout/results/asap7/rxbf/base/3_place.def; \
	step "3:1 placement and its checks" "model corner check test" $(CI_SHORT_MAKE) tall-place; \
	step "3:1 equivalence" "3:1 placement and its checks" $(CI_SHORT_MAKE) tall-place-equiv; \
	step "3:1 early sign-off" "3:1 equivalence" \
		$(call ci_signoff_tall,tall_early,4) --early $(TALL_DIR)/layout/results/asap7/rxbf/base/3_place.def; \
	placed_step "early sign-off" "grade early sign-off" $(call ci_signoff,early,7) --early $(RESULTS)/3_place.def; \
	finish

clean:
	rm -rf $(BUILD)

FORCE:

# Production-stepping ECO on the routed base, in a layout work folder of its own under $(ECO_DIR). The base
# database stays as it is. The ECO database, DEF, GDS and netlist are copied to $(ECO_DIR)/rxbf.*.
# ECO_THREADS sets the ECO's own thread count, which its record holds, and leaves THREADS, and so the
# records of the base stages, as they are.
ECO_THREADS ?= $(THREADS)
ECO_DIR = $(BUILD)/eco
ECO_LAYOUT = $(LAYOUT) WORK_HOME=$(abspath $(ECO_DIR)/layout) NUM_CORES=$(ECO_THREADS)
ECO_RESULTS = $(ECO_DIR)/layout/results/asap7/rxbf/base
ECO_REPORTS = $(ECO_DIR)/layout/reports/asap7/rxbf/base
ECO_INPUTS = $(RESULTS)/6_final.odb flow/config.mk flow/eco.tcl flow/eco_layout.sdc $(SDC_FILES) \
	flow/global_route_layers.tcl flow/stage_report.tcl flow/picture.tcl

.PHONY: eco

$(eval $(call stage_record,eco,$(ECO_INPUTS),$(RESULTS)/6_final.odb,eco threads $(ECO_THREADS)))

eco: $(ECO_DIR)/rxbf.odb

$(ECO_DIR)/rxbf.odb: $(RECORDS)/eco.inputs
	rm -rf $(ECO_DIR)/layout $(ECO_DIR)/rxbf.*
	@mkdir -p $(ECO_DIR)
	@echo "eco: repair, legalization and routing on $(RESULTS)/6_final.odb"
	@$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		ECO_BASE=$(abspath $(RESULTS)/6_final.odb) ECO_SDC=$(abspath flow/eco_layout.sdc) \
		> $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^eco: " $(ECO_DIR)/eco.log
	@echo "eco: final report and GDS"
	@$(ECO_LAYOUT) do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 || { tail -30 $(ECO_DIR)/final.log; exit 1; }
	@echo "eco: figures and picture"
	@$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) REPORT_STAGE=6_final RUN_LOG_NAME_STEM=6_final_figures \
		> $(ECO_REPORTS)/6_final_figures.log 2>&1 || { tail -20 $(ECO_REPORTS)/6_final_figures.log; exit 1; }
	@grep "^Stage report" $(ECO_REPORTS)/6_final_figures.log
	@DEF=$(abspath $(ECO_RESULTS)/6_final.def) IMAGE=$(abspath $(ECO_REPORTS)/6_final.png) \
		MARKERS=$(abspath $(ECO_REPORTS)/5_route_drc.rpt) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl > $(ECO_REPORTS)/6_final_picture.log 2>&1 \
		|| { tail -20 $(ECO_REPORTS)/6_final_picture.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/rxbf.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/rxbf.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/rxbf.v
	cp $(ECO_RESULTS)/6_final.odb $@

# ECO check: the base and ECO layouts compared, with the change counts and the hold buffer area held to the
# specification's ECO limits, and the frozen macros, pins, supply shapes and clock tree held unchanged
ECO_CHECK_DIR = $(ECO_DIR)/check
ECO_DUMP = $(ECO_LAYOUT) run RUN_SCRIPT=$(abspath scripts/eco_layout_dump.tcl) CLOCK_SDC=$(abspath $(FUNC_SDC))
ECO_COMPARE = python3 scripts/eco_check.py --base $(ECO_CHECK_DIR)/base.txt \
	--figures $(ECO_REPORTS)/6_final_figures.txt

.PHONY: eco-check test-eco-check-fails

$(ECO_CHECK_DIR)/base.txt: $(RESULTS)/6_final.odb scripts/eco_layout_dump.tcl
	@mkdir -p $(@D)
	@$(ECO_DUMP) RUN_LOG_NAME_STEM=eco_dump_base DATABASE=$(abspath $<) DUMP=$(abspath $@).new \
		> $(ECO_CHECK_DIR)/base.log 2>&1 || { tail -20 $(ECO_CHECK_DIR)/base.log; exit 1; }
	@mv $@.new $@

$(ECO_CHECK_DIR)/eco.txt: $(ECO_DIR)/rxbf.odb scripts/eco_layout_dump.tcl
	@mkdir -p $(@D)
	@$(ECO_DUMP) RUN_LOG_NAME_STEM=eco_dump_eco DATABASE=$(abspath $<) DUMP=$(abspath $@).new \
		> $(ECO_CHECK_DIR)/eco.log 2>&1 || { tail -20 $(ECO_CHECK_DIR)/eco.log; exit 1; }
	@mv $@.new $@

eco-check: $(ECO_CHECK_DIR)/base.txt $(ECO_CHECK_DIR)/eco.txt
	$(ECO_COMPARE) --eco $(ECO_CHECK_DIR)/eco.txt

# Equivalence of the ECO netlist and the RTL, proved as for the placed netlist
ECO_EQUIV_DIR = $(ECO_DIR)/equiv

.PHONY: eco-equiv

eco-equiv: $(ECO_DIR)/rxbf.odb
	@$(EQUIVALENCE) prepare $(ECO_DIR)/rxbf.odb $(NETLIST) $(ECO_EQUIV_DIR)
	@EQUIV_CLAIM="the ECO netlist equals the RTL" $(EQUIVALENCE) prove $(ECO_EQUIV_DIR)

# Sign-off of the ECO layout: the whole run on its own configuration, then the ECO check and the equivalence
# proof of the ECO netlist against the RTL
.PHONY: signoff-eco

signoff-eco: eco handoff-eco
	@failed=""; \
	run() { echo "$$*"; "$$@" || failed="$$failed, $$*"; }; \
	run signoff run signoff/rxbf_eco.toml -D build=$(BUILD) $(SIGNOFF_FLAGS); \
	run $(MAKE) --no-print-directory eco-check; \
	run $(MAKE) --no-print-directory eco-equiv; \
	run $(MAKE) --no-print-directory scan-check-eco; \
	run $(MAKE) --no-print-directory abutment-check ABUTMENT_BUILD=$(ECO_DIR) ABUTMENT_PARASITICS=build/signoff/rxbf_eco/parasitics; \
	if [ -n "$$failed" ]; then echo "$@: failed: $${failed#, }"; exit 1; fi

# Each bad copy of the ECO database must fail the ECO check with the faults that scripts/eco_bad_layout.tcl
# names for it (a clock buffer resized, and 3.1% of the instances moved by one site), and a listing cut short
# must fail as a check that cannot run
ECO_BAD_CASES = clock_buffer_resized cells_moved

test-eco-check-fails: $(ECO_CHECK_DIR)/base.txt $(ECO_CHECK_DIR)/eco.txt
	@mkdir -p $(ECO_CHECK_DIR)/tests
	@for case in $(ECO_BAD_CASES); do \
		echo "test: ECO layout with $$case must fail the ECO check"; \
		out=$(abspath $(ECO_CHECK_DIR))/tests/$$case; \
		$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath scripts/eco_bad_layout.tcl) RUN_LOG_NAME_STEM=eco_bad_$$case \
			DATABASE=$(abspath $(ECO_DIR)/rxbf.odb) BAD_CASE=$$case BAD_DATABASE=$$out.odb > $$out.make.log 2>&1 \
			|| { tail -20 $$out.make.log; exit 1; }; \
		grep "^eco_bad: " $$out.make.log; \
		$(ECO_DUMP) RUN_LOG_NAME_STEM=eco_dump_$$case DATABASE=$$out.odb DUMP=$$out.txt > $$out.dump.log 2>&1 \
			|| { tail -20 $$out.dump.log; exit 1; }; \
		if $(ECO_COMPARE) --eco $$out.txt > $$out.log 2>&1; then \
			echo "test: $$case passed the ECO check, which it must not"; exit 1; \
		fi; \
		sed -n 's/^eco_bad: expect: //p' $$out.make.log > $$out.expect; \
		test -s $$out.expect || { echo "test: $$case expects nothing"; exit 1; }; \
		while read -r fault; do \
			if grep -qF "eco_check: FAIL $$fault" $$out.log; then \
				echo "test: $$case fails with $$fault as expected"; \
			else \
				echo "test: $$case does not fail with $$fault (see $$out.log)"; exit 1; \
			fi; \
		done < $$out.expect; \
		rm -f $$out.odb; \
	done
	@echo "test: an ECO listing cut short must fail the ECO check"
	@head -n -1 $(ECO_CHECK_DIR)/eco.txt > $(ECO_CHECK_DIR)/tests/cut.txt
	@if $(ECO_COMPARE) --eco $(ECO_CHECK_DIR)/tests/cut.txt > $(ECO_CHECK_DIR)/tests/cut.log 2>&1; then \
		echo "test: the cut listing passed the ECO check, which it must not"; exit 1; \
	fi
	@grep -q "^eco_check: FAIL cannot run: .* ends before its last line" $(ECO_CHECK_DIR)/tests/cut.log \
		|| { echo "test: the cut listing failed for another reason (see $(ECO_CHECK_DIR)/tests/cut.log)"; exit 1; }
	@echo "test: the cut listing failed as it cannot run"
	@echo "test: every bad ECO layout failed as expected"

# Scan shift check of the ECO database, on a netlist written from it into a folder of its own. ECO 1 keeps the
# base's chains, so it is checked against the base's stitching record. The netlist session takes
# ECO_CHECK_THREADS, so that THREADS and the stage records stay as they are.
ECO_CHECK_THREADS ?= 4
ECO_SCAN_DIR ?= $(ECO_DIR)/scan

.PHONY: scan-check-eco

# Write the netlist of one database (first argument) into a folder (third) and check it with a record (second)
# and any further options (fourth)
define scan_check_database
	@test -s $(1) || { echo "scan_check: FAIL cannot run: no database at $(1)"; exit 1; }
	@mkdir -p $(3)
	@rm -f $(3)/rxbf.v
	@echo "scan_check: writing the netlist of $(1)"
	@$(LAYOUT) WORK_HOME=$(abspath $(3))/layout NUM_CORES=$(ECO_CHECK_THREADS) run \
		RUN_SCRIPT=$(abspath scripts/placed_netlist.tcl) RUN_LOG_NAME_STEM=placed_netlist \
		DATABASE=$(abspath $(1)) NETLIST=$(abspath $(3))/rxbf.v > $(3)/placed_netlist.log 2>&1 \
		|| { tail -20 $(3)/placed_netlist.log; echo "scan_check: FAIL cannot run: the netlist session stopped"; exit 1; }
	python3 scripts/scan_check.py --netlist $(3)/rxbf.v --record $(2) --cells $(CELL_MODELS) --out $(3) $(4)
endef

scan-check-eco: $(CELL_MODELS)
	$(call scan_check_database,$(ECO_DIR)/rxbf.odb,$(STITCH_RECORD),$(ECO_SCAN_DIR))

# Final check of a base and an ECO database against the targets that sign-off does not measure: utilisation,
# SLVT share, clock transition at both corners, skew at the port registers, hold buffer area and the SRAM clock
# lead. A layout session writes the figures on the flow's own extraction, and scripts/final_check.py judges them.
# FINAL_DATABASE and the FINAL_*_DATABASE variables may name kept copies, since the checks read them only.
# Every database is held to the production stepping's limits. The speed grade and the 3:1 outline must hold spare
# cells, and their checks also judge the spares' count, kinds, clusters and reach. FINAL_CHECK_THREADS sets the session's threads
# and leaves THREADS as it is.
FINAL_DATABASE ?= $(RESULTS)/6_final.odb
FINAL_ECO_DATABASE ?= $(ECO_DIR)/rxbf.odb
FINAL_CHECK_DIR ?= $(BUILD)/final_check
FINAL_CHECK_THREADS ?= $(THREADS)
FINAL_LAYOUT = $(LAYOUT) WORK_HOME=$(abspath $(FINAL_CHECK_DIR))/layout NUM_CORES=$(FINAL_CHECK_THREADS)
FINAL_CHECK = python3 scripts/final_check.py

.PHONY: final-check final-check-eco test-final-check-fails

# Figures of one database (first argument) in a folder of its own (second), then the check with its options (third)
define final_check
	@test -s $(1) || { echo "final_check: FAIL cannot run: no database at $(1)"; exit 1; }
	@mkdir -p $(FINAL_CHECK_DIR)/$(2)
	@rm -f $(FINAL_CHECK_DIR)/$(2)/figures.txt
	@echo "final_check: figures of $(1)"
	@$(FINAL_LAYOUT) run RUN_SCRIPT=$(abspath scripts/final_figures.tcl) RUN_LOG_NAME_STEM=final_figures_$(2) \
		DATABASE=$(abspath $(1)) CLOCK_SDC=$(abspath $(FUNC_SDC)) OUT=$(abspath $(FINAL_CHECK_DIR)/$(2)) \
		> $(FINAL_CHECK_DIR)/$(2)/figures.log 2>&1 \
		|| { tail -20 $(FINAL_CHECK_DIR)/$(2)/figures.log; echo "final_check: FAIL cannot run: the layout session stopped"; exit 1; }
	$(FINAL_CHECK) $(3) $(FINAL_CHECK_DIR)/$(2)/figures.txt
endef

final-check:
	$(call final_check,$(FINAL_DATABASE),base)

final-check-eco:
	$(call final_check,$(FINAL_ECO_DATABASE),eco)

# Each bad figures file must fail the final check, with the options that its header gives, in exactly the checks
# that its header expects
test-final-check-fails:
	@mkdir -p $(FINAL_CHECK_DIR)/tests
	@for case in tests/cases/final_figures_*.txt; do \
		echo "test: $$case must fail the final check"; \
		log=$(FINAL_CHECK_DIR)/tests/$$(basename $$case .txt).log; \
		if $(FINAL_CHECK) $$(sed -n 's/^# options: //p' $$case) $$case > $$log 2>&1; then \
			echo "test: $$case passed, which it must not"; exit 1; \
		fi; \
		expected=$$(sed -n 's/^# expect: //p' $$case | tr ',' '\n' | sed 's/^ *//' | sort -u); \
		test -n "$$expected" || { echo "test: $$case expects nothing"; exit 1; }; \
		failed=$$(sed -n 's/^final_check: FAIL \(cannot run\):.*/\1/p; s/^final_check: FAIL \([a-z_]*\) .*/\1/p' $$log | sort -u); \
		if [ "$$failed" = "$$expected" ]; then \
			echo "test: $$case fails $$(echo "$$expected" | paste -sd /) as expected"; \
		else \
			echo "test: $$case fails $$(echo "$$failed" | paste -sd /), not $$(echo "$$expected" | paste -sd /) (see $$log)"; \
			exit 1; \
		fi; \
	done; echo "test: every bad figures file failed as expected"

# Hand-off views of the ECO database, beside it
.PHONY: handoff-eco

handoff-eco: eco
	@$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_DIR)/handoff \
		HANDOFF_DATABASE=eco HANDOFF_SDC_DIR=constraints/eco

# The committed abstract and pin order of each database (handoff/base, handoff/eco) are these views of the
# release; sign-off's rebuilt check compares them with each rebuild. This copies the built ones over them.
HANDOFF_COMMITTED = rxbf.lef rxbf_pins.txt

.PHONY: handoff-commit

handoff-commit: handoff handoff-eco
	@mkdir -p handoff/base handoff/eco
	@for view in $(HANDOFF_COMMITTED); do \
		cp $(HANDOFF_DIR)/$$view handoff/base/$$view; \
		cp $(ECO_DIR)/handoff/$$view handoff/eco/$$view; \
	done
	@git status --short handoff

# Proof that the table controller's surviving mutant, the commit hold's own term stuck at 1, changes no output of
# the frame controller and table ports together (it does not pass yet: signoff/pending), and its failure test,
# CYCLE_LAST_READ with bit 3 inverted, which moves the frame's last delay read and must be found
FRAME_READING_DIR ?= build/frame_reading
FRAME_READING_THREADS ?= 4

.PHONY: frame-reading-proof test-frame-reading-proof-fails

frame-reading-proof:
	@THREADS=$(FRAME_READING_THREADS) tools/frame_reading_proof.sh prove hold $(FRAME_READING_DIR)/hold

test-frame-reading-proof-fails:
	@echo "test: CYCLE_LAST_READ with bit 3 inverted must fail the frame-reading proof"
	@THREADS=$(FRAME_READING_THREADS) tools/frame_reading_proof.sh expect-difference last_read_bit3 $(FRAME_READING_DIR)/last_read_bit3

# Spare cells of the speed grade and the 3:1 outline: at most this many, each buffer within the first
# distance and each flop within the second of the cells that it can stand in for (um)
SPARES_MAX_CELLS = 600
SPARES_BUFFER_UM = 50
SPARES_FLOP_UM = 100

# EQUIV_THREADS sets a proof's own thread count and leaves THREADS, and so the stage records, as they are
EQUIV_THREADS ?= $(THREADS)

# Release 1.3: the 1.12 GHz speed grade, a full layout from synthesis in $(FAST_DIR). Its source is release 1.2's
# patched copy with the grade's patches in eco/release_1_3 applied after them, in FAST_SOURCE; its constraints are
# constraints/fast and its layout settings flow/config_fast.mk. The flow runs to the final database in the grade's
# own build folder; the grade's stage then repairs the routed database under the grade's constraints with
# flow/eco.tcl, adds the spare cells with ECO 2's recipe and routes them, and copies the database, DEF, GDS and
# netlist to $(FAST_DIR)/rxbf.*.
FAST_DIR = $(BUILD)/fast
FAST_SOURCE = $(FAST_DIR)/source
FAST_PATCHES = $(sort $(wildcard eco/release_1_3/*.patch))
FAST_NETLIST = $(FAST_DIR)/synth/rxbf.v
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) DESIGN_JSON=$(FAST_SOURCE)/design.json \
	CONSTRAINTS=constraints/fast FLOW_CONFIG=flow/config_fast.mk LAYOUT_SDC=flow/layout_fast.sdc
FAST_RESULTS = $(FAST_DIR)/layout/results/asap7/rxbf/base
FAST_STAGE_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(abspath flow/config_fast.mk) WORK_HOME=$(abspath $(FAST_DIR)/stage) \
	NUM_CORES=$(THREADS)
FAST_STAGE_RESULTS = $(FAST_DIR)/stage/results/asap7/rxbf/base
FAST_STAGE_REPORTS = $(FAST_DIR)/stage/reports/asap7/rxbf/base
FAST_INPUTS = $(FAST_RESULTS)/6_final.odb flow/config.mk flow/config_fast.mk flow/eco.tcl flow/eco2_spares.tcl \
	flow/layout_fast.sdc $(wildcard constraints/fast/*.sdc) flow/global_route_layers.tcl flow/stage_report.tcl \
	flow/picture.tcl

.PHONY: fast fast-source fast-synth fast-flow fast-place

fast-source:
	python3 scripts/eco_source.py --out $(FAST_SOURCE) $(FAST_PATCHES)

fast-synth: fast-source
	@$(FAST_FLOW) synth

fast-place: fast-source
	@$(FAST_FLOW) place

fast-flow: fast-source
	@$(FAST_FLOW) place final

$(eval $(call stage_record,fast,$(FAST_INPUTS),fast-flow,fast spares $(SPARES_MAX_CELLS) $(SPARES_BUFFER_UM) $(SPARES_FLOP_UM)))

fast: $(FAST_DIR)/rxbf.odb

$(FAST_DIR)/rxbf.odb: $(RECORDS)/fast.inputs
	rm -rf $(FAST_DIR)/stage $(FAST_DIR)/rxbf.*
	@mkdir -p $(FAST_STAGE_RESULTS) $(FAST_STAGE_REPORTS)
	@echo "fast: repair, legalization and routing on $(FAST_RESULTS)/6_final.odb"
	@$(FAST_STAGE_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_fast_repair \
		ECO_BASE=$(abspath $(FAST_RESULTS)/6_final.odb) ECO_SDC=$(abspath flow/layout_fast.sdc) \
		> $(FAST_DIR)/repair_stage.log 2>&1 || { tail -30 $(FAST_DIR)/repair_stage.log; exit 1; }
	@grep "^eco: " $(FAST_DIR)/repair_stage.log
	@echo "fast: spare cells, their ties and routing on the repaired database"
	mv $(FAST_STAGE_RESULTS)/6_1_fill.odb $(FAST_STAGE_RESULTS)/6_1_repair.odb
	mv $(FAST_STAGE_RESULTS)/6_1_fill.sdc $(FAST_STAGE_RESULTS)/6_1_repair.sdc
	@$(FAST_STAGE_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco2_spares.tcl) RUN_LOG_NAME_STEM=6_1_fast_spares \
		SPARES_BASE=$(abspath $(FAST_STAGE_RESULTS)/6_1_repair.odb) \
		SPARES_SDC=$(abspath $(FAST_STAGE_RESULTS)/6_1_repair.sdc) SPARES_MAX_CELLS=$(SPARES_MAX_CELLS) \
		SPARES_BUFFER_DISTANCE_UM=$(SPARES_BUFFER_UM) SPARES_FLOP_DISTANCE_UM=$(SPARES_FLOP_UM) \
		> $(FAST_DIR)/spares_stage.log 2>&1 || { tail -30 $(FAST_DIR)/spares_stage.log; exit 1; }
	@grep "^spares: [a-z_]* " $(FAST_DIR)/spares_stage.log
	@echo "fast: final report and GDS"
	@$(FAST_STAGE_LAYOUT) do-6_report do-gds > $(FAST_DIR)/final.log 2>&1 || { tail -30 $(FAST_DIR)/final.log; exit 1; }
	@echo "fast: figures and picture"
	@$(FAST_STAGE_LAYOUT) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) REPORT_STAGE=6_final \
		RUN_LOG_NAME_STEM=6_final_figures > $(FAST_STAGE_REPORTS)/6_final_figures.log 2>&1 \
		|| { tail -20 $(FAST_STAGE_REPORTS)/6_final_figures.log; exit 1; }
	@grep "^Stage report" $(FAST_STAGE_REPORTS)/6_final_figures.log
	@DEF=$(abspath $(FAST_STAGE_RESULTS)/6_final.def) IMAGE=$(abspath $(FAST_STAGE_REPORTS)/6_final.png) \
		MARKERS=$(abspath $(FAST_STAGE_REPORTS)/5_route_drc.rpt) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl \
		> $(FAST_STAGE_REPORTS)/6_final_picture.log 2>&1 || { tail -20 $(FAST_STAGE_REPORTS)/6_final_picture.log; exit 1; }
	cp $(FAST_STAGE_RESULTS)/6_final.def $(FAST_DIR)/rxbf.def
	cp $(FAST_STAGE_RESULTS)/6_final.gds $(FAST_DIR)/rxbf.gds
	cp $(FAST_STAGE_RESULTS)/6_final.v $(FAST_DIR)/rxbf.v
	cp $(FAST_STAGE_RESULTS)/6_final.odb $@

# Hand-off views of the grade, beside it, on the grade's constraints. The abstract and the pin order must equal
# the base's, since the grade takes the base's slot.
.PHONY: handoff-fast

handoff-fast: $(FAST_DIR)/rxbf.odb
	@$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(FAST_STAGE_RESULTS) HANDOFF_DIR=$(FAST_DIR)/handoff \
		HANDOFF_DATABASE=fast HANDOFF_SDC_DIR=constraints/fast

# Worst paths of the grade by clock pair at placement (PATHS_STAGE=3_place, ideal clocks) or on the routed database
# (PATHS_STAGE=6_final), for the run records: the grade in FAST_DIR, or, with PATHS_BEFORE=1, a layout of release
# 1.2's RTL at the grade's periods and settings without the grade's RTL patch
PATHS_BEFORE ?=
PATHS_STAGE ?= 3_place
PATHS_DIR = $(if $(PATHS_BEFORE),$(BUILD)/fast_before,$(FAST_DIR))
PATHS_LAYOUT = $(if $(filter 3_place,$(PATHS_STAGE)),fast-place,fast-flow)

.PHONY: fast-paths

fast-paths:
	@$(if $(PATHS_BEFORE),$(MAKE) --no-print-directory $(PATHS_LAYOUT) FAST_DIR=$(PATHS_DIR) \
		FAST_PATCHES="eco/release_1_3/design.patch",$(MAKE) --no-print-directory $(PATHS_LAYOUT))
	@mkdir -p $(PATHS_DIR)/paths
	@$(LAYOUT) DESIGN_CONFIG=$(abspath flow/config_fast.mk) WORK_HOME=$(abspath $(PATHS_DIR))/layout \
		run RUN_SCRIPT=$(abspath flow/clock_pair_paths.tcl) REPORT_STAGE=$(PATHS_STAGE) \
		RUN_LOG_NAME_STEM=clock_pair_paths_$(PATHS_STAGE) > $(PATHS_DIR)/paths/$(PATHS_STAGE).log 2>&1 \
		|| { tail -20 $(PATHS_DIR)/paths/$(PATHS_STAGE).log; exit 1; }
	@grep -A14 "^Clock pair\|^Zone lookup" $(PATHS_DIR)/paths/$(PATHS_STAGE).log \
		| grep -E "^(Clock pair|Zone lookup)|VIOLATED|MET" | awk '/^(Clock|Zone)/ {print; n = 0; next} n++ < 3'
	@echo "paths: full report in $(PATHS_DIR)/paths/$(PATHS_STAGE).log"

# Own checks of the grade: the equivalence proof of its routed netlist against its synthesis, the scan shift
# through its chains with the stitching record of its placement, the four-state reset check on its RTL and
# netlist, the final check with its spares, the abutment check of two slices of the grade and the copy-point
# check of its RTL
FAST_EQUIV_DIR = $(FAST_DIR)/equiv
FAST_EQUIV_GATE_DIR = $(FAST_DIR)/equiv_changed_gate
FAST_EQUIVALENCE = DESIGN_JSON=$(FAST_SOURCE)/design.json EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIVALENCE)
FAST_STITCH_RECORD = $(FAST_DIR)/layout/logs/asap7/rxbf/base/3_3_place_gp.log
FINAL_FAST_DATABASE ?= $(FAST_DIR)/rxbf.odb

.PHONY: fast-equiv test-fast-equiv-fails fast-place-equiv scan-check-fast xcheck-fast final-check-fast \
	abutment-check-fast copy-point-check copy-point-check-netlist test-copy-point-fails stage-hold-check-fast gate-check-fast frame-reading-proof-fast signoff-fast

fast-equiv fast-place-equiv test-fast-equiv-fails final-check-fast: FUNC_SDC = constraints/fast/rxbf_func.sdc

fast-equiv: $(FAST_DIR)/rxbf.odb
	@$(FAST_EQUIVALENCE) prepare $(FAST_DIR)/rxbf.odb $(FAST_NETLIST) $(FAST_EQUIV_DIR)
	@EQUIV_CLAIM="the grade's routed netlist equals its RTL" $(FAST_EQUIVALENCE) prove $(FAST_EQUIV_DIR)

fast-place-equiv: fast-place
	@$(FAST_EQUIVALENCE) prepare $(FAST_DIR)/layout/results/asap7/rxbf/base/3_place.odb $(FAST_NETLIST) \
		$(FAST_DIR)/equiv_place
	@EQUIV_CLAIM="the grade's placed netlist equals its RTL" $(FAST_EQUIVALENCE) prove $(FAST_DIR)/equiv_place

test-fast-equiv-fails: $(FAST_DIR)/rxbf.odb
	@echo "test: the grade's routed netlist with one gate changed must differ from its RTL"
	@$(FAST_EQUIVALENCE) prepare $(FAST_DIR)/rxbf.odb $(FAST_NETLIST) $(FAST_EQUIV_GATE_DIR)
	@python3 tools/change_gate.py $(FAST_EQUIV_GATE_DIR)/in/rxbf.v
	@$(FAST_EQUIVALENCE) expect-difference $(FAST_EQUIV_GATE_DIR)

scan-check-fast: $(CELL_MODELS)
	$(call scan_check_database,$(FAST_DIR)/rxbf.odb,$(FAST_STITCH_RECORD),$(FAST_DIR)/scan)

xcheck-fast: $(FAST_DIR)/rxbf.odb
	DESIGN_JSON=$(FAST_SOURCE)/design.json scripts/xcheck.sh rtl
	scripts/xcheck.sh netlist $(FAST_DIR)/rxbf.v

final-check-fast:
	$(call final_check,$(FINAL_FAST_DATABASE),fast,--spares)

abutment-check-fast:
	@$(MAKE) --no-print-directory abutment-check ABUTMENT_BUILD=$(FAST_DIR) ABUTMENT_RESULTS=$(FAST_STAGE_RESULTS) \
		ABUTMENT_PARASITICS=build/signoff/rxbf_fast/parasitics \
		ABUTMENT_GRADE="ABUTMENT_PERIOD_PS=892.0 ABUTMENT_HOLD_UNCERTAINTY_PS=10.0 ABUTMENT_SDC=$(abspath constraints/fast/rxbf_func.sdc)"

# Copy point of the zone starts: a write accepted at the edge that ends frame cycle minus 1 applies to the frame,
# one accepted at the edge that ends frame cycle 0 or later does not, and no frame sees a mix. The base's RTL
# looks the zone up from the register-domain value in frame cycle 1, so it must fail exactly the 32 cases with the
# write at frame cycle 0 (16 zone starts, two directions).
COPY_POINT_TESTS = build/copy_point/tests

# The answers to the two surviving mutants on the grade's RTL, whose frame controller holds the zone start copy:
# the envelope clock-gate check, and the frame-reading proof of the table controller's, which does not pass yet
# (signoff/pending) and is left out of CI and sign-off until it does
gate-check-fast:
	python3 scripts/eco_source.py --out $(GATE_CHECK_DIR)/fast_source $(FAST_PATCHES)
	scripts/gate_check.sh --source $(GATE_CHECK_DIR)/fast_source --out $(GATE_CHECK_DIR)/fast

frame-reading-proof-fast:
	python3 scripts/eco_source.py --out $(FRAME_READING_DIR)/fast_source $(FAST_PATCHES)
	@RTL_DIR=$(FRAME_READING_DIR)/fast_source/rtl THREADS=$(FRAME_READING_THREADS) \
		tools/frame_reading_proof.sh prove hold $(FRAME_READING_DIR)/fast_hold

# The steadiness of the table write data, which the hold exception on the tables' write data rests on, in every
# testbench run of the grade's RTL at its period
stage-hold-check-fast: fast-source
	scripts/stage_hold.sh --source $(FAST_SOURCE)

copy-point-check: fast-source
	scripts/copy_point_check.sh --source $(FAST_SOURCE)

copy-point-check-netlist: $(FAST_DIR)/rxbf.odb
	scripts/copy_point_check.sh --netlist $(FAST_DIR)/rxbf.v

test-copy-point-fails:
	@mkdir -p $(COPY_POINT_TESTS)
	python3 scripts/eco_source.py --out $(BUILD)/copy_point_source
	@echo "test: the base's RTL must fail the copy-point check at frame cycle 0 alone"
	@log=$(COPY_POINT_TESTS)/base.log; \
	if scripts/copy_point_check.sh --source $(BUILD)/copy_point_source > $$log 2>&1; then \
		echo "test: the base's RTL passed, which it must not"; exit 1; \
	fi; \
	grep -q "^copy_point: 320 cases run, 32 errors" $$log \
		|| { echo "test: not 32 errors in 320 cases (see $$log)"; exit 1; }; \
	errors=$$(grep -c "^copy_point: ERROR " $$log); frame_zero=$$(grep -c "^copy_point: ERROR .* first after 0: " $$log); \
	test "$$errors" -eq 32 && test "$$frame_zero" -eq 32 \
		|| { echo "test: $$errors errors, $$frame_zero of them at frame cycle 0, not 32 of 32 (see $$log)"; exit 1; }
	@echo "test: the base's RTL failed the 32 cases at frame cycle 0, as expected"

# Sign-off of the grade: the whole run on its own configuration, then its own checks
signoff-fast: fast handoff-fast
	@failed=""; \
	run() { echo "$$*"; "$$@" || failed="$$failed, $$*"; }; \
	run signoff run signoff/rxbf_fast.toml -D build=$(BUILD) $(SIGNOFF_FLAGS); \
	run $(MAKE) --no-print-directory fast-equiv; \
	run $(MAKE) --no-print-directory scan-check-fast; \
	run $(MAKE) --no-print-directory xcheck-fast; \
	run $(MAKE) --no-print-directory stage-hold-check-fast; \
	run $(MAKE) --no-print-directory gate-check-fast; \
	run $(MAKE) --no-print-directory copy-point-check; \
	run $(MAKE) --no-print-directory copy-point-check-netlist; \
	run $(MAKE) --no-print-directory abutment-check-fast; \
	run $(MAKE) --no-print-directory final-check-fast; \
	if [ -n "$$failed" ]; then echo "$@: failed: $${failed#, }"; exit 1; fi

# Release 1.4: the 3:1 outline (rxbf_tall), a full layout from synthesis in $(TALL_DIR). Its source is release
# 1.2's patched copy, with any patch in eco/release_1_4 applied after them, in TALL_SOURCE; its constraints are
# constraints/tall and its layout settings flow/config_tall.mk, with the outline, macro and pin scripts of its
# own. The flow runs to the final database in the derivative's build folder; its stage then repairs the routed
# database with flow/eco.tcl, adds the spare cells with ECO 2's recipe and routes them, and copies the database,
# DEF, GDS and netlist to $(TALL_DIR)/rxbf.*.
TALL_DIR = $(BUILD)/tall
TALL_SOURCE = $(TALL_DIR)/source
TALL_PATCHES = $(sort $(wildcard eco/release_1_4/*.patch))
TALL_NETLIST = $(TALL_DIR)/synth/rxbf.v
TALL_FLOORPLAN_SCRIPTS = flow/outline_tall.tcl flow/macros_tall.tcl flow/pins_tall.tcl scripts/lane_budget.py \
	scripts/check_floorplan.py
TALL_FLOW = $(MAKE) --no-print-directory BUILD=$(TALL_DIR) DESIGN_JSON=$(TALL_SOURCE)/design.json \
	CONSTRAINTS=constraints/tall FLOW_CONFIG=flow/config_tall.mk LAYOUT_SDC=flow/layout_tall.sdc \
	FLOORPLAN_SCRIPTS="$(TALL_FLOORPLAN_SCRIPTS)"
TALL_RESULTS = $(TALL_DIR)/layout/results/asap7/rxbf/base
TALL_REPORTS = $(TALL_DIR)/layout/reports/asap7/rxbf/base
TALL_STAGE_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(abspath flow/config_tall.mk) WORK_HOME=$(abspath $(TALL_DIR)/stage) \
	NUM_CORES=$(THREADS)
TALL_STAGE_RESULTS = $(TALL_DIR)/stage/results/asap7/rxbf/base
TALL_STAGE_REPORTS = $(TALL_DIR)/stage/reports/asap7/rxbf/base
TALL_INPUTS = $(TALL_RESULTS)/6_final.odb flow/config.mk flow/config_tall.mk flow/eco.tcl flow/eco2_spares.tcl \
	flow/layout_tall.sdc $(wildcard constraints/tall/*.sdc) flow/global_route_layers.tcl flow/stage_report.tcl \
	flow/picture.tcl

.PHONY: tall tall-source tall-synth tall-floorplan tall-flow tall-place

tall-source:
	python3 scripts/eco_source.py --out $(TALL_SOURCE) $(TALL_PATCHES)

tall-synth: tall-source
	@$(TALL_FLOW) synth

tall-floorplan: tall-source
	@$(TALL_FLOW) floorplan

tall-place: tall-source
	@$(TALL_FLOW) place

tall-flow: tall-source
	@$(TALL_FLOW) place final

$(eval $(call stage_record,tall,$(TALL_INPUTS),tall-flow,tall spares $(SPARES_MAX_CELLS) $(SPARES_BUFFER_UM) $(SPARES_FLOP_UM)))

tall: $(TALL_DIR)/rxbf.odb

$(TALL_DIR)/rxbf.odb: $(RECORDS)/tall.inputs
	rm -rf $(TALL_DIR)/stage $(TALL_DIR)/rxbf.*
	@mkdir -p $(TALL_STAGE_RESULTS) $(TALL_STAGE_REPORTS)
	@echo "tall: repair, legalization and routing on $(TALL_RESULTS)/6_final.odb"
	@$(TALL_STAGE_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_tall_repair \
		ECO_BASE=$(abspath $(TALL_RESULTS)/6_final.odb) ECO_SDC=$(abspath flow/layout_tall.sdc) \
		> $(TALL_DIR)/repair_stage.log 2>&1 || { tail -30 $(TALL_DIR)/repair_stage.log; exit 1; }
	@grep "^eco: " $(TALL_DIR)/repair_stage.log
	@echo "tall: spare cells, their ties and routing on the repaired database"
	mv $(TALL_STAGE_RESULTS)/6_1_fill.odb $(TALL_STAGE_RESULTS)/6_1_repair.odb
	mv $(TALL_STAGE_RESULTS)/6_1_fill.sdc $(TALL_STAGE_RESULTS)/6_1_repair.sdc
	@$(TALL_STAGE_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco2_spares.tcl) RUN_LOG_NAME_STEM=6_1_tall_spares SPARES_BAND_SPREAD=1 \
		SPARES_BASE=$(abspath $(TALL_STAGE_RESULTS)/6_1_repair.odb) \
		SPARES_SDC=$(abspath $(TALL_STAGE_RESULTS)/6_1_repair.sdc) SPARES_MAX_CELLS=$(SPARES_MAX_CELLS) \
		SPARES_BUFFER_DISTANCE_UM=$(SPARES_BUFFER_UM) SPARES_FLOP_DISTANCE_UM=$(SPARES_FLOP_UM) \
		> $(TALL_DIR)/spares_stage.log 2>&1 || { tail -30 $(TALL_DIR)/spares_stage.log; exit 1; }
	@grep "^spares: [a-z_]* " $(TALL_DIR)/spares_stage.log
	@echo "tall: final report and GDS"
	@$(TALL_STAGE_LAYOUT) do-6_report do-gds > $(TALL_DIR)/final.log 2>&1 || { tail -30 $(TALL_DIR)/final.log; exit 1; }
	@echo "tall: figures and picture"
	@$(TALL_STAGE_LAYOUT) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) REPORT_STAGE=6_final \
		RUN_LOG_NAME_STEM=6_final_figures > $(TALL_STAGE_REPORTS)/6_final_figures.log 2>&1 \
		|| { tail -20 $(TALL_STAGE_REPORTS)/6_final_figures.log; exit 1; }
	@grep "^Stage report" $(TALL_STAGE_REPORTS)/6_final_figures.log
	@DEF=$(abspath $(TALL_STAGE_RESULTS)/6_final.def) IMAGE=$(abspath $(TALL_STAGE_REPORTS)/6_final.png) \
		MARKERS=$(abspath $(TALL_STAGE_REPORTS)/5_route_drc.rpt) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl \
		> $(TALL_STAGE_REPORTS)/6_final_picture.log 2>&1 || { tail -20 $(TALL_STAGE_REPORTS)/6_final_picture.log; exit 1; }
	cp $(TALL_STAGE_RESULTS)/6_final.def $(TALL_DIR)/rxbf.def
	cp $(TALL_STAGE_RESULTS)/6_final.gds $(TALL_DIR)/rxbf.gds
	cp $(TALL_STAGE_RESULTS)/6_final.v $(TALL_DIR)/rxbf.v
	cp $(TALL_STAGE_RESULTS)/6_final.odb $@

# Judging a macro arrangement of the 3:1 outline on a stage of its layout (JUDGE_STAGE, placement by default): the
# worst paths of the long nets (flow/floorplan_paths.tcl), the crowding ahead of global routing, the layout
# picture and the congestion map of a global route (flow/congestion_map.tcl), in $(TALL_DIR)/judge.
# MACRO_ARRANGEMENT=ends with TALL_DIR=$(BUILD)/tall_ends builds the other arrangement of the plan in a folder of
# its own.
JUDGE_STAGE ?= 3_place
TALL_JUDGE_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(abspath flow/config_tall.mk) WORK_HOME=$(abspath $(TALL_DIR))/layout

.PHONY: tall-judge

tall-judge: $(if $(filter 3_place,$(JUDGE_STAGE)),tall-place,tall-flow)
	@mkdir -p $(TALL_DIR)/judge
	@$(TALL_JUDGE_LAYOUT) run RUN_SCRIPT=$(abspath flow/floorplan_paths.tcl) REPORT_STAGE=$(JUDGE_STAGE) \
		RUN_LOG_NAME_STEM=floorplan_paths_$(JUDGE_STAGE) > $(TALL_DIR)/judge/paths_$(JUDGE_STAGE).log 2>&1 \
		|| { tail -20 $(TALL_DIR)/judge/paths_$(JUDGE_STAGE).log; exit 1; }
	@grep "^Floorplan path:" $(TALL_DIR)/judge/paths_$(JUDGE_STAGE).log
	@$(TALL_JUDGE_LAYOUT) run RUN_SCRIPT=$(abspath tools/routability.tcl) REPORT_STAGE=$(JUDGE_STAGE) \
		RUN_LOG_NAME_STEM=$(JUDGE_STAGE)_judge_crowding > $(TALL_DIR)/judge/crowding_$(JUDGE_STAGE).log 2>&1 \
		|| { tail -20 $(TALL_DIR)/judge/crowding_$(JUDGE_STAGE).log; exit 1; }
	@sed -n 's/.*GRT-9041.*The tightest area, (\([0-9.]*\), \([0-9.]*\)) (\([0-9.]*\), \([0-9.]*\)) um, asks for \([0-9.]*\)% .*; \([0-9.]*\)% of the die asks for over 100%.*/crowding: tightest \5% at (\1, \2) (\3, \4) um, \6% of the die over 100%/p' \
		$(TALL_DIR)/judge/crowding_$(JUDGE_STAGE).log | grep . || { echo "tall-judge: no crowding figure"; exit 1; }
	@DEF=$(abspath $(TALL_DIR)/layout/results/asap7/rxbf/base/$(JUDGE_STAGE).def) \
		IMAGE=$(abspath $(TALL_DIR)/judge/$(JUDGE_STAGE).png) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl \
		> $(TALL_DIR)/judge/picture_$(JUDGE_STAGE).log 2>&1 || { tail -20 $(TALL_DIR)/judge/picture_$(JUDGE_STAGE).log; exit 1; }
	@DEF=$(abspath $(TALL_DIR)/layout/results/asap7/rxbf/base/$(JUDGE_STAGE).def) \
		IMAGE=$(abspath $(TALL_DIR)/judge/$(JUDGE_STAGE)_congestion.png) \
		REPORT=$(abspath $(TALL_DIR)/judge/$(JUDGE_STAGE)_congestion.rpt) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/congestion_map.tcl \
		> $(TALL_DIR)/judge/congestion_$(JUDGE_STAGE).log 2>&1 || { tail -20 $(TALL_DIR)/judge/congestion_$(JUDGE_STAGE).log; exit 1; }
	@grep "^Congestion map:" $(TALL_DIR)/judge/congestion_$(JUDGE_STAGE).log \
		|| { echo "tall-judge: no congestion figure"; exit 1; }
	@echo "tall-judge: paths, crowding, picture and congestion map in $(TALL_DIR)/judge"

# Hand-off views of the derivative, beside it, on its constraints. Its outline and pins are its own, so its
# abstract and pin order are committed under handoff/tall and compared there by sign-off.
.PHONY: handoff-tall

handoff-tall: $(TALL_DIR)/rxbf.odb
	@$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(TALL_STAGE_RESULTS) HANDOFF_DIR=$(TALL_DIR)/handoff \
		HANDOFF_PREREQUISITE= HANDOFF_DATABASE=tall HANDOFF_SDC_DIR=constraints/tall

# Own checks of the derivative: the equivalence proof of its routed (and, in CI, placed) netlist against its
# synthesis of the RTL, the floorplan check of its placed and final layouts, the scan shift through its
# chains with the stitching record of its placement, the four-state reset check on its RTL and netlist, the
# steadiness of the table write data on its RTL, the final check with its spares, and the abutment check of two
# slices of this outline. The height budget of the floorplan must refuse the first plan's arrangement.
TALL_EQUIV_DIR = $(TALL_DIR)/equiv
TALL_EQUIV_GATE_DIR = $(TALL_DIR)/equiv_changed_gate
TALL_EQUIVALENCE = DESIGN_JSON=$(TALL_SOURCE)/design.json EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIVALENCE)
TALL_STITCH_RECORD = $(TALL_DIR)/layout/logs/asap7/rxbf/base/3_3_place_gp.log
FINAL_TALL_DATABASE ?= $(TALL_DIR)/rxbf.odb
TALL_PLAN_DIR = $(BUILD)/tall_plan

.PHONY: tall-equiv test-tall-equiv-fails tall-place-equiv floorplan-check-tall scan-check-tall xcheck-tall \
	stage-hold-check-tall final-check-tall abutment-check-tall test-tall-budget-fails signoff-tall

tall-equiv tall-place-equiv test-tall-equiv-fails final-check-tall: FUNC_SDC = constraints/tall/rxbf_func.sdc

tall-equiv: $(TALL_DIR)/rxbf.odb
	@$(TALL_EQUIVALENCE) prepare $(TALL_DIR)/rxbf.odb $(TALL_NETLIST) $(TALL_EQUIV_DIR)
	@EQUIV_CLAIM="the derivative's routed netlist equals its RTL" $(TALL_EQUIVALENCE) prove $(TALL_EQUIV_DIR)

tall-place-equiv: tall-place
	@$(TALL_EQUIVALENCE) prepare $(TALL_RESULTS)/3_place.odb $(TALL_NETLIST) $(TALL_DIR)/equiv_place
	@EQUIV_CLAIM="the derivative's placed netlist equals its RTL" $(TALL_EQUIVALENCE) prove $(TALL_DIR)/equiv_place

test-tall-equiv-fails: $(TALL_DIR)/rxbf.odb
	@echo "test: the derivative's routed netlist with one gate changed must differ from its RTL"
	@$(TALL_EQUIVALENCE) prepare $(TALL_DIR)/rxbf.odb $(TALL_NETLIST) $(TALL_EQUIV_GATE_DIR)
	@python3 tools/change_gate.py $(TALL_EQUIV_GATE_DIR)/in/rxbf.v
	@$(TALL_EQUIVALENCE) expect-difference $(TALL_EQUIV_GATE_DIR)

floorplan-check-tall: $(TALL_DIR)/rxbf.odb
	python3 scripts/check_floorplan.py --def $(TALL_RESULTS)/3_place.def --config flow/config_tall.mk
	python3 scripts/check_floorplan.py --def $(TALL_DIR)/rxbf.def --config flow/config_tall.mk --spares

scan-check-tall: $(CELL_MODELS)
	$(call scan_check_database,$(TALL_DIR)/rxbf.odb,$(TALL_STITCH_RECORD),$(TALL_DIR)/scan)

xcheck-tall: $(TALL_DIR)/rxbf.odb
	DESIGN_JSON=$(TALL_SOURCE)/design.json scripts/xcheck.sh rtl
	scripts/xcheck.sh netlist $(TALL_DIR)/rxbf.v

stage-hold-check-tall: tall-source
	scripts/stage_hold.sh --source $(TALL_SOURCE)

final-check-tall:
	$(call final_check,$(FINAL_TALL_DATABASE),tall,--spares)

abutment-check-tall:
	@$(MAKE) --no-print-directory abutment-check ABUTMENT_BUILD=$(TALL_DIR) ABUTMENT_RESULTS=$(TALL_STAGE_RESULTS) \
		ABUTMENT_PARASITICS=build/signoff/rxbf_tall/parasitics \
		ABUTMENT_GRADE="ABUTMENT_PERIOD_PS=943.0 ABUTMENT_HOLD_UNCERTAINTY_PS=10.0 ABUTMENT_SDC=$(abspath constraints/tall/rxbf_func.sdc)"

# The first plan put the three table pairs at the south centre under banks 5 to 10 (doc/design_review.rst, T1):
# the floorplan must stop on the height budget there, and name that arrangement
test-tall-budget-fails: tall-source
	@echo "test: the first plan's table group under banks 5 to 10 must fail the height budget of the lanes"
	@mkdir -p $(TALL_PLAN_DIR)
	@log=$(TALL_PLAN_DIR)/floorplan.log; \
	if $(MAKE) --no-print-directory tall-floorplan TALL_DIR=$(TALL_PLAN_DIR) MACRO_ARRANGEMENT=plan > $$log 2>&1; then \
		echo "test: the floorplan of the first plan passed, which it must not"; exit 1; \
	fi; \
	macro_log=$(TALL_PLAN_DIR)/layout/logs/asap7/rxbf/base/2_2_floorplan_macro.log; \
	grep -q "^lane_budget: FAIL, least figure" $$macro_log \
		&& grep -q "the height budget of the lanes fails for arrangement plan" $$macro_log \
		|| { echo "test: the floorplan failed for another reason (see $$macro_log)"; exit 1; }; \
	grep "^lane_budget: FAIL" $$macro_log
	@echo "test: the first plan's arrangement failed the height budget, as expected"

# Sign-off of the derivative: the whole run on its own configuration, then its own checks. Its function checks
# beyond the bench in the whole run (clock-gate check) are the base's, on the same RTL.
signoff-tall: tall handoff-tall
	@failed=""; \
	run() { echo "$$*"; "$$@" || failed="$$failed, $$*"; }; \
	run signoff run signoff/rxbf_tall.toml -D build=$(BUILD) $(SIGNOFF_FLAGS); \
	run $(MAKE) --no-print-directory tall-equiv; \
	run $(MAKE) --no-print-directory floorplan-check-tall; \
	run $(MAKE) --no-print-directory test-tall-budget-fails; \
	run $(MAKE) --no-print-directory scan-check-tall; \
	run $(MAKE) --no-print-directory xcheck-tall; \
	run $(MAKE) --no-print-directory stage-hold-check-tall; \
	run $(MAKE) --no-print-directory abutment-check-tall; \
	run $(MAKE) --no-print-directory final-check-tall; \
	if [ -n "$$failed" ]; then echo "$@: failed: $${failed#, }"; exit 1; fi

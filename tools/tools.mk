# Team tools
#
# Synthesis is gatesyn, and placement and routing laypnr, which runs the OpenROAD-flow-scripts make flow.
# The Makefile reaches them only through the variables below.

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)

# Synthesis by the script in tools/, on the RTL that design.json lists
SYNTHESIZE = SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) $(SYNTH_TOOL) tools/synth.tcl

# The stock layout flow, with laypnr as its OpenROAD and the synthesized netlist as its input
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

# A flow script run by itself on a saved database
LAYOUT_SCRIPT = $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit

# Equivalence of the placed netlist and the RTL, by eqcheck on a reference that gatesyn writes. The script
# synthesizes again with the inner stages kept, and takes the settings of SYNTHESIZE for that run.
EQUIV_TOOL = eqcheck
EQUIVALENCE = $(subst $(SYNTH_TOOL) tools/synth.tcl,,$(SYNTHESIZE)) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	SYNTH_TOOL=$(SYNTH_TOOL) LAYOUT_TOOL=$(LAYOUT_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) tools/equivalence.sh

# The tree builder's own options: no skew on purpose, so that repair keeps the tree as built, and leaves aimed
# at 40 ps of transition
LAYOUT_CTS_OPTIONS = -max_skew 0 -max_slew 40

# Crowding of a saved stage ahead of global routing, by laypnr's check_routability on a copy: the share of
# what detailed routing fills with ease that the tightest place asks for, and the share of the die over 100%
define crowding_figures
	@$(LAYOUT) run RUN_SCRIPT=$(abspath tools/routability.tcl) REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=$(1)_crowding \
		> $(REPORTS)/$(1)_crowding.log 2>&1 || { tail -20 $(REPORTS)/$(1)_crowding.log; exit 1; }
	@sed -n 's/.*GRT-9041.*The tightest area, (\([0-9.]*\), \([0-9.]*\)) (\([0-9.]*\), \([0-9.]*\)) um, asks for \([0-9.]*\)% .*; \([0-9.]*\)% of the die asks for over 100%.*/crowding_tightest_pct \5\ncrowding_tightest_at_um \1 \2 \3 \4\ncrowding_over_full_pct \6/p' \
		$(REPORTS)/$(1)_crowding.log > $(REPORTS)/$(1)_crowding.txt
	@test $$(wc -l < $(REPORTS)/$(1)_crowding.txt) -eq 3 \
		|| { echo "$(1): no crowding figure in $(REPORTS)/$(1)_crowding.log"; exit 1; }
	@sed 's/^/Stage report: /' $(REPORTS)/$(1)_crowding.txt
	@cat $(REPORTS)/$(1)_crowding.txt >> $(REPORTS)/$(1)_figures.txt
endef

# Mapping of a patch's new logic onto the spare gates, by gatesyn with a library that holds only those gates.
# No path is timed, so it maps for area.
map_spares = $(SYNTH_TOOL) --top $(1) --lib $(2) --threads 1 -o $(3) $(4)

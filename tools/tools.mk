# ============================================================================
# tools.mk : commands of synthesis, layout and equivalence
# ============================================================================

SYNTH_TOOL   = gatesyn
LAYOUT_TOOL  = laypnr
EQUIV_TOOL   = eqcheck
SIM_TOOL     = poppy

# The SDC sources the sign-off procedures from this folder.
export SDC_READ_DIR = /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# run_synthesis RTL
define run_synthesis
	RTL_FILES="$(1)" $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
endef

# Logic of a functional ECO, synthesized again against its border times
# run_cone_synthesis RTL SDC LIBERTY NETLIST
define run_cone_synthesis
	$(SYNTH_TOOL) --top eco3_cone $(addprefix --lib ,$(3)) --sdc $(2) --same-polarity --threads $(NUM_CORES) \
	  $(foreach pattern,$(DONT_USE_CELLS),--dont-use '$(pattern)') -o $(4) $(1) > $(4:.v=.log) 2>&1 \
	  || (tail -n 30 $(4:.v=.log); exit 1)
	grep -E "FLOW-040|PROOF-001" $(4:.v=.log)
endef

# Cell counts of each unit, from a run that keeps the units' borders
define run_unit_counts
	SYNTH_DIR=$(UNIT_DIR) SYNTH_KEEP_UNITS="$(UNIT_MODULES)" $(SYNTH_TOOL) tools/synth.tcl \
	  > $(UNIT_DIR)/synth.log 2>&1 || (tail -n 30 $(UNIT_DIR)/synth.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow calls the procedures of this file where a step uses the layout
# tool's own commands.
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# run_layout LOG SCRIPT [VARIABLE=VALUE..]
define run_layout
	mkdir -p $(LOG_DIR)
	$(3) $(LAYOUT_TOOL) -exit -no_splash -threads $(NUM_CORES) $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || (tail -n 40 $(LOG_DIR)/$(1).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# run_equivalence NETLIST FOLDER RTL
define run_equivalence
	RTL_FILES="$(3)" tools/equivalence.sh $(1) $(2)
endef

# A Tcl file of one's own in the layout tool, with the flow's settings
run-layout-script:
	$(LAYOUT_TOOL) -exit -no_splash -threads $(NUM_CORES) $(SCRIPT)

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(EQUIV_TOOL) --version
	@$(SIM_TOOL) --version

.PHONY: tool-versions

# ============================================================================
# eco3.mk : the mended ECO build, revision B's mends on the functional ECO
# ============================================================================

# The fragment is read after eco2.mk and revb.mk. Its start is the routed,
# filled layout of the functional ECO build, whose pins, macros, outline and
# placement it keeps; it adds cells in free sites and rewires nets.
ECO3_DIR            = build/eco3
ECO3_RTL_PATCHES    = $(REVB_RTL_PATCHES)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The frozen RTL with both fixes and revision B's bench, as for revision B,
# in a copy of the build's own.
ECO3_SRC_DIR        = $(ECO3_DIR)/src
ECO3_DESIGN         = $(ECO3_SRC_DIR)/design.json
ECO3_RTL_FILES      = $(addprefix $(ECO3_SRC_DIR)/,$(RTL_FILES))

$(ECO3_DIR)/src.stamp: FORCE
	@$(STAMP) $@ design.json rtl tb scripts/eco_sources.py $(ECO3_RTL_PATCHES) -- \
	  $(REVB_RUN) $(REVB_BENCH_DEFINE)

$(ECO3_DESIGN): $(ECO3_DIR)/src.stamp
	$(PYTHON) scripts/eco_sources.py --out $(ECO3_SRC_DIR) \
	  $(addprefix --patch ,$(ECO3_RTL_PATCHES)) --add-run "$(REVB_RUN)" \
	  --bench-define $(REVB_BENCH_DEFINE)

eco3-sources: $(ECO3_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the mended RTL
# ----------------------------------------------------------------------------
# The frozen build's script and settings, as for the functional ECO; the
# equivalence proof and the sign-off judge the layout against this netlist.
ECO3_SYNTH_DIR      = $(ECO3_DIR)/synth
ECO3_SYNTH          = $(ECO3_SYNTH_DIR)/synth.v
ECO3_SYNTH_RTL      = $(addprefix $(ECO3_SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(ECO3_SYNTH_DIR)/synth.stamp: $(ECO3_DESIGN) FORCE
	@$(STAMP) $@ $(ECO3_RTL_FILES) constraints tools/synth.tcl -- \
	  $(SLOW_LIB_FILES) $(QUOTED_DONT_USE) $(CLOCK_GATE_CELL) $(TIE_HI_CELL) $(TIE_LO_CELL)

$(ECO3_SYNTH): private SYNTH_DIR = $(ECO3_SYNTH_DIR)
$(ECO3_SYNTH): $(ECO3_SYNTH_DIR)/synth.stamp
	rm -rf $(ECO3_SYNTH_DIR)/rtl
	mkdir -p $(ECO3_SYNTH_DIR)/rtl
	cp $(ECO3_RTL_FILES) $(ECO3_SYNTH_DIR)/rtl/
	$(call run_synthesis,$(ECO3_SYNTH_RTL))
	$(PYTHON) scripts/check_cells.py $@ --slvt-max $(SLVT_MAX_SHARE) \
	  --banned $(QUOTED_DONT_USE) | tee $(ECO3_SYNTH_DIR)/cells.txt

eco3-synth: $(ECO3_SYNTH)

.PHONY: eco3-sources eco3-synth

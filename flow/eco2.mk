# ============================================================================
# eco2.mk : functional metal-only ECO on the kit release 1.1 build
# ============================================================================

# The fragment is read after eco.mk, whose routed layout is its start.
ECO2_DIR            = build/eco2
ECO2_RTL_PATCH      = eco/rtl_fix.patch
ECO2_RUN            = +test=early_abort +case=single_bin

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# src holds the mended RTL with the early-ABORT run added to the bench's
# runs, frozen_src the frozen RTL with the same runs, on which that run must
# fail. The run's test is part of the bench; only its entry is added here.
ECO2_SRC_DIR        = $(ECO2_DIR)/src
ECO2_FROZEN_SRC_DIR = $(ECO2_DIR)/frozen_src
ECO2_DESIGN         = $(ECO2_SRC_DIR)/design.json
ECO2_FROZEN_DESIGN  = $(ECO2_FROZEN_SRC_DIR)/design.json
ECO2_RTL_FILES      = $(addprefix $(ECO2_SRC_DIR)/,$(RTL_FILES))

$(ECO2_DIR)/src.stamp: FORCE
	@$(STAMP) $@ design.json rtl tb scripts/eco_sources.py $(ECO2_RTL_PATCH) -- $(ECO2_RUN)

$(ECO2_DESIGN): $(ECO2_DIR)/src.stamp
	$(PYTHON) scripts/eco_sources.py --out $(ECO2_SRC_DIR) \
	  --patch $(ECO2_RTL_PATCH) --add-run "$(ECO2_RUN)"

$(ECO2_FROZEN_DESIGN): $(ECO2_DIR)/src.stamp
	$(PYTHON) scripts/eco_sources.py --out $(ECO2_FROZEN_SRC_DIR) \
	  --add-run "$(ECO2_RUN)"

eco2-sources: $(ECO2_DESIGN) $(ECO2_FROZEN_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the mended RTL
# ----------------------------------------------------------------------------
# The same script and settings as the frozen build's; equivalence and the
# sign-off's own checks judge the layout against this netlist.
ECO2_SYNTH_DIR      = $(ECO2_DIR)/synth
ECO2_SYNTH          = $(ECO2_SYNTH_DIR)/synth.v

$(ECO2_SYNTH_DIR)/synth.stamp: $(ECO2_DESIGN) FORCE
	@$(STAMP) $@ $(ECO2_RTL_FILES) constraints tools/synth.tcl -- \
	  $(SLOW_LIB_FILES) $(QUOTED_DONT_USE) $(CLOCK_GATE_CELL) $(TIE_HI_CELL) $(TIE_LO_CELL)

$(ECO2_SYNTH): private SYNTH_DIR = $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH): $(ECO2_SYNTH_DIR)/synth.stamp
	rm -rf $(ECO2_SYNTH_DIR)/rtl
	mkdir -p $(ECO2_SYNTH_DIR)/rtl
	cp $(ECO2_RTL_FILES) $(ECO2_SYNTH_DIR)/rtl/
	$(call run_synthesis,$(addprefix $(ECO2_SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES))))
	$(PYTHON) scripts/check_cells.py $@ --slvt-max $(SLVT_MAX_SHARE) \
	  --banned $(QUOTED_DONT_USE) | tee $(ECO2_SYNTH_DIR)/cells.txt

eco2-synth: $(ECO2_SYNTH)

# ----------------------------------------------------------------------------
# Equivalence of the patched layout with the mended RTL
# ----------------------------------------------------------------------------
ECO2_EQUIV_DIR      = $(ECO2_DIR)/equivalence
ECO2_SYNTH_RTL      = $(addprefix $(ECO2_SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(ECO2_EQUIV_DIR)/equivalence.stamp: $(ECO2_DIR)/6_eco2.odb $(ECO2_SYNTH) FORCE
	@$(STAMP) $@ $(ECO2_DIR)/6_eco2.v $(ECO2_SYNTH_DIR)/rtl $(ECO2_SYNTH_DIR)/hints tools/equivalence.sh \
	  scripts/register_names.py -- \
	  $(SLOW_LIB_FILES)

$(ECO2_EQUIV_DIR)/pass: private SYNTH_DIR = $(ECO2_SYNTH_DIR)
$(ECO2_EQUIV_DIR)/pass: $(ECO2_EQUIV_DIR)/equivalence.stamp
	rm -f $@
	$(call run_equivalence,$(ECO2_DIR)/6_eco2.v,$(ECO2_EQUIV_DIR),$(ECO2_SYNTH_RTL))
	touch $@

eco2-equivalence: $(ECO2_EQUIV_DIR)/pass

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
# make signoff leaves this build out, so its sign-off runs by hand.
ECO2_SIGNOFF_CONFIG = signoff/siskin_acq_eco2.toml

.PHONY: eco2-sources eco2-synth eco2-equivalence

include flow/eco2_patch.mk
include flow/eco2_layout.mk

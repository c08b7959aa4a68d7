# ============================================================================
# revb.mk : revision B, a new layout of the mended RTL on kit release 1.1
# ============================================================================

REVB_DIR            = build/revb
REVB_RTL_PATCHES    = eco/rtl_fix.patch revb/rtl_fix.patch
REVB_RUN            = +test=early_abort +case=single_bin
REVB_BENCH_DEFINE   = ACQ_REVB=1

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The frozen RTL with both fixes, and the bench with the early-ABORT run
# and the interface of revision B.
REVB_SRC_DIR        = $(REVB_DIR)/src
REVB_DESIGN         = $(REVB_SRC_DIR)/design.json
REVB_RTL_FILES      = $(addprefix $(REVB_SRC_DIR)/,$(RTL_FILES))

$(REVB_DIR)/src.stamp: FORCE
	@$(STAMP) $@ design.json rtl tb scripts/eco_sources.py $(REVB_RTL_PATCHES) -- \
	  $(REVB_RUN) $(REVB_BENCH_DEFINE)

$(REVB_DESIGN): $(REVB_DIR)/src.stamp
	$(PYTHON) scripts/eco_sources.py --out $(REVB_SRC_DIR) \
	  $(addprefix --patch ,$(REVB_RTL_PATCHES)) --add-run "$(REVB_RUN)" \
	  --bench-define $(REVB_BENCH_DEFINE)

revb-sources: $(REVB_DESIGN)

# ----------------------------------------------------------------------------
# Layout on kit release 1.1
# ----------------------------------------------------------------------------
# The frozen build's targets and scripts run in a make of their own, on the
# mended RTL, with the kit release 1.1 Liberty at every corner, its layer RC
# and its extraction rules.
REVB_FLOW_DIR       = $(REVB_DIR)/flow
REVB_STAGES         = synth floorplan place-global place cts route final equivalence
REVB_LAYOUT         = $(MAKE) FLOW_DIR=$(REVB_FLOW_DIR) RTL_FILES="$(REVB_RTL_FILES)" \
                        SLOW_LIB_FILES="$(call kit11_libs,SS)" FAST_LIB_FILES="$(call kit11_libs,FF)" \
                        TYPICAL_LIB_FILES="$(call kit11_libs,TT)" \
                        LAYER_RC_FILE=$(KIT11_LAYER_RC) RCX_RULES_FILE=$(KIT11_RULES)

$(addprefix revb-,$(REVB_STAGES)): revb-%: $(REVB_DESIGN) $(KIT11_RULES)
	$(REVB_LAYOUT) $*

revb: revb-final
	$(PYTHON) scripts/banned_cells.py $(REVB_FLOW_DIR)/6_final.def

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, from the
# kit release 1.1 Liberty of that corner.
handoff-revb: revb
	$(call handoff_kit11,$(REVB_FLOW_DIR),6_final,build/handoff/revb)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Revision B's sign-off runs by hand; make signoff judges the mended ECO
# build, which keeps the frozen pins.
REVB_SIGNOFF_CONFIG = signoff/siskin_acq_revb.toml

.PHONY: revb-sources revb handoff-revb $(addprefix revb-,$(REVB_STAGES))

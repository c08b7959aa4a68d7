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

.PHONY: revb-sources

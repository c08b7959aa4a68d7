# ============================================================================
# own_checks.mk : scan shift, four-state reset, layout figures, banned cells
# ============================================================================

# The fragment is read ahead of the main targets, so it hands back the
# default goal as it found it.
OWN_CHECKS_GOAL    := $(.DEFAULT_GOAL)

CHECKS_DIR          = build/checks
SIMULATE            = tools/simulate.sh
NETLIST            ?= $(LAYOUT_DIR)/6_final.v
DEF                ?= $(LAYOUT_DIR)/6_final.def
FOUR_STATE_NETLIST ?= $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The clock tree step orders the chains again, so the routed netlist goes
# with its record rather than with the stitch record.
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_ORDER_FILE) \
	  --platform $(PLATFORM_DIR) --simulate $(SIMULATE) --out $(CHECKS_DIR)/scan

# ----------------------------------------------------------------------------
# Unknown values after reset
# ----------------------------------------------------------------------------
four-state:
	$(PYTHON) scripts/four_state.py --platform $(PLATFORM_DIR) --simulate $(SIMULATE) \
	  --out $(CHECKS_DIR)/four_state/rtl

four-state-netlist:
	$(PYTHON) scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) --platform $(PLATFORM_DIR) \
	  --simulate $(SIMULATE) --out $(CHECKS_DIR)/four_state/netlist

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
layout-figures:
	$(PYTHON) scripts/layout_figures.py --def $(DEF) --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --json $(CHECKS_DIR)/layout_figures.json

# ----------------------------------------------------------------------------
# Cells barred by kit release 1.1
# ----------------------------------------------------------------------------
banned-cells:
	$(PYTHON) scripts/banned_cells.py $(DEF)

# ----------------------------------------------------------------------------
# Tests of the checks on good and bad inputs
# ----------------------------------------------------------------------------
test-own-checks:
	FLOW_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/own_checks

# ----------------------------------------------------------------------------
# All of them, on the final layout
# ----------------------------------------------------------------------------
own-checks: scan-shift four-state four-state-netlist layout-figures banned-cells

.PHONY: scan-shift four-state four-state-netlist layout-figures banned-cells test-own-checks own-checks

.DEFAULT_GOAL := $(OWN_CHECKS_GOAL)

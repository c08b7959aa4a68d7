# ============================================================================
# handoff.mk : integration views of a routed build, unit picture
# ============================================================================

# A routed build, the name of its last stage and the folder of its views.
# The ECO builds are handed off with their own stage names and kit 1.1
# Liberty (handoff-eco, handoff-eco2).
HANDOFF_SOURCE     ?= $(FLOW_DIR)
export HANDOFF_STAGE ?= 6_final
HANDOFF_DIR        ?= build/handoff/frozen
HANDOFF_WORK        = $(HANDOFF_DIR)/work
HANDOFF_STAMP       = $(HANDOFF_WORK)/source.stamp
HANDOFF_CORNERS     = SS TT FF
HANDOFF_MODES       = func shift
HANDOFF_INPUTS      = $(addprefix $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).,odb def v spef gds)
HANDOFF_SCRIPTS     = flow/handoff_load.tcl flow/handoff_model.tcl flow/handoff_sdc.tcl \
                      flow/handoff_abstract.tcl

export TYPICAL_LIB_FILES = $(strip $(call cell_libs,TT) $(MACRO_LIB_FILES))

HANDOFF_VIEWS       = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .v .spef .lef _pins.csv \
                        $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
                        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
HANDOFF_RUN         = HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR)

$(HANDOFF_DIR)/%: LOG_DIR = $(HANDOFF_DIR)/logs

# ----------------------------------------------------------------------------
# Source build
# ----------------------------------------------------------------------------
# The views follow the content of the routed build, which is taken as it
# stands and never rebuilt from here.
$(HANDOFF_STAMP): FORCE
	@$(STAMP) $@ $(HANDOFF_INPUTS) constraints $(HANDOFF_SCRIPTS) -- \
	  $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES)

# ----------------------------------------------------------------------------
# Copies of the routed build
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).gds $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_STAMP)
	cp $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).v $@

# One set of extraction rules, so one SPEF serves SS, TT and FF.
$(HANDOFF_DIR)/$(DESIGN_NAME).spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).spef $@

# ----------------------------------------------------------------------------
# Abstract, constraints and pin order
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_STAMP)
	$(call run_layout,abstract,flow/handoff_abstract.tcl,$(HANDOFF_RUN) HANDOFF_CORNER=SS)

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_STAMP)
	$(call run_layout,sdc_$*,flow/handoff_sdc.tcl,$(HANDOFF_RUN) HANDOFF_CORNER=SS HANDOFF_MODE=$*)

$(HANDOFF_DIR)/$(DESIGN_NAME)_pins.csv: $(HANDOFF_STAMP) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).def > $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# The models are written from the layout's own constraints, in which
# scan_en and test_mode are free, so one model serves both modes. The
# driving cell is taken out, because the model would count it into every arc.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_STAMP)
	test "$$(grep -c '^ *set_driving_cell' $(SDC_FILE))" = 1
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_WORK)/model.sdc $(HANDOFF_STAMP)
	$(call run_layout,model_$*,flow/handoff_model.tcl,$(HANDOFF_RUN) HANDOFF_CORNER=$* HANDOFF_SDC=$<)

# ----------------------------------------------------------------------------
# Views and their check
# ----------------------------------------------------------------------------
handoff: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_handoff.py --config flow/config.mk --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --pins $(HANDOFF_DIR)/$(DESIGN_NAME)_pins.csv \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  | tee $(HANDOFF_WORK)/check.txt
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS

# handoff_kit11 SOURCE STAGE FOLDER
define handoff_kit11
	$(MAKE) handoff HANDOFF_SOURCE=$(1) HANDOFF_STAGE=$(2) HANDOFF_DIR=$(3) \
	  SLOW_LIB_FILES="$(call kit11_libs,SS)" TYPICAL_LIB_FILES="$(call kit11_libs,TT)" \
	  FAST_LIB_FILES="$(call kit11_libs,FF)"
endef

handoff-eco: $(ECO_DB)
	$(call handoff_kit11,$(ECO_DIR),6_eco,build/handoff/eco)

handoff-eco2: $(ECO2_DIR)/6_eco2.odb
	$(call handoff_kit11,$(ECO2_DIR),6_eco2,build/handoff/eco2)

# ----------------------------------------------------------------------------
# Timing models of two view sets
# ----------------------------------------------------------------------------
# The ECO view sets are written by a make of their own (handoff-eco,
# handoff-eco2), so a missing model of theirs stops this target and is not
# built.
COMPARE_FIRST      ?= build/handoff/eco
COMPARE_SECOND     ?= build/handoff/eco2
COMPARE_REPORT     ?= build/handoff/compare/$(notdir $(COMPARE_FIRST))_$(notdir $(COMPARE_SECOND)).txt
COMPARE_MODELS      = $(foreach folder,$(COMPARE_FIRST) $(COMPARE_SECOND), \
                        $(foreach corner,$(HANDOFF_CORNERS),$(folder)/$(DESIGN_NAME)_$(corner).lib))

handoff-compare: $(COMPARE_MODELS) scripts/compare_views.py
	mkdir -p $(dir $(COMPARE_REPORT))
	$(PYTHON) scripts/compare_views.py $(COMPARE_FIRST) $(COMPARE_SECOND) --report $(COMPARE_REPORT) \
	  --corners $(HANDOFF_CORNERS) --design $(DESIGN_NAME)

test-handoff:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/handoff

# ----------------------------------------------------------------------------
# Placement by unit
# ----------------------------------------------------------------------------
# KLayout's Python module draws the picture.
PYTHON_EXE         ?= $(PYTHON)
UNITS_PICTURE       = runs/siskin_acq_units.png
UNITS_DEF          ?= $(FLOW_DIR)/6_final.def
UNITS_TITLE        ?= siskin_acq, frozen build: logic cells by unit

picture-units:
	$(PYTHON_EXE) scripts/unit_picture.py --def $(UNITS_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	  --png $(UNITS_PICTURE) --title "$(UNITS_TITLE)"

.PHONY: handoff handoff-eco handoff-eco2 handoff-compare test-handoff picture-units

# ============================================================================
# eco.mk : kit release 1.1 views and the ECO on the frozen layout
# ============================================================================

# The fragment is read after the main targets, whose layout files it names.
ECO_DIR             = build/eco
ECO_LOG_DIR         = $(ECO_DIR)/logs
ECO_MODES           = func shift
ECO_CORNERS         = SS TT FF

# ----------------------------------------------------------------------------
# Kit release 1.1
# ----------------------------------------------------------------------------
# Capacitance per unit length rises by 10% on M1 to M3 and 15% on M4 to M7.
KIT11_CAP_FACTORS   = M1:1.10 M2:1.10 M3:1.10 M4:1.15 M5:1.15 M6:1.15 M7:1.15
KIT11_DIR           = build/kit11
KIT11_LIB_DIR       = $(KIT11_DIR)/lib
KIT11_SOURCE_LIBS   = $(foreach corner,$(ECO_CORNERS),$(call cell_libs,$(corner)))
export KIT11_RULES     = $(KIT11_DIR)/rcx_patterns.rules
export KIT11_LAYER_RC  = $(KIT11_DIR)/setRC.tcl

kit11_libs = $(addprefix $(KIT11_LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(call cell_libs,$(1)) $(MACRO_LIB_FILES))))

$(KIT11_DIR)/kit11.stamp: FORCE
	@$(STAMP) $@ scripts/kit_update.py scripts/banned_cells.py $(KIT11_SOURCE_LIBS) $(MACRO_LIB_FILES) \
	  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules -- $(KIT11_CAP_FACTORS)

$(KIT11_RULES): $(KIT11_DIR)/kit11.stamp
	$(PYTHON) scripts/kit_update.py --out $(KIT11_DIR) --libs $(KIT11_SOURCE_LIBS) \
	  --macro-libs $(MACRO_LIB_FILES) --layer-rc $(PLATFORM_DIR)/setRC.tcl \
	  --rules $(PLATFORM_DIR)/rcx_patterns.rules --factors $(KIT11_CAP_FACTORS) \
	  | tee $(KIT11_DIR)/kit11.log

# ----------------------------------------------------------------------------
# Frozen layout under kit release 1.1
# ----------------------------------------------------------------------------
ECO_BEFORE_DIR      = $(ECO_DIR)/before
export ECO_BEFORE_SPEF = $(ECO_BEFORE_DIR)/6_final.spef

$(ECO_BEFORE_DIR)/rc.stamp: $(FINAL_DB) $(KIT11_RULES) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(KIT11_RULES) constraints flow/load.tcl flow/eco_rc.tcl

$(ECO_BEFORE_SPEF): private LOG_DIR = $(ECO_LOG_DIR)
$(ECO_BEFORE_SPEF): $(ECO_BEFORE_DIR)/rc.stamp $(KIT11_RULES)
	mkdir -p $(ECO_BEFORE_DIR)
	$(call run_layout,eco_rc,flow/eco_rc.tcl,SLOW_LIB_FILES="$(call kit11_libs,SS)" \
	  SDC_FILE=constraints/func.sdc CLOCK_TREE_BUILT=1)

kit11: $(KIT11_RULES) $(ECO_BEFORE_SPEF)
	grep -E "^(layer_rc|rules) " $(KIT11_DIR)/kit11.log
	sed -n '/^net /,$$p' $(ECO_LOG_DIR)/eco_rc.log | head -3

# ----------------------------------------------------------------------------
# Timing of one layout in each mode at each corner, one corner a session
# ----------------------------------------------------------------------------
# eco_timing STAGE DB SPEF MODE CORNER [FOLDER], FOLDER being $(ECO_DIR)
# unless given; reports go to FOLDER/STAGE/reports and logs to FOLDER/logs.
define eco_timing
$(or $(6),$(ECO_DIR))/$(1)/reports/$(4)_$(5).txt: private LOG_DIR = $(or $(6),$(ECO_DIR))/logs
$(or $(6),$(ECO_DIR))/$(1)/reports/$(4)_$(5).txt: $(3) $(KIT11_RULES) flow/eco_timing.tcl constraints/$(4).sdc
	$$(call run_layout,$(1)_$(4)_$(5),flow/eco_timing.tcl,TIMING_DB=$(2) TIMING_SPEF=$(3) \
	  TIMING_REPORT=$$@ SDC_FILE=constraints/$(4).sdc CLOCK_TREE_BUILT=1 \
	  SLOW_LIB_FILES="$$(call kit11_libs,$(5))")
endef

# eco_reports STAGE [FOLDER]
eco_reports = $(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),$(or $(2),$(ECO_DIR))/$(1)/reports/$(mode)_$(corner).txt))

$(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),$(eval \
  $(call eco_timing,before,$(FINAL_DB),$(ECO_BEFORE_SPEF),$(mode),$(corner)))))

eco-before: $(call eco_reports,before)
	-$(PYTHON) scripts/banned_cells.py $(FINAL_DEF) | tee $(ECO_BEFORE_DIR)/banned.txt
	@for report in $^; do echo "== $$report"; grep -E "^(setup|hold) " $$report; done

# ----------------------------------------------------------------------------
# ECO on the frozen routed layout
# ----------------------------------------------------------------------------
ECO_DB              = $(ECO_DIR)/6_eco.odb
ECO_DEF             = $(ECO_DIR)/6_eco.def
ECO_SPEF            = $(ECO_DIR)/6_eco.spef
ECO_GDS             = $(ECO_DIR)/6_eco.gds
ECO_PICTURE         = $(ECO_DIR)/6_eco.png
# Logic cells added, removed or moved, as a share of the frozen layout's
# (fill, decap and taps left out)
export ECO_CHANGE_SHARE = 0.04
# Margins of the ECO's repair, apart from the frozen flow's so that a trial
# with other margins leaves the frozen layout's stamp as it is
export ECO_SETUP_MARGIN_PS = $(ROUTED_SETUP_MARGIN_PS)
export ECO_HOLD_MARGIN_PS  = $(ROUTED_HOLD_MARGIN_PS)
# Slew is repaired with 10% of each limit in hand. Sign-off read 321.6 ps on a
# port buffer that the ECO's own timing left just under the 320 ps limit, and
# with 5% in hand one net still came out of detailed routing at 335 ps.
export ECO_SLEW_MARGIN     = 10
export ECO_BANNED_CELLS := $(shell $(PYTHON) scripts/banned_cells.py --patterns)
export ECO_DIR
export ECO_HOOKS    = tools/eco_hooks.tcl

$(ECO_DIR)/eco.stamp: $(FINAL_DB) $(KIT11_RULES) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(KIT11_DIR)/lib $(KIT11_RULES) $(KIT11_LAYER_RC) constraints flow/load.tcl \
	  flow/eco.tcl flow/checks.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS) scripts/banned_cells.py -- $(ECO_CHANGE_SHARE) \
	  $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SLEW_MARGIN) $(FILL_CELLS)

$(ECO_DB): private LOG_DIR = $(ECO_LOG_DIR)
$(ECO_DB): $(ECO_DIR)/eco.stamp $(KIT11_RULES)
	$(call run_layout,eco,flow/eco.tcl,SLOW_LIB_FILES="$(call kit11_libs,SS)" \
	  FAST_LIB_FILES="$(call kit11_libs,FF)" BOTH_CORNERS=1 CLOCK_TREE_BUILT=1)

$(ECO_DEF) $(ECO_SPEF): $(ECO_DB) ;

$(ECO_DIR)/gds.stamp: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DEF) flow/gds.py -- $(CELL_GDS) $(MACRO_NAMES)

$(ECO_GDS): $(ECO_DIR)/gds.stamp $(ECO_DB)
	klayout -zz -rd def=$(ECO_DEF) -rd gds=$@ -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	  -rd cells="$(CELL_GDS)" -rd boxes="$(MACRO_NAMES)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -r flow/gds.py \
	  > $(ECO_LOG_DIR)/eco_gds.log 2>&1 || (tail -n 20 $(ECO_LOG_DIR)/eco_gds.log; exit 1)

$(ECO_DIR)/picture.stamp: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DEF) flow/picture.tcl

$(ECO_PICTURE): $(ECO_DIR)/picture.stamp $(ECO_DB)
	PICTURE_DEF=$(ECO_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/picture.tcl \
	  > $(ECO_LOG_DIR)/eco_picture.log 2>&1 || (tail -n 20 $(ECO_LOG_DIR)/eco_picture.log; exit 1)

$(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),$(eval \
  $(call eco_timing,after,$(ECO_DB),$(ECO_SPEF),$(mode),$(corner)))))

eco: $(ECO_GDS) $(ECO_PICTURE) $(call eco_reports,after)
	$(PYTHON) scripts/banned_cells.py $(ECO_DEF)
	cat $(ECO_DIR)/reports/eco_changes.txt
	@for report in $(call eco_reports,after); do echo "== $$report"; grep -E "^(setup|hold) " $$report; done

# The whole sign-off judges the ECO after the frozen build.
ECO_SIGNOFF_CONFIG  = signoff/siskin_acq_eco.toml
signoff: eco

.PHONY: kit11 eco-before eco

# ============================================================================
# eco2_layout.mk : spare gates rewired in metal on the ECO layout
# ============================================================================

# The fragment is read after eco2.mk. Its start is the routed, filled layout
# of eco.mk, and no cell is added, removed, moved or resized.
ECO2_PATCH_JSON     = $(ECO2_DIR)/patch.json
ECO2_LAYOUT_PATCH   = $(ECO2_DIR)/layout/patch.txt
ECO2_LOG_DIR        = $(ECO2_DIR)/logs
ECO2_DB             = $(ECO2_DIR)/6_eco2.odb
ECO2_DEF            = $(ECO2_DIR)/6_eco2.def
ECO2_NETLIST        = $(ECO2_DIR)/6_eco2.v
ECO2_SPEF           = $(ECO2_DIR)/6_eco2.spef
ECO2_GDS            = $(ECO2_DIR)/6_eco2.gds
ECO2_PICTURE        = $(ECO2_DIR)/6_eco2.png
ECO2_CHANGED_NETS   = $(ECO2_DIR)/reports/eco2_changed_nets.txt
ECO2_MASKS          = $(ECO2_DIR)/reports/eco2_masks.txt
ECO2_PATHS          = $(ECO2_DIR)/reports/changed_paths.txt
ECO2_PATH_CORNERS   = SS FF
ECO2_HOOKS          = tools/eco2_hooks.tcl

# Gates of the patch put on spares of other groups, as FROM:TO, and spare
# buffers put on long nets of the patch, as INSTANCE:NET[:LOADS]. The spare
# map places its own buffers, so neither is needed.
ECO2_MOVES          =
ECO2_BUFFERS        =

# New and rerouted nets keep to M2 to M6. The patch's nets run up to 400 um
# east-west from the sequencer to the spares, and M6 has 12 ohm/um against
# 20 on M4. On a trial patch with two spare buffers, M2 to M4 and M2 to M5
# left 7 slew violations at SS and the changed paths 560 ps short, M2 to M6
# none and 348 ps, and M7 gained 21 ps more. A net that only gains a load
# keeps its wire, which may reach M7, and its branch may use that layer too.
ECO2_ROUTING_LAYERS = M2-M6

# ----------------------------------------------------------------------------
# Patch, route of the changed nets, views and extraction
# ----------------------------------------------------------------------------
$(ECO2_DIR)/eco2.stamp: $(ECO_DB) $(ECO2_PATCH_JSON) FORCE
	@$(STAMP) $@ $(ECO_DB) $(ECO2_PATCH_JSON) $(KIT11_DIR)/lib $(KIT11_RULES) $(KIT11_LAYER_RC) \
	  constraints flow/load.tcl flow/eco2.tcl $(LAYOUT_HOOKS) $(ECO2_HOOKS) scripts/eco2_layout_patch.py \
	  -- $(ECO_DEF) $(ECO2_ROUTING_LAYERS) $(ECO2_MOVES) $(ECO2_BUFFERS)

$(ECO2_DB): private LOG_DIR = $(ECO2_LOG_DIR)
$(ECO2_DB): $(ECO2_DIR)/eco2.stamp $(ECO_DB) $(ECO2_PATCH_JSON) $(KIT11_RULES)
	$(PYTHON) scripts/eco2_layout_patch.py $(ECO2_PATCH_JSON) --start $(ECO_DEF) --out $(ECO2_LAYOUT_PATCH) \
	  $(addprefix --move ,$(ECO2_MOVES)) $(addprefix --buffer ,$(ECO2_BUFFERS))
	$(call run_layout,eco2,flow/eco2.tcl,ECO2_DIR=$(ECO2_DIR) ECO2_START_DB=$(ECO_DB) \
	  ECO2_PATCH=$(ECO2_LAYOUT_PATCH) ECO2_HOOKS=$(ECO2_HOOKS) ECO2_ROUTING_LAYERS=$(ECO2_ROUTING_LAYERS) \
	  SLOW_LIB_FILES="$(call kit11_libs,SS)" FAST_LIB_FILES="$(call kit11_libs,FF)" \
	  BOTH_CORNERS=1 CLOCK_TREE_BUILT=1)

$(ECO2_DEF) $(ECO2_NETLIST) $(ECO2_SPEF) $(ECO2_LAYOUT_PATCH) $(ECO2_CHANGED_NETS): $(ECO2_DB) ;

# ----------------------------------------------------------------------------
# Masks against the start
# ----------------------------------------------------------------------------
$(ECO2_DIR)/masks.stamp: $(ECO2_DB) FORCE
	@$(STAMP) $@ $(ECO_DEF) $(ECO2_DEF) $(ECO2_CHANGED_NETS) $(TECH_LEF) scripts/eco_masks.py

$(ECO2_MASKS): $(ECO2_DIR)/masks.stamp $(ECO2_DB)
	mkdir -p $(ECO2_LOG_DIR)
	$(PYTHON) scripts/eco_masks.py $(ECO_DEF) $(ECO2_DEF) --lef $(TECH_LEF) \
	  --changed $(ECO2_CHANGED_NETS) --report $@ > $(ECO2_LOG_DIR)/eco2_masks.log 2>&1 \
	  || (tail -n 30 $(ECO2_LOG_DIR)/eco2_masks.log; exit 1)

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
$(ECO2_DIR)/gds.stamp: $(ECO2_DB) FORCE
	@$(STAMP) $@ $(ECO2_DEF) flow/gds.py -- $(CELL_GDS) $(MACRO_NAMES)

$(ECO2_GDS): $(ECO2_DIR)/gds.stamp $(ECO2_DB)
	mkdir -p $(ECO2_LOG_DIR)
	klayout -zz -rd def=$(ECO2_DEF) -rd gds=$@ -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	  -rd cells="$(CELL_GDS)" -rd boxes="$(MACRO_NAMES)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -r flow/gds.py \
	  > $(ECO2_LOG_DIR)/eco2_gds.log 2>&1 || (tail -n 20 $(ECO2_LOG_DIR)/eco2_gds.log; exit 1)

$(ECO2_DIR)/picture.stamp: $(ECO2_DB) FORCE
	@$(STAMP) $@ $(ECO2_DEF) flow/picture.tcl

$(ECO2_PICTURE): $(ECO2_DIR)/picture.stamp $(ECO2_DB)
	mkdir -p $(ECO2_LOG_DIR)
	PICTURE_DEF=$(ECO2_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/picture.tcl \
	  > $(ECO2_LOG_DIR)/eco2_picture.log 2>&1 || (tail -n 20 $(ECO2_LOG_DIR)/eco2_picture.log; exit 1)

# ----------------------------------------------------------------------------
# Timing in each mode at each corner, and of the changed paths
# ----------------------------------------------------------------------------
$(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),$(eval \
  $(call eco_timing,after,$(ECO2_DB),$(ECO2_SPEF),$(mode),$(corner),$(ECO2_DIR)))))

# eco2_paths MODE CORNER
define eco2_paths
$(ECO2_DIR)/after/reports/changed_$(1)_$(2).txt: private LOG_DIR = $(ECO2_LOG_DIR)
$(ECO2_DIR)/after/reports/changed_$(1)_$(2).txt: $(ECO2_SPEF) $(KIT11_RULES) flow/eco2_paths.tcl constraints/$(1).sdc
	$$(call run_layout,changed_$(1)_$(2),flow/eco2_paths.tcl,TIMING_DB=$(ECO2_DB) TIMING_SPEF=$(ECO2_SPEF) \
	  TIMING_REPORT=$$@ TIMING_LABEL="$(1) $(2)" ECO2_PATCH=$(ECO2_LAYOUT_PATCH) \
	  ECO2_CHANGED_NETS=$(ECO2_CHANGED_NETS) SDC_FILE=constraints/$(1).sdc CLOCK_TREE_BUILT=1 \
	  SLOW_LIB_FILES="$$(call kit11_libs,$(2))")
endef

$(foreach corner,$(ECO2_PATH_CORNERS),$(foreach mode,$(ECO_MODES),$(eval $(call eco2_paths,$(mode),$(corner)))))

$(ECO2_PATHS): $(foreach corner,$(ECO2_PATH_CORNERS),$(foreach mode,$(ECO_MODES),\
                 $(ECO2_DIR)/after/reports/changed_$(mode)_$(corner).txt))
	cat $^ > $@

# ----------------------------------------------------------------------------
# All of it
# ----------------------------------------------------------------------------
eco2-masks: $(ECO2_MASKS)
	sed -n '/^Wire shapes/,/^layers unchanged/p' $(ECO2_MASKS)
	tail -n 1 $(ECO2_MASKS)

eco2: eco2-masks $(ECO2_GDS) $(ECO2_PICTURE) $(call eco_reports,after,$(ECO2_DIR)) $(ECO2_PATHS)
	@for report in $(call eco_reports,after,$(ECO2_DIR)); do echo "== $$report"; \
	  grep -E "^(setup|hold|electrical) " $$report; done
	grep -E "^(changed|block) " $(ECO2_PATHS)

.PHONY: eco2-masks eco2

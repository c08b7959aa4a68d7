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

# ----------------------------------------------------------------------------
# Equivalence with the mended RTL
# ----------------------------------------------------------------------------
# ECO3_PROVE_NETLIST=FILE proves another netlist, such as the patched start
# netlist before layout.
ECO3_PROVE_NETLIST ?= $(ECO3_DIR)/6_eco3.v
ECO3_EQUIV_DIR      = $(ECO3_DIR)/equivalence/$(basename $(notdir $(ECO3_PROVE_NETLIST)))

eco3-equivalence: private SYNTH_DIR = $(ECO3_SYNTH_DIR)
eco3-equivalence: export EQUIV_REGISTER_ALIASES = $(ECO3_ALIASES)
eco3-equivalence: $(ECO3_SYNTH)
	@test -f $(ECO3_PROVE_NETLIST) || (echo "eco3: no netlist $(ECO3_PROVE_NETLIST)"; exit 1)
	$(call run_equivalence,$(ECO3_PROVE_NETLIST),$(ECO3_EQUIV_DIR),$(ECO3_SYNTH_RTL))

.PHONY: eco3-equivalence

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# The hand-made part (eco/mend_patch.txt) adds the register of the read
# side's FIFO reset and rewires the capture unit and the request register.
# The response queue's registers then change in function, since a request
# can now meet a held response. Their cones are taken from the mended
# synthesis down to start nets proven equal, synthesized again against the
# times at their borders in the start layout, and read from the start nets
# through buffers of their own.
ECO3_HAND_PATCH     = eco/mend_patch.txt
ECO3_PATCH_DIR      = $(ECO3_DIR)/patch
ECO3_PATCH          = $(ECO3_PATCH_DIR)/patch.txt
ECO3_CHAINS         = $(ECO3_DIR)/scan_chains.json
ECO3_PATCH_LIBS     = $(call kit11_libs,SS)
ECO3_CONE_LIBS      = $(filter-out %fakeram7_256x256.lib %fakeram7_128x64.lib,$(ECO3_PATCH_LIBS))
# Registers whose next state the patch may change, and the register that
# the start netlist names after the capture unit's port
ECO3_CONE_REGISTERS = 'u_seq.*'
ECO3_ALIASES        = u_capture.flushed_q=u_capture.flushed
# Border times: a common reference, and the delay of the buffer that each
# start net read by the cones gets
ECO3_BORDER_REFERENCE_PS = 500
ECO3_TAP_DELAY_PS   = 35

$(ECO3_DIR)/patch.stamp: $(ECO3_SYNTH) FORCE
	@mkdir -p $(ECO3_PATCH_DIR)
	@$(STAMP) $@ $(ECO2_NETLIST) $(ECO2_SPEF) $(SCAN_ORDER_FILE) $(ECO3_SYNTH) $(ECO3_HAND_PATCH) \
	  $(ECO3_PATCH_LIBS) constraints flow/load.tcl flow/eco3_boundary.tcl scripts/eco3_patch.py \
	  scripts/eco3_cones.py scripts/eco_patch.py tools/tools.mk -- $(ECO3_CONE_REGISTERS) $(ECO3_ALIASES) \
	  $(ECO3_BORDER_REFERENCE_PS) $(ECO3_TAP_DELAY_PS) $(DONT_USE_CELLS)

$(ECO3_PATCH): private LOG_DIR = $(ECO3_LOG_DIR)
$(ECO3_PATCH): $(ECO3_DIR)/patch.stamp $(ECO3_SYNTH)
	$(PYTHON) scripts/eco3_patch.py $(ECO3_HAND_PATCH) --start $(ECO2_NETLIST) --chains $(SCAN_ORDER_FILE) \
	  --out $(ECO3_PATCH_DIR)/hand.txt --chains-out $(ECO3_PATCH_DIR)/hand_chains.json \
	  --netlist-out $(ECO3_PATCH_DIR)/hand.v
	$(PYTHON) scripts/eco3_cones.py extract --start $(ECO3_PATCH_DIR)/hand.v --new $(ECO3_SYNTH) \
	  --liberty $(ECO3_PATCH_LIBS) $(addprefix --alias ,$(ECO3_ALIASES)) --expect $(ECO3_CONE_REGISTERS) \
	  --reuse-internal --rtl $(ECO3_PATCH_DIR)/cone.v --map $(ECO3_PATCH_DIR)/cone_map.json \
	  --boundary $(ECO3_PATCH_DIR)/boundary.txt
	$(call run_layout,eco3_boundary,flow/eco3_boundary.tcl,TIMING_DB=$(ECO2_DB) TIMING_SPEF=$(ECO2_SPEF) \
	  ECO3_BOUNDARY=$(ECO3_PATCH_DIR)/boundary.txt ECO3_CONE_SDC=$(ECO3_PATCH_DIR)/cone.sdc \
	  ECO3_BORDER_REFERENCE_PS=$(ECO3_BORDER_REFERENCE_PS) ECO3_TAP_DELAY_PS=$(ECO3_TAP_DELAY_PS) \
	  SDC_FILE=constraints/func.sdc CLOCK_TREE_BUILT=1 SLOW_LIB_FILES="$(ECO3_PATCH_LIBS)")
	$(call run_cone_synthesis,$(ECO3_PATCH_DIR)/cone.v,$(ECO3_PATCH_DIR)/cone.sdc,$(ECO3_CONE_LIBS),\
	  $(ECO3_PATCH_DIR)/cone_synth.v)
	$(PYTHON) scripts/eco3_cones.py patch --start $(ECO3_PATCH_DIR)/hand.v --liberty $(ECO3_PATCH_LIBS) \
	  --map $(ECO3_PATCH_DIR)/cone_map.json --netlist $(ECO3_PATCH_DIR)/cone_synth.v \
	  --out $(ECO3_PATCH_DIR)/cones_in.txt
	$(PYTHON) scripts/eco3_patch.py $(ECO3_PATCH_DIR)/cones_in.txt --start $(ECO3_PATCH_DIR)/hand.v \
	  --chains $(ECO3_PATCH_DIR)/hand_chains.json --out $(ECO3_PATCH_DIR)/cones.txt \
	  --chains-out $(ECO3_CHAINS) --netlist-out $(ECO3_PATCH_DIR)/patched.v
	cat $(ECO3_PATCH_DIR)/hand.txt $(ECO3_PATCH_DIR)/cones.txt > $@

eco3-patch: $(ECO3_PATCH)

# ----------------------------------------------------------------------------
# Layout: new cells in free sites, touched nets routed again, views
# ----------------------------------------------------------------------------
ECO3_LOG_DIR        = $(ECO3_DIR)/logs
ECO3_HOOKS          = tools/eco3_hooks.tcl
ECO3_DB             = $(ECO3_DIR)/6_eco3.odb
ECO3_DEF            = $(ECO3_DIR)/6_eco3.def
ECO3_NETLIST        = $(ECO3_DIR)/6_eco3.v
ECO3_SPEF           = $(ECO3_DIR)/6_eco3.spef
ECO3_GDS            = $(ECO3_DIR)/6_eco3.gds
# Rounds of repair, placement, route and extraction at most, and the setup
# slack that the new cells' repair aims at. The ECO's own timing read
# 9.7 ps at SS where a margin of 5 ps was aimed at, and sign-off extracts
# again (run r22).
ECO3_REPAIR_ROUNDS  = 6
ECO3_SETUP_MARGIN_PS = 20
ECO3_PICTURE        = $(ECO3_DIR)/6_eco3.png

$(ECO3_DIR)/eco3.stamp: $(ECO2_DB) $(ECO3_PATCH) FORCE
	@$(STAMP) $@ $(ECO2_DB) $(ECO3_PATCH) $(KIT11_DIR)/lib $(KIT11_RULES) $(KIT11_LAYER_RC) constraints \
	  flow/load.tcl flow/checks.tcl flow/eco3.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS) $(ECO2_HOOKS) $(ECO3_HOOKS) -- \
	  $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_SLEW_MARGIN) $(FILL_CELLS) $(ECO3_REPAIR_ROUNDS) $(ECO3_SETUP_MARGIN_PS)

$(ECO3_DB): private LOG_DIR = $(ECO3_LOG_DIR)
$(ECO3_DB): $(ECO3_DIR)/eco3.stamp $(ECO3_PATCH) $(KIT11_RULES)
	$(call run_layout,eco3,flow/eco3.tcl,ECO3_DIR=$(ECO3_DIR) ECO3_START_DB=$(ECO2_DB) \
	  ECO3_PATCH=$(ECO3_PATCH) ECO2_HOOKS=$(ECO2_HOOKS) ECO3_HOOKS=$(ECO3_HOOKS) ECO3_REPAIR_ROUNDS=$(ECO3_REPAIR_ROUNDS) \
	  ECO3_SETUP_MARGIN_PS=$(ECO3_SETUP_MARGIN_PS) \
	  SLOW_LIB_FILES="$(call kit11_libs,SS)" FAST_LIB_FILES="$(call kit11_libs,FF)" \
	  BOTH_CORNERS=1 CLOCK_TREE_BUILT=1)

$(ECO3_DEF) $(ECO3_NETLIST) $(ECO3_SPEF): $(ECO3_DB) ;

.PHONY: eco3-patch

# ----------------------------------------------------------------------------
# GDS, picture and timing in each mode at each corner
# ----------------------------------------------------------------------------
$(ECO3_DIR)/gds.stamp: $(ECO3_DB) FORCE
	@$(STAMP) $@ $(ECO3_DEF) flow/gds.py -- $(CELL_GDS) $(MACRO_NAMES)

$(ECO3_GDS): $(ECO3_DIR)/gds.stamp $(ECO3_DB)
	mkdir -p $(ECO3_LOG_DIR)
	klayout -zz -rd def=$(ECO3_DEF) -rd gds=$@ -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	  -rd cells="$(CELL_GDS)" -rd boxes="$(MACRO_NAMES)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -r flow/gds.py \
	  > $(ECO3_LOG_DIR)/eco3_gds.log 2>&1 || (tail -n 20 $(ECO3_LOG_DIR)/eco3_gds.log; exit 1)

$(ECO3_DIR)/picture.stamp: $(ECO3_DB) FORCE
	@$(STAMP) $@ $(ECO3_DEF) flow/picture.tcl

$(ECO3_PICTURE): $(ECO3_DIR)/picture.stamp $(ECO3_DB)
	mkdir -p $(ECO3_LOG_DIR)
	PICTURE_DEF=$(ECO3_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/picture.tcl \
	  > $(ECO3_LOG_DIR)/eco3_picture.log 2>&1 || (tail -n 20 $(ECO3_LOG_DIR)/eco3_picture.log; exit 1)

$(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),$(eval \
  $(call eco_timing,after,$(ECO3_DB),$(ECO3_SPEF),$(mode),$(corner),$(ECO3_DIR)))))

eco3: $(ECO3_GDS) $(ECO3_PICTURE) $(call eco_reports,after,$(ECO3_DIR))
	$(PYTHON) scripts/banned_cells.py $(ECO3_DEF)
	cat $(ECO3_DIR)/reports/eco3_changes.txt
	@for report in $(call eco_reports,after,$(ECO3_DIR)); do echo "== $$report"; \
	  grep -E "^(setup|hold|electrical) " $$report; done

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------
handoff-eco3: eco3
	$(call handoff_kit11,$(ECO3_DIR),6_eco3,build/handoff/eco3)

ECO3_SIGNOFF_CONFIG = signoff/siskin_acq_eco3.toml
signoff: eco3

.PHONY: eco3 handoff-eco3

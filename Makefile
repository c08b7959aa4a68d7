# ============================================================================
# Makefile : build and checks of siskin_acq
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

include flow/config.mk
include tools/tools.mk
include scripts/own_checks.mk
include tests/bench_params/bench_params.mk

PYTHON            ?= python3
export FLOW_SCRIPTS = flow
export FLOW_DIR     = build/flow
export SYNTH_DIR    = $(FLOW_DIR)/synth
export UNIT_DIR     = $(FLOW_DIR)/units
export LAYOUT_DIR   = $(FLOW_DIR)
export LOG_DIR      = $(FLOW_DIR)/logs
export SYNTH_SDC_FILE ?= constraints/func.sdc
export SDC_FILE    ?= constraints/siskin_acq.sdc
export SCAN_CHAINS_FILE = $(LAYOUT_DIR)/scan_chains.json
export SCAN_ORDER_FILE  = $(LAYOUT_DIR)/4_cts_scan_chains.json

export RTL_FILES   := $(shell $(PYTHON) scripts/rtl_files.py 2>/dev/null)

STAMP               = $(PYTHON) scripts/stamp.py
QUOTED_DONT_USE     = $(foreach pattern,$(DONT_USE_CELLS),'$(pattern)')
UNIT_MODULES        = acq_capture acq_sideband acq_replica acq_fft acq_peak acq_corr acq_seq \
                      acq_sram_256x256 acq_sram_128x64
SIGNOFF_CONFIG      = signoff/siskin_acq.toml

export SYNTH_NETLIST = $(SYNTH_DIR)/synth.v

# Synthesis and the equivalence check read one copy of the RTL, taken when
# synthesis starts, so that an edit during a run cannot set them apart.
SYNTH_RTL_DIR       = $(SYNTH_DIR)/rtl
SYNTH_RTL           = $(addprefix $(SYNTH_RTL_DIR)/,$(notdir $(RTL_FILES)))
FLOORPLAN_DB        = $(LAYOUT_DIR)/2_floorplan.odb
GLOBAL_DB           = $(LAYOUT_DIR)/3_2_place_gp.odb
GLOBAL_DEF          = $(LAYOUT_DIR)/3_2_place_gp.def
GLOBAL_NETLIST      = $(LAYOUT_DIR)/3_2_place_gp.v
PLACED_DB           = $(LAYOUT_DIR)/3_3_place.odb
PLACED_DEF          = $(LAYOUT_DIR)/3_3_place.def
PICTURE             = $(LAYOUT_DIR)/3_3_place.png
EQUIV_DIR           = $(FLOW_DIR)/equivalence

all: place

FORCE:

# ============================================================================
# Synthesis
# ============================================================================
$(SYNTH_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || ($(PYTHON) scripts/rtl_files.py; exit 1)
	@$(STAMP) $@ $(RTL_FILES) constraints tools/synth.tcl $(LAYER_RC_FILE) -- \
	  $(SLOW_LIB_FILES) $(QUOTED_DONT_USE) $(CLOCK_GATE_CELL) $(TIE_HI_CELL) $(TIE_LO_CELL)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	rm -rf $(SYNTH_RTL_DIR)
	mkdir -p $(SYNTH_RTL_DIR)
	cp $(RTL_FILES) $(SYNTH_RTL_DIR)/
	$(call run_synthesis,$(SYNTH_RTL))
	$(PYTHON) scripts/check_cells.py $@ --slvt-max $(SLVT_MAX_SHARE) \
	  --banned $(QUOTED_DONT_USE) | tee $(SYNTH_DIR)/cells.txt

$(UNIT_DIR)/units.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) constraints tools/synth.tcl -- \
	  $(SLOW_LIB_FILES) $(QUOTED_DONT_USE) $(CLOCK_GATE_CELL) $(UNIT_MODULES)

$(UNIT_DIR)/unit_cells.txt: $(UNIT_DIR)/units.stamp
	mkdir -p $(UNIT_DIR)
	$(run_unit_counts)
	$(PYTHON) scripts/unit_cells.py $(UNIT_DIR)/synth_cells_by_module.txt > $@

synth: $(SYNTH_NETLIST)
unit-counts: $(UNIT_DIR)/unit_cells.txt
	cat $<

# ============================================================================
# Floorplan, grid and scan swap
# ============================================================================
$(LAYOUT_DIR)/2_floorplan.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) constraints flow/load.tcl flow/floorplan.tcl \
	  flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/port_registers.tcl \
	  flow/checks.tcl $(LAYER_RC_FILE) -- \
	  $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_WALL) $(MACRO_CODE) $(PORT_REGION_WIDTH) \
	  $(MACRO_CHANNEL) $(MACRO_CHANNEL_MOUTH) $(MACRO_BACK_GAP) $(MACRO_EAST_AREA) $(MACRO_HALO) $(TAP_DISTANCE) \
	  $(WEST_PINS) $(EAST_PINS) $(PIN_LAYERS) $(SUPPLY_PIN_LAYER) $(SLOW_LIB_FILES)

$(FLOORPLAN_DB): $(LAYOUT_DIR)/2_floorplan.stamp $(SYNTH_NETLIST)
	$(call run_layout,2_floorplan,flow/floorplan.tcl)

floorplan: $(FLOORPLAN_DB)

# ============================================================================
# Global placement and scan stitch
# ============================================================================
$(LAYOUT_DIR)/3_2_place_gp.stamp: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) constraints flow/load.tcl flow/place_global.tcl \
	  flow/scan_stitch.tcl flow/spares.tcl flow/checks.tcl -- \
	  $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_FE_CHAIN) $(SCAN_NO_END_PATTERN) $(SPARE_GROUPS) \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(GLOBAL_DB): $(LAYOUT_DIR)/3_2_place_gp.stamp $(FLOORPLAN_DB)
	$(call run_layout,3_2_place_gp,flow/place_global.tcl)

place-global: $(GLOBAL_DB)

# ============================================================================
# Repair, legal placement, reports and picture
# ============================================================================
$(LAYOUT_DIR)/3_3_place.stamp: $(GLOBAL_DB) FORCE
	@$(STAMP) $@ $(GLOBAL_DB) constraints flow/load.tcl flow/place_repair.tcl \
	  flow/reports.tcl -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_TARGET_PS)

$(PLACED_DB): $(LAYOUT_DIR)/3_3_place.stamp $(GLOBAL_DB)
	$(call run_layout,3_3_place,flow/place_repair.tcl)

# The layout tool draws no pictures, so OpenROAD reads the DEF for one.
$(LAYOUT_DIR)/picture.stamp: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DEF) flow/picture.tcl

$(PICTURE): $(LAYOUT_DIR)/picture.stamp $(PLACED_DB)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/picture.tcl \
	  > $(LOG_DIR)/picture.log 2>&1 || (tail -n 20 $(LOG_DIR)/picture.log; exit 1)

# Sign-off modes: the flow's own constraints leave scan_en and test_mode
# free, the modes hold them.
.PRECIOUS: $(LAYOUT_DIR)/3_3_place_%.stamp
$(LAYOUT_DIR)/3_3_place_%.stamp: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) constraints flow/load.tcl flow/timing.tcl flow/reports.tcl

$(LAYOUT_DIR)/reports/3_3_place_%_summary.txt: $(LAYOUT_DIR)/3_3_place_%.stamp $(PLACED_DB)
	$(call run_layout,3_3_place_$*,flow/timing.tcl,TIMING_STEP=3_3_place TIMING_MODE=$* SDC_FILE=constraints/$*.sdc)

place: $(PLACED_DB) $(PICTURE) $(foreach mode,func shift,$(LAYOUT_DIR)/reports/3_3_place_$(mode)_summary.txt)
	@for mode in "" _func _shift; do echo "== 3_3_place$$mode"; \
	  head -4 $(LAYOUT_DIR)/reports/3_3_place$${mode}_summary.txt; done

# ============================================================================
# Clock tree
# ============================================================================
CTS_DB              = $(LAYOUT_DIR)/4_cts.odb

$(LAYOUT_DIR)/4_cts.stamp: $(PLACED_DB) FORCE
	@$(STAMP) $@ $(PLACED_DB) constraints flow/load.tcl flow/cts.tcl flow/scan_reorder.tcl \
	  flow/reports.tcl flow/checks.tcl -- $(FAST_LIB_FILES) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) \
	  $(CTS_MAX_SKEW_PS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(SCAN_CHAINS) $(SCAN_FE_CHAIN) \
	  $(SCAN_NO_END_PATTERN)

$(CTS_DB): $(LAYOUT_DIR)/4_cts.stamp $(PLACED_DB)
	$(call run_layout,4_cts,flow/cts.tcl,BOTH_CORNERS=1)

cts: $(CTS_DB)
	head -6 $(LAYOUT_DIR)/reports/4_cts_summary.txt

# ============================================================================
# Routing
# ============================================================================
ROUTED_DB           = $(LAYOUT_DIR)/5_2_route.odb

$(LAYOUT_DIR)/5_route.stamp: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) constraints flow/load.tcl flow/route.tcl flow/reports.tcl \
	  flow/checks.tcl $(LAYOUT_HOOKS) -- $(ROUTE_ADJUST_M2) $(ROUTE_ADJUST_M3) $(ROUTE_ADJUST_UPPER) \
	  $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS)

$(ROUTED_DB): $(LAYOUT_DIR)/5_route.stamp $(CTS_DB)
	$(call run_layout,5_route,flow/route.tcl,BOTH_CORNERS=1 CLOCK_TREE_BUILT=1)

route: $(ROUTED_DB)
	head -6 $(LAYOUT_DIR)/reports/5_1_grt_summary.txt

# ============================================================================
# Routed repair, fill, views and GDS
# ============================================================================
FINAL_DB            = $(LAYOUT_DIR)/6_final.odb
FINAL_DEF           = $(LAYOUT_DIR)/6_final.def
FINAL_GDS           = $(LAYOUT_DIR)/6_final.gds
FINAL_PICTURE       = $(LAYOUT_DIR)/6_final.png
CELL_GDS            = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/6_final.stamp: $(ROUTED_DB) FORCE
	@$(STAMP) $@ $(ROUTED_DB) constraints flow/load.tcl flow/final.tcl flow/reports.tcl \
	  flow/checks.tcl $(LAYOUT_HOOKS) $(RCX_RULES_FILE) -- $(ROUTED_SETUP_MARGIN_PS) $(ROUTED_HOLD_MARGIN_PS) \
	  $(FILL_CELLS)

$(FINAL_DB): $(LAYOUT_DIR)/6_final.stamp $(ROUTED_DB)
	$(call run_layout,6_final,flow/final.tcl,BOTH_CORNERS=1 CLOCK_TREE_BUILT=1)

$(LAYOUT_DIR)/6_gds.stamp: $(FINAL_DB) FORCE
	@$(STAMP) $@ $(FINAL_DEF) flow/gds.py -- $(CELL_GDS) $(MACRO_NAMES)

$(FINAL_GDS): $(LAYOUT_DIR)/6_gds.stamp $(FINAL_DB)
	klayout -zz -rd def=$(FINAL_DEF) -rd gds=$@ -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	  -rd cells="$(CELL_GDS)" -rd boxes="$(MACRO_NAMES)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -r flow/gds.py \
	  > $(LOG_DIR)/6_gds.log 2>&1 || (tail -n 20 $(LOG_DIR)/6_gds.log; exit 1)

$(LAYOUT_DIR)/6_picture.stamp: $(FINAL_DB) FORCE
	@$(STAMP) $@ $(FINAL_DEF) flow/picture.tcl

$(FINAL_PICTURE): $(LAYOUT_DIR)/6_picture.stamp $(FINAL_DB)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/picture.tcl \
	  > $(LOG_DIR)/6_picture.log 2>&1 || (tail -n 20 $(LOG_DIR)/6_picture.log; exit 1)

final: $(FINAL_GDS) $(FINAL_PICTURE)
	head -8 $(LAYOUT_DIR)/reports/6_final_summary.txt

# ============================================================================
# Equivalence of the stitched netlist
# ============================================================================
$(EQUIV_DIR)/equivalence.stamp: $(GLOBAL_DB) FORCE
	@$(STAMP) $@ $(GLOBAL_NETLIST) $(SYNTH_RTL_DIR) $(SYNTH_DIR)/hints tools/equivalence.sh \
	  scripts/register_names.py -- \
	  $(SLOW_LIB_FILES)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/equivalence.stamp $(GLOBAL_DB)
	rm -f $@
	$(call run_equivalence,$(GLOBAL_NETLIST),$(EQUIV_DIR),$(SYNTH_RTL))
	touch $@

equivalence: $(EQUIV_DIR)/pass

# ============================================================================
# Checks
# ============================================================================
check-floorplan: $(GLOBAL_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(GLOBAL_DEF) --chains $(SCAN_CHAINS_FILE) \
	  --config flow/config.mk --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

test-flow: $(GLOBAL_DB)
	FLOW_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" PYTHONDONTWRITEBYTECODE=1 \
	  $(PYTHON) -m pytest -q -p no:cacheprovider tests/flow

place-ci: $(GLOBAL_DB)

early: $(GLOBAL_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_DEF) --out $(FLOW_DIR)/signoff_early -j $(NUM_CORES)

SIGNOFF_CI_CHECKS   = lock,design,bench,mutants,coverage

ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(FLOW_DIR)/signoff_ci -j $(NUM_CORES)
	$(MAKE) place-ci
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) test-flow
	CHECK_FIGURES_DEF=$(GLOBAL_DEF) $(MAKE) test-own-checks
	$(MAKE) early-abort
	$(MAKE) monitor-fault
	$(MAKE) test-bench-params
	$(MAKE) eco3-sources $(KIT11_RULES)
	signoff run $(ECO3_SIGNOFF_CONFIG) --only design,bench --out $(FLOW_DIR)/signoff_ci_eco3 -j $(NUM_CORES)
	$(MAKE) revb-mends
	$(MAKE) revb-unmended
	$(MAKE) fe-reset-split
	$(MAKE) eco3-mends
	$(MAKE) eco3-split-synth
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/handoff/test_compare_views.py

# ============================================================================
# Worst paths of the final layout
# ============================================================================
# The three worst setup paths of mode func at SS and the worst hold path at
# FF, with their cell and wire delays and routed length on each layer.
# SIGNOFF_SPEF_DIR=build/signoff/siskin_acq/parasitics times them on the
# sign-off run's extraction.
worst-paths: $(FINAL_DB)
	$(call run_layout,worst_paths,flow/worst_paths.tcl,BOTH_CORNERS=1 CLOCK_TREE_BUILT=1 \
	  SDC_FILE=constraints/func.sdc \
	  $(if $(SIGNOFF_SPEF_DIR),SLOW_SPEF=$(SIGNOFF_SPEF_DIR)/SS.spef FAST_SPEF=$(SIGNOFF_SPEF_DIR)/FF.spef))
	$(PYTHON) scripts/path_breakdown.py --def $(FINAL_DEF) $(LAYOUT_DIR)/reports/worst_setup.txt
	$(PYTHON) scripts/path_breakdown.py --count 1 --def $(FINAL_DEF) $(LAYOUT_DIR)/reports/worst_hold.txt

# ============================================================================
# Whole sign-off
# ============================================================================
# Three builds are judged, the frozen one, the kit 1.1 ECO on it and the
# mended ECO build, one whole sign-off at a time. Eight jobs peaked at about
# 25 GB at this size (run r07). SIGNOFF_FLAGS=--release applies the release
# bars and compares the main figures with runs/signoff.csv. --record
# rewrites that file and must run without --release (run r12). The
# functional ECO's own targets (eco2-masks, handoff-eco2) and revision B run
# by hand.
SIGNOFF_JOBS        ?= 8
SIGNOFF_FLAGS       ?=

signoff: $(FINAL_GDS) $(FINAL_PICTURE)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) scan-shift layout-figures banned-cells NETLIST=$(ECO_DIR)/6_eco.v DEF=$(ECO_DEF) \
	  CHECKS_DIR=build/checks/eco || status=1; \
	$(MAKE) scan-shift layout-figures banned-cells NETLIST=$(ECO3_NETLIST) DEF=$(ECO3_DEF) \
	  SCAN_ORDER_FILE=$(ECO3_CHAINS) CHECKS_DIR=build/checks/eco3 || status=1; \
	$(MAKE) early-abort monitor-fault test-bench-params revb-mends revb-unmended fe-reset-split \
	  eco3-mends eco3-split-synth eco3-split-netlist || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)

include flow/eco.mk
include flow/eco2.mk
include flow/revb.mk
include flow/eco3.mk

.PHONY: all synth unit-counts floorplan place-global place cts route final equivalence check-floorplan \
        test-flow place-ci early ci worst-paths signoff clean-flow run-layout-script

include flow/handoff.mk
include scripts/early_abort.mk
include scripts/monitor_fault.mk
include scripts/revb_checks.mk

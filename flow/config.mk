# ============================================================================
# config.mk : implementation settings of siskin_acq
# ============================================================================

export DESIGN_NAME           = siskin_acq
export PLATFORM              = asap7
export PLATFORM_DIR          = $(FLOW_HOME)/platforms/asap7
export LIB_DIR               = $(PLATFORM_DIR)/lib/NLDM
export NUM_CORES             = 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Flip-flops come from LVT and RVT only, so the SLVT sequential cells are
# barred below rather than left out of the list.
VT_FLAVORS                   = LVT RVT SLVT
MACRO_NAMES                  = fakeram7_256x256 fakeram7_128x64

cell_libs = $(foreach vt,$(VT_FLAVORS), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

export MACRO_LIB_FILES       = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export SLOW_LIB_FILES        = $(strip $(call cell_libs,SS) $(MACRO_LIB_FILES))
export FAST_LIB_FILES        = $(strip $(call cell_libs,FF) $(MACRO_LIB_FILES))

export TECH_LEF              = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF                = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF             = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the SDFH cells are put in by the scan swap.
export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* \
                               SDF*_ASAP7* DFFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* \
                               DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
export CLOCK_GATE_CELL       = ICGx1_ASAP7_75t_R
export SLVT_MAX_SHARE        = 0.35
export TIE_HI_CELL           = TIEHIx1_ASAP7_75t_R
export TIE_LO_CELL           = TIELOx1_ASAP7_75t_R
export TAP_CELL_NAME         = TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core holds the cells after scan, tree and hold buffers, the taps and
# the macros at 50% utilization, about 4:1. Its height puts the lower edge
# of the macro wall on a multiple of 2.16 um (rows and the M4 tracks of the
# macro pins) with less than one row left above it: 84.24 + n x 2.16 um.
export CORE_WIDTH            = 582.228
export CORE_HEIGHT           = 146.88
export CORE_MARGIN           = 2.16
export PLACED_UTIL_MIN       = 0.40
export PLACED_UTIL_MAX       = 0.52

export MACRO_CHANNEL         = 24.0
export MACRO_CHANNEL_MOUTH   = 16.2
export MACRO_BACK_GAP        = 2.0
export MACRO_EAST_AREA       = 30.0
export MACRO_HALO            = 1.0
export TAP_DISTANCE          = 25

# West to east, each as instance and orientation. u_snapshot stands R0 with
# its pins to the west, where capture, filters and correlator are placed.
export MACRO_WALL            = u_snapshot:R0 \
                               u_spec_u0:MY u_spec_u1:R0 \
                               u_work0:MY u_work1:R0 \
                               u_spec_l0:MY u_spec_l1:R0 \
                               u_replica:MY u_power:R0
export MACRO_CODE            = u_code:MY

export WEST_PINS             = fe_clk fe_rst_n fe_data* fe_valid scan_in*
export EAST_PINS             = clk rst_n s_axis_* m_axis_* scan_en test_mode scan_out*
export PIN_LAYERS            = M4 M6
export PORT_REGION_WIDTH     = 12.0

# ----------------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export SUPPLY_PIN_LAYER      = M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CHAINS           = 16
export SCAN_FE_CHAIN         = 15
export SCAN_NO_END_PATTERN   = *.stage1_q*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export SPARE_GROUPS          = 24
export SETUP_TARGET_PS       = -47

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# LVT buffers, the flops' own flavor. The 30 ps skew target is the flow's
# own, well inside the 47 ps that mode func allows between port registers
# and their mean arrival.
export CTS_BUFFERS           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER       = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW_PS       = 30
export SETUP_MARGIN_PS       = 10
export HOLD_MARGIN_PS        = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export ROUTE_ADJUST_M2       = 0.50
export ROUTE_ADJUST_M3       = 0.30
export ROUTE_ADJUST_UPPER    = 0.15
export ROUTED_SETUP_MARGIN_PS = 5
export ROUTED_HOLD_MARGIN_PS = 5
# Fill and decap of each flavor, since a gap takes the implant of its
# neighbours
FILL_KINDS                   = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS            = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_KINDS)))

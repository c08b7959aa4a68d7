# ============================================================================
# eco2_patch.mk : logic patch of the functional ECO on spare gates
# ============================================================================

# The fragment is read after eco2.mk. The routed ECO layout is read, never
# rebuilt: its netlist and DEF enter the stamp but are no make prerequisites.
ECO2_PATCH_START     = $(ECO_DIR)/6_eco.v
ECO2_PATCH_REPORT    = $(ECO2_DIR)/reports/patch.txt
ECO2_PATCH_LIBS      = $(call kit11_libs,SS)

# The search's smallest patch misses setup at SS (run r14), so the patch is
# mapped by hand onto spares for timing and proven here against the mended
# netlist.
ECO2_SPARE_MAP       = eco/spare_map.json

# Registers whose next state the mended RTL changes; any other is an error.
ECO2_PATCH_REGISTERS = u_capture.overflow u_seq.overflow_q u_seq.m_axis_tdata[3]

$(ECO2_DIR)/patch.stamp: $(ECO2_SYNTH) FORCE
	@$(STAMP) $@ $(ECO2_PATCH_START) $(ECO_DEF) $(ECO2_SYNTH) $(ECO2_PATCH_LIBS) $(KIT11_LAYER_RC) \
	  scripts/eco_patch.py $(ECO2_SPARE_MAP) -- $(foreach register,$(ECO2_PATCH_REGISTERS),'$(register)')

$(ECO2_DIR)/patch.json: $(ECO2_DIR)/patch.stamp $(ECO2_SYNTH)
	$(PYTHON) scripts/eco_patch.py --start $(ECO2_PATCH_START) --def $(ECO_DEF) --new $(ECO2_SYNTH) \
	  --liberty $(ECO2_PATCH_LIBS) --layer-rc $(KIT11_LAYER_RC) \
	  --expect $(foreach register,$(ECO2_PATCH_REGISTERS),'$(register)') \
	  $(addprefix --map ,$(ECO2_SPARE_MAP)) --json $@ --report $(ECO2_PATCH_REPORT)

eco2-patch: $(ECO2_DIR)/patch.json
	cat $(ECO2_PATCH_REPORT)

.PHONY: eco2-patch

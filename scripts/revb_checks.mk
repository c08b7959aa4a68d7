# ============================================================================
# revb_checks.mk : revision B's bench cases against the unmended RTL
# ============================================================================

# The fragment is read after revb.mk and early_abort.mk, whose sources and
# fault pattern it uses.
REVB_CHECK_DIR      = $(REVB_DIR)/checks
REVB_EARLY_LOG      = logs/test_early_abort_case_single_bin.log
REVB_LATE_LINE      = ^BENCH FAIL cycle [0-9]+: [^:]* right behind
REVB_PULSE_LINE     = ^BENCH FAIL cycle [0-9]+: START after a 0\.5 ns fe_rst_n pulse while idle
REVB_LATE_CASES     = 4
REVB_PULSE_CASES    = 4
REVB_ECO2_CASES     = 8

# ----------------------------------------------------------------------------
# Mended RTL of the ECO build with revision B's bench
# ----------------------------------------------------------------------------
REVB_ECO2_SRC_DIR   = $(REVB_CHECK_DIR)/eco2_src
REVB_ECO2_DESIGN    = $(REVB_ECO2_SRC_DIR)/design.json

$(REVB_CHECK_DIR)/eco2_src.stamp: FORCE
	@mkdir -p $(REVB_CHECK_DIR)
	@$(STAMP) $@ design.json rtl tb scripts/eco_sources.py $(ECO2_RTL_PATCH) -- \
	  $(REVB_RUN) $(REVB_BENCH_DEFINE)

$(REVB_ECO2_DESIGN): $(REVB_CHECK_DIR)/eco2_src.stamp
	$(PYTHON) scripts/eco_sources.py --out $(REVB_ECO2_SRC_DIR) --patch $(ECO2_RTL_PATCH) \
	  --add-run "$(REVB_RUN)" --bench-define $(REVB_BENCH_DEFINE)

# ----------------------------------------------------------------------------
# Early-ABORT run that must fail on given lines
# ----------------------------------------------------------------------------
# early_abort_fails DESIGN BUILD LINES CASES
# The run must fail, every fault line must match LINES, exactly CASES cases
# must fail, and the closing count must agree with the lines. A case is
# named by the text of its line up to the first colon, without a trailing
# request sent after it.
define early_abort_fails
	@status=0; \
	log=$(strip $(2))/$(REVB_EARLY_LOG); \
	rm -f $$log; \
	mkdir -p $(strip $(2)); \
	$(PYTHON) scripts/run_bench.py --design $(1) --build $(strip $(2)) --only test=early_abort > $(strip $(2)).log 2>&1 || status=$$?; \
	cat $(strip $(2)).log; \
	if [ ! -f $$log ]; then echo "FAIL: $$log is missing"; exit 1; fi; \
	misses=$$(grep -cE '$(strip $(3))' $$log); \
	others=$$(grep -E '$(BENCH_FAULT)' $$log | grep -vE '$(strip $(3))' | grep -vxF "BENCH FAIL: $$misses errors"); \
	cases=$$(grep -E '$(strip $(3))' $$log | sed -E 's/^BENCH FAIL cycle [0-9]+: ([^:]*):.*/\1/; s/, (ABORT|STATUS) after it$$//' | \
	  sort -u); \
	echo "Failing cases:"; \
	echo "$$cases"; \
	if [ $$status -eq 0 ] || [ $$misses -eq 0 ] || [ -n "$$others" ] || \
	   [ $$(echo "$$cases" | grep -c .) -ne $(strip $(4)) ] || ! grep -qxF "BENCH FAIL: $$misses errors" $$log; then \
	  [ -z "$$others" ] || echo "$$others"; \
	  echo "FAIL: the early ABORT run on $(1) must fail $(strip $(4)) cases on lines matching '$(strip $(3))' alone"; \
	  exit 1; \
	fi; \
	echo "$(1) fails the early ABORT run on $$misses lines of $(strip $(4)) cases"
endef

# ----------------------------------------------------------------------------
# Fault 1 and 2 cases: ECO RTL fails, revision B passes
# ----------------------------------------------------------------------------
revb-mends: $(REVB_ECO2_DESIGN) $(REVB_DESIGN)
	$(call early_abort_fails,$(REVB_ECO2_DESIGN),$(REVB_CHECK_DIR)/eco2_bench,\
	  ($(REVB_LATE_LINE)|$(REVB_PULSE_LINE)),$(REVB_ECO2_CASES))
	$(PYTHON) scripts/run_bench.py --design $(REVB_DESIGN) --build $(REVB_CHECK_DIR)/revb_bench \
	  --only test=early_abort 2>&1 | tee $(REVB_CHECK_DIR)/revb_bench.log

# ----------------------------------------------------------------------------
# One mend taken out of revision B at a time
# ----------------------------------------------------------------------------
# These are the edits of the sign-off's fault entries, applied to copies.
REVB_UNMEND_LATE    = sed -i -e 's/beat_valid_q <= s_axis_tvalid & tready_q;/beat_valid_q <= (s_axis_tvalid \& tready_q) | (beat_valid_q \& (|queue_count_q));/' \
                        -e 's/assign parse  = beat_valid_q;/assign parse  = beat_valid_q \& ~(|queue_count_q);/'
REVB_UNMEND_ARMING  = sed -i -e 's/assign fe_run_n = write_rst_n;/assign fe_run_n = fe_rst_n_q \& write_rst_n;/' \
                        -e 's/ & fifo_empty & write_ready;/ \& fifo_empty;/' \
                        -e 's/assign flushed        = flushed_q & read_run_q;/assign flushed        = flushed_q;/'

REVB_COPY           = $(PYTHON) scripts/eco_sources.py $(addprefix --patch ,$(REVB_RTL_PATCHES)) \
                        --add-run "$(REVB_RUN)" --bench-define $(REVB_BENCH_DEFINE) --out

revb-unmended: $(REVB_DESIGN)
	$(REVB_COPY) $(REVB_CHECK_DIR)/late_src
	$(REVB_UNMEND_LATE) $(REVB_CHECK_DIR)/late_src/rtl/acq_seq.sv
	[ $$(diff $(REVB_CHECK_DIR)/late_src/rtl/acq_seq.sv $(REVB_SRC_DIR)/rtl/acq_seq.sv | grep -c '^<') -eq 2 ]
	$(REVB_COPY) $(REVB_CHECK_DIR)/arming_src
	$(REVB_UNMEND_ARMING) $(REVB_CHECK_DIR)/arming_src/rtl/acq_capture.sv
	[ $$(diff $(REVB_CHECK_DIR)/arming_src/rtl/acq_capture.sv $(REVB_SRC_DIR)/rtl/acq_capture.sv | \
	  grep -c '^<') -eq 3 ]
	$(call early_abort_fails,$(REVB_CHECK_DIR)/late_src/design.json,$(REVB_CHECK_DIR)/late_bench,\
	  $(REVB_LATE_LINE),$(REVB_LATE_CASES))
	$(call early_abort_fails,$(REVB_CHECK_DIR)/arming_src/design.json,$(REVB_CHECK_DIR)/arming_bench,\
	  $(REVB_PULSE_LINE),$(REVB_PULSE_CASES))

# ----------------------------------------------------------------------------
# Front-end reset split across the capture registers
# ----------------------------------------------------------------------------
# A register that takes the fall of fe_rst_n one edge late hangs the ECO
# RTL in CAPTURE. Revision B must give one capture-error RESULT with either
# register held, and the ECO RTL passes with none held.
FE_RESET_SPLIT_DIR  = $(REVB_CHECK_DIR)/fe_reset_split
FE_RESET_SPLIT      = $(PYTHON) scripts/fe_reset_split.py --platform $(PLATFORM_DIR) --simulate $(SIMULATE)

fe-reset-split: $(ECO2_DESIGN) $(REVB_DESIGN)
	$(FE_RESET_SPLIT) --design $(ECO2_DESIGN) --held none --out $(FE_RESET_SPLIT_DIR)/eco2_none
	! $(FE_RESET_SPLIT) --design $(ECO2_DESIGN) --held error_q --out $(FE_RESET_SPLIT_DIR)/eco2_error_q
	grep -qE '^FE-RESET-SPLIT FAULT cycle [0-9]+: capture error: no response within' \
	  $(FE_RESET_SPLIT_DIR)/eco2_error_q/sim.log
	$(FE_RESET_SPLIT) --design $(REVB_DESIGN) --held error_q --out $(FE_RESET_SPLIT_DIR)/revb_error_q
	$(FE_RESET_SPLIT) --design $(REVB_DESIGN) --held read_run_q --out $(FE_RESET_SPLIT_DIR)/revb_read_run_q
	@echo "the ECO RTL hangs with error_q held, revision B gives the capture error with either register held"

# ----------------------------------------------------------------------------
# Front-end reset split on the mended ECO build's netlists
# ----------------------------------------------------------------------------
# The registers are found through each synthesis's register table, which
# names error_q after the port it drives (u_capture.error). The functional
# ECO build's synthesized netlist must hang as its RTL does, so the hold is
# seen to act on a netlist, and so must its routed netlist. The routed
# netlists are read, never built here.
ECO3_SPLIT_DIR      = $(ECO3_DIR)/fe_reset_split
ECO3_ROUTED_NETLIST = $(ECO3_DIR)/6_eco3.v
ECO2_SPLIT          = $(FE_RESET_SPLIT) --netlist $(ECO2_SYNTH) --registers $(ECO2_SYNTH_DIR)/synth_registers.tsv
ECO3_SPLIT_TABLE    = --registers $(ECO3_SYNTH_DIR)/synth_registers.tsv

eco3-split-synth: $(ECO2_SYNTH) $(ECO3_SYNTH)
	$(ECO2_SPLIT) --held none --out $(ECO3_SPLIT_DIR)/eco2_synth_none
	! $(ECO2_SPLIT) --held error_q --out $(ECO3_SPLIT_DIR)/eco2_synth_error_q
	grep -qE '^FE-RESET-SPLIT FAULT cycle [0-9]+: capture error: no response within' \
	  $(ECO3_SPLIT_DIR)/eco2_synth_error_q/sim.log
	$(FE_RESET_SPLIT) --netlist $(ECO3_SYNTH) $(ECO3_SPLIT_TABLE) --held error_q \
	  --out $(ECO3_SPLIT_DIR)/synth_error_q
	$(FE_RESET_SPLIT) --netlist $(ECO3_SYNTH) $(ECO3_SPLIT_TABLE) --held read_run_q \
	  --out $(ECO3_SPLIT_DIR)/synth_read_run_q
	@echo "the functional ECO netlist hangs with error_q held, the mended ECO netlist gives the capture error with either register held"

eco3-split-netlist: $(ECO3_ROUTED_NETLIST) $(ECO3_SYNTH) $(ECO2_SYNTH)
	! $(FE_RESET_SPLIT) --netlist $(ECO2_NETLIST) --registers $(ECO2_SYNTH_DIR)/synth_registers.tsv \
	  --held error_q --out $(ECO3_SPLIT_DIR)/eco2_routed_error_q
	grep -qE '^FE-RESET-SPLIT FAULT cycle [0-9]+: capture error: no response within' \
	  $(ECO3_SPLIT_DIR)/eco2_routed_error_q/sim.log
	$(FE_RESET_SPLIT) --netlist $(ECO3_ROUTED_NETLIST) $(ECO3_SPLIT_TABLE) --held error_q \
	  --out $(ECO3_SPLIT_DIR)/routed_error_q
	$(FE_RESET_SPLIT) --netlist $(ECO3_ROUTED_NETLIST) $(ECO3_SPLIT_TABLE) --held read_run_q \
	  --out $(ECO3_SPLIT_DIR)/routed_read_run_q
	@echo "the routed functional ECO netlist hangs with error_q held, the routed mended ECO netlist gives the capture error with either register held"

.PHONY: revb-mends revb-unmended fe-reset-split eco3-split-synth eco3-split-netlist

# ----------------------------------------------------------------------------
# The mended ECO build's sources
# ----------------------------------------------------------------------------
# The build carries revision B's RTL and bench in copies of its own; the
# early-ABORT run with revision B's cases must pass on them.
eco3-mends: $(ECO3_DESIGN)
	mkdir -p $(ECO3_DIR)/checks
	$(PYTHON) scripts/run_bench.py --design $(ECO3_DESIGN) --build $(ECO3_DIR)/checks/mends_bench \
	  --only test=early_abort 2>&1 | tee $(ECO3_DIR)/checks/mends_bench.log

.PHONY: eco3-mends

# ============================================================================
# monitor_fault.mk : port monitor against two faulty RTL copies
# ============================================================================

# The fragment is read after early_abort.mk, whose fault pattern it uses.
MONITOR_DIR         = build/monitor
MONITOR_PATCH       = tests/monitor/tready_reset.patch
MONITOR_SRC_DIR     = $(MONITOR_DIR)/src
MONITOR_DESIGN      = $(MONITOR_SRC_DIR)/design.json
MONITOR_LOG         = $(MONITOR_DIR)/bench/logs/test_review_case_single_bin.log
MONITOR_LINE        = ^BENCH FAIL cycle [0-9]+: (s_axis_tready|m_axis_tvalid) is [^ ]+ during core reset
MONITOR_PULSE       = -- core reset pulse between two clk edges while idle

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen RTL with s_axis_tready cleared only through the sequencer's
# reset copy, so that it stays high through a core reset pulse between two
# clk edges.
$(MONITOR_DIR)/src.stamp: FORCE
	@$(STAMP) $@ design.json rtl tb scripts/eco_sources.py $(MONITOR_PATCH)

$(MONITOR_DESIGN): $(MONITOR_DIR)/src.stamp
	$(PYTHON) scripts/eco_sources.py --out $(MONITOR_SRC_DIR) --patch $(MONITOR_PATCH)

# ----------------------------------------------------------------------------
# Review run on the patched copy
# ----------------------------------------------------------------------------
# The run must fail, and its first fault line must be the port monitor's
# own, ahead of any RESULT or response check.
monitor-fault-tready: $(MONITOR_DESIGN)
	@status=0; \
	rm -f $(MONITOR_LOG); \
	$(PYTHON) scripts/run_bench.py --design $(MONITOR_DESIGN) --build $(MONITOR_DIR)/bench \
	  --only test=review > $(MONITOR_DIR)/bench.log 2>&1 || status=$$?; \
	cat $(MONITOR_DIR)/bench.log; \
	if [ ! -f $(MONITOR_LOG) ]; then echo "FAIL: $(MONITOR_LOG) is missing"; exit 1; fi; \
	first=$$(grep -E '$(BENCH_FAULT)' $(MONITOR_LOG) | head -n 1); \
	echo "First fault line:"; \
	echo "$$first"; \
	if [ $$status -eq 0 ] || ! echo "$$first" | grep -qE '$(MONITOR_LINE)'; then \
	  echo "FAIL: the port monitor must be the first to fail the review run on the patched RTL"; \
	  exit 1; \
	fi; \
	echo "Port monitor lines:"; \
	grep -E '$(MONITOR_LINE)' $(MONITOR_LOG) | head -n 10; \
	pulse=$$(grep -m 1 -F -- '$(MONITOR_PULSE)' $(MONITOR_LOG) | sed -E 's/^cycle ([0-9]+):.*/\1/'); \
	after=$$(grep -A 1 -F -- '$(MONITOR_PULSE)' $(MONITOR_LOG) | tail -n 1); \
	echo "First pulse between two edges at cycle $$pulse, next line:"; \
	echo "$$after"; \
	if [ -z "$$pulse" ] || ! echo "$$after" | grep -qE '$(MONITOR_LINE)'; then \
	  echo "FAIL: the port monitor must fail at the first pulse between two edges itself"; \
	  exit 1; \
	fi; \
	echo "the port monitor fails the review run on the patched RTL first, and at the first pulse between edges"


# ----------------------------------------------------------------------------
# Capture error flag without a front-end reset
# ----------------------------------------------------------------------------
# The frozen RTL with every ABORT also setting the capture error flag. The
# monitor must fail the RESULT header as it transfers, ahead of the errors
# run's own check of that RESULT.
CAPTURE_FLAG_PATCH  = tests/monitor/capture_flag.patch
CAPTURE_FLAG_SRC    = $(MONITOR_DIR)/capture_flag_src
CAPTURE_FLAG_DESIGN = $(CAPTURE_FLAG_SRC)/design.json
CAPTURE_FLAG_LOG    = $(MONITOR_DIR)/capture_flag_bench/logs/test_errors_case_delay_low.log
CAPTURE_FLAG_LINE   = ^BENCH FAIL cycle [0-9]+: RESULT [0-9a-f]+ reports a capture error with no fe_rst_n fall

$(MONITOR_DIR)/capture_flag_src.stamp: FORCE
	@$(STAMP) $@ design.json rtl tb scripts/eco_sources.py $(CAPTURE_FLAG_PATCH)

$(CAPTURE_FLAG_DESIGN): $(MONITOR_DIR)/capture_flag_src.stamp
	$(PYTHON) scripts/eco_sources.py --out $(CAPTURE_FLAG_SRC) --patch $(CAPTURE_FLAG_PATCH)

monitor-fault-capture: $(CAPTURE_FLAG_DESIGN)
	@status=0; \
	rm -f $(CAPTURE_FLAG_LOG); \
	$(PYTHON) scripts/run_bench.py --design $(CAPTURE_FLAG_DESIGN) --build $(MONITOR_DIR)/capture_flag_bench \
	  --only test=errors > $(MONITOR_DIR)/capture_flag_bench.log 2>&1 || status=$$?; \
	cat $(MONITOR_DIR)/capture_flag_bench.log; \
	if [ ! -f $(CAPTURE_FLAG_LOG) ]; then echo "FAIL: $(CAPTURE_FLAG_LOG) is missing"; exit 1; fi; \
	first=$$(grep -E '$(BENCH_FAULT)' $(CAPTURE_FLAG_LOG) | head -n 1); \
	echo "First fault line:"; \
	echo "$$first"; \
	if [ $$status -eq 0 ] || ! echo "$$first" | grep -qE '$(CAPTURE_FLAG_LINE)'; then \
	  echo "FAIL: the port monitor must be the first to fail the errors run on the patched RTL"; \
	  exit 1; \
	fi; \
	echo "the port monitor fails the errors run on the patched RTL first"

monitor-fault: monitor-fault-tready monitor-fault-capture

.PHONY: monitor-fault monitor-fault-tready monitor-fault-capture

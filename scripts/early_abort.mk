# ============================================================================
# early_abort.mk : early ABORT run on the frozen and mended RTL
# ============================================================================

# The fragment is read after eco2.mk, which writes both patched copies.
ECO2_BENCH_DIR      = $(ECO2_DIR)/bench
EARLY_ABORT_FROZEN ?= $(ECO2_FROZEN_DESIGN)
EARLY_ABORT_LOG     = logs/test_early_abort_case_single_bin.log
EARLY_ABORT_MISS    = ^BENCH FAIL cycle [0-9]+: offset [0-9]+, START .*: RESULT flags 0a, expected 02$$
BENCH_FAULT         = BENCH FAIL|%Error|%Fatal|[Aa]ssertion

# ----------------------------------------------------------------------------
# Early ABORT run
# ----------------------------------------------------------------------------
# The frozen RTL must fail the run on the overflow flag alone, so every fault
# line is a flag miss and the closing count agrees with them. The mended RTL
# must then pass it.
early-abort: $(ECO2_DESIGN) $(ECO2_FROZEN_DESIGN)
	@mkdir -p $(ECO2_BENCH_DIR)
	@status=0; \
	log=$(ECO2_BENCH_DIR)/frozen/$(EARLY_ABORT_LOG); \
	rm -f $$log; \
	$(PYTHON) scripts/run_bench.py --design $(EARLY_ABORT_FROZEN) --build $(ECO2_BENCH_DIR)/frozen \
	  --only test=early_abort > $(ECO2_BENCH_DIR)/frozen.log 2>&1 || status=$$?; \
	cat $(ECO2_BENCH_DIR)/frozen.log; \
	if [ ! -f $$log ]; then echo "FAIL: $$log is missing"; exit 1; fi; \
	misses=$$(grep -cE '$(EARLY_ABORT_MISS)' $$log); \
	others=$$(grep -E '$(BENCH_FAULT)' $$log | grep -vE '$(EARLY_ABORT_MISS)' | grep -vxF "BENCH FAIL: $$misses errors"); \
	echo "Flag misses of the frozen RTL:"; \
	grep -E '$(EARLY_ABORT_MISS)' $$log; \
	if [ $$status -eq 0 ] || [ $$misses -eq 0 ] || [ -n "$$others" ] || \
	   ! grep -qxF "BENCH FAIL: $$misses errors" $$log; then \
	  [ -z "$$others" ] || echo "$$others"; \
	  echo "FAIL: the frozen RTL must fail the early ABORT run on the overflow flag alone"; \
	  exit 1; \
	fi; \
	echo "frozen RTL fails the early ABORT run with $$misses flag misses"
	$(PYTHON) scripts/run_bench.py --design $(ECO2_DESIGN) --build $(ECO2_BENCH_DIR)/patched \
	  --only test=early_abort 2>&1 | tee $(ECO2_BENCH_DIR)/patched.log

# ----------------------------------------------------------------------------
# Whole bench on the mended RTL
# ----------------------------------------------------------------------------
eco2-bench: $(ECO2_DESIGN)
	@mkdir -p $(ECO2_BENCH_DIR)
	$(PYTHON) scripts/run_bench.py --design $(ECO2_DESIGN) --build $(ECO2_BENCH_DIR)/patched \
	  2>&1 | tee $(ECO2_BENCH_DIR)/all_runs.log

.PHONY: early-abort eco2-bench

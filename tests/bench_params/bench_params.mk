# ============================================================================
# bench_params.mk : bench timing for every lane and sample count
# ============================================================================

BENCH_PARAMS_DIR = build/bench_params

test-bench-params:
	$(PYTHON) tests/bench_params/bench_params.py --out $(BENCH_PARAMS_DIR)

.PHONY: test-bench-params

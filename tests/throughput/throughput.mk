# ----------------------------------------------------------------------------
# throughput.mk : top workload cycles a block over memory seeds
# ----------------------------------------------------------------------------
#
# The top's workload runs on the RTL once for each memory seed, and every
# seed must stay within the load of 91% at 8K120 (Tawny-TNR specification,
# section 10), which is 124.34 clk_core cycles a block. A run that fails,
# stops or prints no figure fails the check too. The bench's own error for a
# figure above its block period of 124 cycles is judged against the bound
# instead.

THROUGHPUT         := $(BUILD)/tests/throughput
THROUGHPUT_SEEDS   ?= 1 2 3 4 5 6 7 8
THROUGHPUT_BOUND   ?= 124.34
THROUGHPUT_JOBS    ?= 2
THROUGHPUT_TIMEOUT ?= 900
THROUGHPUT_BENCH    = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
                      $(RTL_FILES) tb/tnr_tb_memory.sv tb/tnr_top_tb.sv

.PHONY: throughput-check throughput-bad-input

# One workload run a seed, THROUGHPUT_JOBS at a time: $(1) folder, $(2) seeds,
# $(3) more files and plusargs. Each run leaves its log and a line of exit
# status, start and end time.
define throughput_runs
	mkdir -p $(1)
	rm -f $(1)/seed_*.log $(1)/seed_*.run
	for seed in $(2); do \
	    { start=$$(date +%s.%N); status=0; \
	      timeout $(THROUGHPUT_TIMEOUT) $(SIM_RUN) tnr_top_tb $(THROUGHPUT_BENCH) $(3) +test=workload +seed=$$seed +gaps \
	          > $(1)/seed_$$seed.log 2>&1 || status=$$?; \
	      echo "$$status $$start $$(date +%s.%N)" > $(1)/seed_$$seed.run; } & \
	    while [ $$(jobs -pr | wc -l) -ge $(THROUGHPUT_JOBS) ]; do wait -n || true; done; \
	done; wait
endef

throughput_summary = $(PYTHON) tests/throughput/throughput_summary.py --folder $(1) --seeds $(2) --bound $(3) \
    --report $(1)/throughput.rpt

throughput-check:
	$(call throughput_runs,$(THROUGHPUT),$(THROUGHPUT_SEEDS))
	$(call throughput_summary,$(THROUGHPUT),$(THROUGHPUT_SEEDS),$(THROUGHPUT_BOUND))

# ============================================================================
# Stall causes
# ============================================================================

# The same runs with a probe bound into every engine, which lists each block
# period that lost cycles and the cause of each lost cycle. It gives figures
# for a seed that fails and judges nothing, so it is no part of the check.
THROUGHPUT_STALLS := $(THROUGHPUT)/stalls

.PHONY: throughput-stalls

throughput-stalls:
	$(call throughput_runs,$(THROUGHPUT_STALLS),$(THROUGHPUT_SEEDS),tests/throughput/stall_probe.sv +periods)
	@for seed in $(THROUGHPUT_SEEDS); do log=$(THROUGHPUT_STALLS)/seed_$$seed.log; \
	    grep -q '^FIGURE block_cycles' $$log || { echo "throughput-stalls: seed $$seed printed no figure, see $$log"; exit 1; }; \
	    echo "seed $$seed: $$(grep '^FIGURE' $$log)"; \
	    grep -E 'stall: engine . (row [1-3] lost cycles: [a-z]|block \(0, 0\))' $$log | grep -v ' none$$' \
	        | sed -E 's/^[0-9.]+ us: stall:/   /' || true; \
	done

# ============================================================================
# Bad inputs
# ============================================================================

# Seed 1 runs once. The check must fail on its real figure against a bound
# just below it, on its log without the figure line, on its log with an
# output mismatch added, and on a seed that never ran.
THROUGHPUT_BAD       := $(THROUGHPUT)/bad
THROUGHPUT_BAD_BOUND ?= 123.99

throughput-bad-input:
	$(call throughput_runs,$(THROUGHPUT_BAD),1)
	$(PYTHON) tests/throughput/make_bad_logs.py $(THROUGHPUT_BAD)/seed_1.log $(THROUGHPUT_BAD)/seed_1.run \
	    $(THROUGHPUT_BAD) 1
	if $(call throughput_summary,$(THROUGHPUT_BAD),1,$(THROUGHPUT_BAD_BOUND)) > /dev/null; then \
	    echo "throughput check passed seed 1 against a bound of $(THROUGHPUT_BAD_BOUND)"; exit 1; fi
	grep -E '^ +1 |FAIL' $(THROUGHPUT_BAD)/throughput.rpt
	grep -q 'FAIL  seed 1: [0-9.]* cycles a block, above $(THROUGHPUT_BAD_BOUND)$$' $(THROUGHPUT_BAD)/throughput.rpt
	if $(call throughput_summary,$(THROUGHPUT_BAD)/no_figure,1,$(THROUGHPUT_BOUND)) > /dev/null; then \
	    echo "throughput check passed a log without its figure"; exit 1; fi
	grep 'FAIL' $(THROUGHPUT_BAD)/no_figure/throughput.rpt
	grep -q 'FAIL  seed 1: no FIGURE line$$' $(THROUGHPUT_BAD)/no_figure/throughput.rpt
	if $(call throughput_summary,$(THROUGHPUT_BAD)/bench_error,1,$(THROUGHPUT_BOUND)) > /dev/null; then \
	    echo "throughput check passed a log with an output mismatch"; exit 1; fi
	grep 'FAIL' $(THROUGHPUT_BAD)/bench_error/throughput.rpt
	grep -q 'FAIL  seed 1: bench failed with 1 errors' $(THROUGHPUT_BAD)/bench_error/throughput.rpt
	if $(call throughput_summary,$(THROUGHPUT_BAD),1 2,$(THROUGHPUT_BOUND)) > /dev/null; then \
	    echo "throughput check passed a seed that never ran"; exit 1; fi
	grep 'FAIL' $(THROUGHPUT_BAD)/throughput.rpt
	grep -q 'FAIL  seed 2: no exit status' $(THROUGHPUT_BAD)/throughput.rpt
	@echo "throughput check fails on the low bound, the lost figure, the mismatch and the missing run as it must"

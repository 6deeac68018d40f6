# ----------------------------------------------------------------------------
# latency.mk : run 034, top workload at fixed read latencies, report checks
# ----------------------------------------------------------------------------
# make -f Makefile -f runs/034/latency.mk read-latency report-checks CPUS=12-14 THREADS=3

LATENCY          := $(BUILD)/runs/034
LATENCY_CYCLES   ?= 470 471 484 496 534 536 546
LATENCY_MODELS    = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
LATENCY_BENCH     = $(LATENCY_MODELS) $(RTL_FILES) $(LATENCY)/memory.sv tb/tnr_top_tb.sv runs/034/latency_probe.sv

.PHONY: read-latency report-checks

# ============================================================================
# Read latency
# ============================================================================

# The bench fails a figure above 124 and this memory's bursts, so a run's
# exit status is kept and the figures are read from its log
read-latency:
	mkdir -p $(LATENCY)
	python3 runs/034/fixed_latency_memory.py tb/tnr_tb_memory.sv $(LATENCY)/memory.sv
	for cycles in $(LATENCY_CYCLES); do \
	    $(SIM_RUN) tnr_top_tb $(LATENCY_BENCH) +test=workload +noc_latency=$$cycles \
	        > $(LATENCY)/latency_$$cycles.log 2>&1 || true; \
	    echo "read latency $$cycles: $$(python3 runs/034/latency_summary.py $(LATENCY)/latency_$$cycles.log)"; \
	done

# ============================================================================
# Report crossing
# ============================================================================

# The copy's report crossing loads its held word only on a take
report-checks:
	mkdir -p $(LATENCY)/rtl_take
	cp $(RTL_FILES) $(LATENCY)/rtl_take/
	sed -i 's/\.en      (send_take | ~rst_send_n),/.en      (send_take),/' $(LATENCY)/rtl_take/tnr_toggle_transfer.sv
	! cmp -s rtl/tnr_toggle_transfer.sv $(LATENCY)/rtl_take/tnr_toggle_transfer.sv
	$(SIM_RUN) tnr_top_tb $(LATENCY_MODELS) $(RTL_FILES) tb/tnr_tb_memory.sv tb/tnr_top_tb.sv \
	    runs/034/report_probe.sv +test=stalls > $(LATENCY)/report_stalls.log 2>&1
	grep -E 'write response|^REPORT .*(finish|taken|busy_q 0|BUSY 0|DONE 1)' $(LATENCY)/report_stalls.log \
	    | awk '/write response/ {last = $$0; next} /finish/ {print last} {print}'
	for copy in rtl $(LATENCY)/rtl_take; do \
	    $(SIM_RUN) tnr_top_tb $(LATENCY_MODELS) $$(ls $$copy/*.sv | sort) tb/tnr_tb_memory.sv tb/tnr_top_tb.sv \
	        runs/034/report_probe.sv +test=core_sweep > $(LATENCY)/core_sweep_$$(basename $$copy).log 2>&1; \
	    echo "$$copy:"; \
	    awk '/^REPORT .* write response$$/ {response = $$2} /rst_core_n asserted/ {reset = $$2} \
	         /cycles after the last write response: done/ {printf "  %5.1f clk_core cycles: done %s\n", \
	         (reset - response) / 0.941, $$NF == "seen" && $$(NF - 1) == "not" ? "lost" : "kept"}' \
	        $(LATENCY)/core_sweep_$$(basename $$copy).log; \
	done

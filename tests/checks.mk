# ----------------------------------------------------------------------------
# checks.mk : scan, unknown-state, flat timing and channel checks
# ----------------------------------------------------------------------------
#
# None of these rebuilds a layout. Each takes the files that the flow has
# left in the build folder, and fails where one is missing.

CHECKS       := $(BUILD)/tests
KIT_MODELS   := $(KIT)/verilog/stdcell
CELL_MODELS  := $(CHECKS)/cells.v
SRAM_MODELS  := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

.PHONY: own-checks own-checks-bad-input scan scan-engine scan-top scan-bad-input \
        xcheck xcheck-engine xcheck-top xcheck-top-netlist xcheck-bad-input

own-checks: scan xcheck
own-checks-bad-input: scan-bad-input xcheck-bad-input

$(CELL_MODELS): tests/scan/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) tests/scan/cell_models.py --kit $(KIT_MODELS) --out $@

# A testbench run passes on exit 0 with its verdict line: $(1) testbench,
# $(2) files and plusargs, $(3) log, $(4) verdict word, $(5) simulation command
define run_bench
	status=0; $(5) $(1) $(2) > $(3) 2>&1 || status=$$?; \
	grep -E '^(scan|xcheck):|PASS$$|FAIL$$|ERROR' $(3) | head -60 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^$(4) PASS$$' $(3); then \
	    echo "$(1): failed with exit $$status, see $(3)"; exit 1; fi
endef

# ============================================================================
# Scan shift
# ============================================================================

# The latest netlist of each level with stitched chains. The top's may come
# from its database, which is written out as a netlist first.
SCAN_ENGINE_NETLIST ?= $(firstword $(wildcard $(ENGINE)/final.v $(ENGINE)/place.v) $(ENGINE)/place.v)
SCAN_TOP_SOURCE     ?= $(firstword $(wildcard $(TOP)/final.v $(TOP)/final.odb $(TOP)/place.v $(TOP)/place.odb) \
                                   $(TOP)/final.v)
SCAN                := $(CHECKS)/scan

scan: scan-engine scan-top

scan-engine: $(CELL_MODELS)
	@test -f $(SCAN_ENGINE_NETLIST) || { echo "scan-engine: no engine netlist $(SCAN_ENGINE_NETLIST); run make engine-place first"; exit 1; }
	mkdir -p $(SCAN)/engine
	$(PYTHON) tests/scan/scan_trace.py --netlist $(SCAN_ENGINE_NETLIST) --models $(CELL_MODELS) $(SRAM_MODELS) \
	    --top tnr_engine --chains 16 --hex $(SCAN)/engine/chains.hex --report $(SCAN)/engine/trace.rpt
	$(call run_bench,scan_engine_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_ENGINE_NETLIST) tests/scan/scan_shift.sv \
	    tests/scan/scan_engine_tb.sv +chains=$(SCAN)/engine/chains.hex,$(SCAN)/engine/sim.log,SCAN,$(GATE_SIM_RUN))

scan-top: $(CELL_MODELS)
	@test -f $(SCAN_TOP_SOURCE) || { echo "scan-top: no top netlist or database ($(TOP)/final.v, final.odb, place.v or place.odb); run make top-place first"; exit 1; }
	@test -f $(SCAN_ENGINE_NETLIST) || { echo "scan-top: no engine netlist $(SCAN_ENGINE_NETLIST) for the top's engines"; exit 1; }
	mkdir -p $(SCAN)/top
	if [[ "$(SCAN_TOP_SOURCE)" == *.odb ]]; then \
	    NETLIST_DB=$(SCAN_TOP_SOURCE) NETLIST_OUT=$(SCAN)/top/tnr_top.v $(LAYOUT_RUN) tests/scan/write_netlist.tcl \
	        > $(SCAN)/top/netlist.log 2>&1 || { tail -20 $(SCAN)/top/netlist.log; exit 1; }; \
	else cp $(SCAN_TOP_SOURCE) $(SCAN)/top/tnr_top.v; fi
	$(PYTHON) tests/scan/scan_trace.py --netlist $(SCAN)/top/tnr_top.v $(SCAN_ENGINE_NETLIST) \
	    --models $(CELL_MODELS) $(SRAM_MODELS) --top tnr_top --chains 32 --hex $(SCAN)/top/chains.hex \
	    --report $(SCAN)/top/trace.rpt
	$(call run_bench,scan_top_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN)/top/tnr_top.v $(SCAN_ENGINE_NETLIST) \
	    tests/scan/scan_shift.sv tests/scan/scan_top_tb.sv +chains=$(SCAN)/top/chains.hex,$(SCAN)/top/sim.log,SCAN,$(GATE_SIM_RUN))

# One scan flop of the engine held in capture: the chain still traces, and
# the shift simulation must fail on it
scan-bad-input: $(CELL_MODELS)
	@test -f $(SCAN_ENGINE_NETLIST) || { echo "scan-bad-input: no engine netlist $(SCAN_ENGINE_NETLIST)"; exit 1; }
	mkdir -p $(SCAN)/bad
	$(PYTHON) tests/scan/make_bad_netlist.py $(SCAN_ENGINE_NETLIST) $(SCAN)/bad/tnr_engine.v
	$(PYTHON) tests/scan/scan_trace.py --netlist $(SCAN)/bad/tnr_engine.v --models $(CELL_MODELS) $(SRAM_MODELS) \
	    --top tnr_engine --chains 16 --hex $(SCAN)/bad/chains.hex --report $(SCAN)/bad/trace.rpt
	status=0; $(GATE_SIM_RUN) scan_engine_tb $(CELL_MODELS) $(SRAM_MODELS) $(SCAN)/bad/tnr_engine.v \
	    tests/scan/scan_shift.sv tests/scan/scan_engine_tb.sv +chains=$(SCAN)/bad/chains.hex \
	    > $(SCAN)/bad/sim.log 2>&1 || status=$$?; \
	grep -E '^scan: +[0-9]+ .* [1-9][0-9]* +[0-9]+ +[0-9]+$$|FAIL$$|PASS$$' $(SCAN)/bad/sim.log | head -20 || true; \
	if [ $$status -ne 1 ] || ! grep -q '^SCAN FAIL$$' $(SCAN)/bad/sim.log; then \
	    echo "scan check did not fail on the bad netlist (exit $$status)"; exit 1; fi
	@echo "scan check fails on the bad netlist as it must"

# ============================================================================
# Unknown states after reset
# ============================================================================

# The synthesized engine netlist, and the top as RTL and as synthesized
# netlists
XCHECK_ENGINE_NETLIST ?= $(ENGINE)/synth.v
XCHECK_TOP_NETLIST    ?= $(TOP)/synth.v
XCHECK                := $(CHECKS)/xcheck
XCHECK_TOP_BENCH      := tests/xcheck/xcheck_engine_ports.sv tests/xcheck/xcheck_top_tb.sv

xcheck: xcheck-engine xcheck-top xcheck-top-netlist

xcheck-engine: $(CELL_MODELS)
	@test -f $(XCHECK_ENGINE_NETLIST) || { echo "xcheck-engine: no engine netlist $(XCHECK_ENGINE_NETLIST); run make engine-synth first"; exit 1; }
	mkdir -p $(XCHECK)
	$(call run_bench,xcheck_engine_tb,$(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_ENGINE_NETLIST) \
	    tests/xcheck/xcheck_engine_tb.sv,$(XCHECK)/engine.log,XCHECK,$(GATE_SIM_RUN))

xcheck-top:
	mkdir -p $(XCHECK)
	$(call run_bench,xcheck_top_tb,tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) $(RTL_FILES) \
	    $(XCHECK_TOP_BENCH),$(XCHECK)/top_rtl.log,XCHECK,$(SIM_RUN))

xcheck-top-netlist: $(CELL_MODELS)
	@test -f $(XCHECK_TOP_NETLIST) || { echo "xcheck-top-netlist: no top netlist $(XCHECK_TOP_NETLIST); run make top-synth first"; exit 1; }
	@test -f $(XCHECK_ENGINE_NETLIST) || { echo "xcheck-top-netlist: no engine netlist $(XCHECK_ENGINE_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK)
	$(call run_bench,xcheck_top_tb,$(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_TOP_NETLIST) $(XCHECK_ENGINE_NETLIST) \
	    $(XCHECK_TOP_BENCH),$(XCHECK)/top_netlist.log,XCHECK,$(GATE_SIM_RUN))

# The engine netlist with the req_valid flop never reset: the check must
# find req_valid unknown
xcheck-bad-input: $(CELL_MODELS)
	@test -f $(XCHECK_ENGINE_NETLIST) || { echo "xcheck-bad-input: no engine netlist $(XCHECK_ENGINE_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK)/bad
	$(PYTHON) tests/xcheck/make_bad_netlist.py $(XCHECK_ENGINE_NETLIST) $(XCHECK)/bad/tnr_engine.v
	status=0; $(GATE_SIM_RUN) xcheck_engine_tb $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK)/bad/tnr_engine.v \
	    tests/xcheck/xcheck_engine_tb.sv > $(XCHECK)/bad/sim.log 2>&1 || status=$$?; \
	grep -E '^xcheck:|FAIL$$|PASS$$' $(XCHECK)/bad/sim.log | head -8 || true; \
	if [ $$status -ne 1 ] || ! grep -q '^XCHECK FAIL$$' $(XCHECK)/bad/sim.log \
	    || ! grep -q '^xcheck: req_valid is' $(XCHECK)/bad/sim.log; then \
	    echo "unknown-state check did not find req_valid unknown (exit $$status)"; exit 1; fi
	@echo "unknown-state check fails on the bad netlist as it must"

# ----------------------------------------------------------------------------
# checks.mk : scan, unknown-state, flat timing, channel, Vt and load checks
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

own-checks: scan xcheck flat-timing channel-check vt-check throughput-check
own-checks-bad-input: scan-bad-input xcheck-bad-input flat-bad-input channel-bad-input vt-bad-input \
                      throughput-bad-input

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
	    --top tnr_engine --chains 16 --ring-chains 15 --hex $(SCAN)/engine/chains.hex --report $(SCAN)/engine/trace.rpt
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
	    --models $(CELL_MODELS) $(SRAM_MODELS) --top tnr_top --chains 32 --ring-chains 30 31 --hex $(SCAN)/top/chains.hex \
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
	    --top tnr_engine --chains 16 --ring-chains 15 --hex $(SCAN)/bad/chains.hex --report $(SCAN)/bad/trace.rpt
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

# ============================================================================
# Toggle crossing through a sender reset
# ============================================================================

# The crossing's own testbench, on the RTL in four states
TOGGLE       := $(CHECKS)/toggle
TOGGLE_FILES := tb/models/ICGx1_ASAP7_75t_R.sv rtl/tnr_clock_gate.sv rtl/tnr_sync.sv rtl/tnr_reset_sync.sv \
                rtl/tnr_toggle_transfer.sv tests/crossing/toggle_transfer_tb.sv

.PHONY: toggle-check

toggle-check:
	mkdir -p $(TOGGLE)
	$(call run_bench,toggle_transfer_tb,$(TOGGLE_FILES),$(TOGGLE)/sim.log,BENCH,$(SIM_RUN))

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

# Each level's final netlist and parasitics. CORNER in a parasitics file name
# stands for SS, FF or TT, as in a sign-off run's parasitics folder
# (FLAT_ENGINE_SPEF=build/signoff/tnr_engine/parasitics/CORNER.spef). A top
# without parasitics (FLAT_TOP_SPEF=none) is timed for a look only, and fails.
FLAT_TOP_NETLIST    ?= $(TOP)/final.v
FLAT_ENGINE_NETLIST ?= $(ENGINE)/final.v
FLAT_TOP_SPEF       ?= $(TOP)/final.spef
FLAT_ENGINE_SPEF    ?= $(ENGINE)/final.spef
FLAT_MODES          ?= func shift
FLAT_CORNERS        ?= SS FF TT
FLAT                ?= $(CHECKS)/flat

.PHONY: flat-timing flat-bad-input flat-coupling

# One session a mode and corner: $(1) folder, $(2) engine parasitics,
# $(3) modes, $(4) corners
define flat_sessions
	mkdir -p $(1)
	rm -f $(1)/*.figures
	for mode in $(3); do for corner in $(4); do \
	    top_spef='$(FLAT_TOP_SPEF)'; engine_spef='$(2)'; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/tnr_top_$$mode.sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	    FLAT_TOP_SPEF=$${top_spef//CORNER/$$corner} FLAT_ENGINE_SPEF=$${engine_spef//CORNER/$$corner} \
	    FLAT_FIGURES=$(1)/$${mode}_$$corner.figures FLAT_PATHS=$(1)/$${mode}_$$corner.paths.rpt \
	        $(LAYOUT_RUN) tests/flat/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
	        || { echo "flat: session $$mode $$corner failed"; grep -E '^Error|ERROR' $(1)/$${mode}_$$corner.log | tail -5; }; \
	done; done
endef

flat-timing:
	@missing=0; for file in $(sort $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) \
	    $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_ENGINE_SPEF)))); do \
	    test -f $$file || { echo "flat-timing: $$file is missing; the levels must be routed and extracted first"; missing=1; }; \
	done; exit $$missing
	$(call flat_sessions,$(FLAT),$(FLAT_ENGINE_SPEF),$(FLAT_MODES),$(FLAT_CORNERS))
	$(PYTHON) tests/flat/flat_summary.py --folder $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	    --inputs $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_ENGINE_SPEF) \
	    --report $(FLAT)/flat_timing.rpt

# The engine's clk_core tree at twenty times its wire resistance, in the
# functional mode: the check must fail on insertion delay. It runs at the
# fast corner, where the real tree is furthest below the limit.
FLAT_BAD_CORNER ?= FF

flat-bad-input:
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) $(subst CORNER,$(FLAT_BAD_CORNER),$(FLAT_ENGINE_SPEF)); do \
	    test -f $$file || { echo "flat-bad-input: $$file is missing"; exit 1; }; done
	mkdir -p $(FLAT)/bad
	$(PYTHON) tests/flat/make_bad_spef.py $(subst CORNER,$(FLAT_BAD_CORNER),$(FLAT_ENGINE_SPEF)) $(FLAT)/bad/tnr_engine.spef
	$(call flat_sessions,$(FLAT)/bad,$(FLAT)/bad/tnr_engine.spef,func,$(FLAT_BAD_CORNER))
	status=0; $(PYTHON) tests/flat/flat_summary.py --folder $(FLAT)/bad --modes func --corners $(FLAT_BAD_CORNER) \
	    --inputs $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT)/bad/tnr_engine.spef \
	    --report $(FLAT)/bad/flat_timing.rpt > /dev/null || status=$$?; \
	grep -E 'clk_core|FLAT' $(FLAT)/bad/flat_timing.rpt || true; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL  func $(FLAT_BAD_CORNER): clk_core insertion' $(FLAT)/bad/flat_timing.rpt; then \
	    echo "flat timing check did not fail on insertion with the resistive clock tree (exit $$status)"; exit 1; fi
	@echo "flat timing check fails on the resistive clock tree as it must"

# Crosstalk bound on the clock trees at SS: the top's couplings counted not
# at all early and twice late, beside the flat check's own SS figures. A
# measurement, judged against no limit.
FLAT_COUPLING ?= 0 2

flat-coupling: export FLAT_TOP_COUPLING = $(FLAT_COUPLING)
flat-coupling:
	@for file in $(FLAT)/func_SS.figures $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) \
	    $(subst CORNER,SS,$(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_ENGINE_SPEF)); do \
	    test -f $$file || { echo "flat-coupling: $$file is missing; run make flat-timing first"; exit 1; }; done
	$(call flat_sessions,$(FLAT)/coupling,$(FLAT_ENGINE_SPEF),func,SS)
	$(PYTHON) tests/flat/coupling_summary.py --nominal $(FLAT)/func_SS.figures \
	    --coupled $(FLAT)/coupling/func_SS.figures --report $(FLAT)/coupling/coupling.rpt

# ============================================================================
# Channels and starting utilization
# ============================================================================

# The floorplan check of the flow measures both: the channels between the
# top's engine columns, and the engine's utilization from its floorplan. It
# runs here on the latest DEF of each level, and is shown to fail on a top
# with one column moved and an engine whose die and setting are off.
CHANNEL_TOP_DEF    ?= $(firstword $(wildcard $(TOP)/final.def) $(TOP)/place.def)
CHANNEL_ENGINE_DEF ?= $(firstword $(wildcard $(ENGINE)/final.def) $(ENGINE)/place.def)
CHANNEL            := $(CHECKS)/channel

.PHONY: channel-check channel-bad-input

# $(1) level, $(2) LEF files, $(3) DEF, $(4) setup, $(5) report
floorplan_run = $(PYTHON) flow/checks/floorplan_check.py --level $(1) --lef $(2) --def $(3) \
    --floorplan-def $(BUILD)/tnr_$(1)/floorplan.def --chains $(BUILD)/tnr_$(1)/scan_chains.txt \
    --rules $(BUILD)/rules/tnr_$(1).rules.json --setup $(4) --report $(5)

channel-check:
	@for file in $(CHANNEL_TOP_DEF) $(CHANNEL_ENGINE_DEF) $(TOP)/floorplan.def $(ENGINE)/floorplan.def \
	    $(TOP_ENGINE_VIEWS)/tnr_engine.lef; do \
	    test -f $$file || { echo "channel-check: $$file is missing"; exit 1; }; done
	mkdir -p $(CHANNEL)
	$(call floorplan_run,top,$(TOP_LEFS),$(CHANNEL_TOP_DEF),flow/tnr_top/setup.tcl,$(CHANNEL)/top.rpt) > /dev/null \
	    || true; grep -E 'channel|FLOORPLAN' $(CHANNEL)/top.rpt
	test $$(grep -c 'pass  channel west of column' $(CHANNEL)/top.rpt) -eq 3
	$(call floorplan_run,engine,$(ENGINE_LEFS),$(CHANNEL_ENGINE_DEF),flow/tnr_engine/setup.tcl,$(CHANNEL)/engine.rpt) \
	    > /dev/null || true; grep -E 'utilization|FLOORPLAN' $(CHANNEL)/engine.rpt
	grep -q 'pass  starting utilization set to 56.0%' $(CHANNEL)/engine.rpt
	grep -q 'pass  scan netlist cells' $(CHANNEL)/engine.rpt
	grep -q '^FLOORPLAN PASS' $(CHANNEL)/top.rpt
	grep -q '^FLOORPLAN PASS' $(CHANNEL)/engine.rpt

channel-bad-input:
	@for file in $(TOP)/place.def $(ENGINE)/place.def $(TOP)/floorplan.def $(ENGINE)/floorplan.def \
	    $(TOP_ENGINE_VIEWS)/tnr_engine.lef; do \
	    test -f $$file || { echo "channel-bad-input: $$file is missing"; exit 1; }; done
	mkdir -p $(CHANNEL)/bad
	$(PYTHON) tests/channel/make_bad_floorplans.py top $(TOP)/place.def $(CHANNEL)/bad/top.def
	$(PYTHON) tests/channel/make_bad_floorplans.py engine $(ENGINE)/place.def $(ENGINE)/scan_chains.txt \
	    flow/tnr_engine/setup.tcl \
	    $(CHANNEL)/bad/engine.def $(CHANNEL)/bad/setup.tcl
	if $(call floorplan_run,top,$(TOP_LEFS),$(CHANNEL)/bad/top.def,flow/tnr_top/setup.tcl,$(CHANNEL)/bad/top.rpt) \
	    > /dev/null; then echo "floorplan check passed a channel 6 um wider than placed"; exit 1; fi
	grep -E 'channel' $(CHANNEL)/bad/top.rpt
	grep -q 'FAIL  channel west of column 2' $(CHANNEL)/bad/top.rpt
	if $(call floorplan_run,engine,$(ENGINE_LEFS),$(CHANNEL)/bad/engine.def,$(CHANNEL)/bad/setup.tcl,$(CHANNEL)/bad/engine.rpt) \
	    > /dev/null; then echo "floorplan check passed an engine at the wrong utilization"; exit 1; fi
	grep -E 'utilization' $(CHANNEL)/bad/engine.rpt
	grep -q 'FAIL  starting utilization set to 60.0%' $(CHANNEL)/bad/engine.rpt
	grep -q 'FAIL  scan netlist cells' $(CHANNEL)/bad/engine.rpt
	grep -E 'FAIL  chain [12]:' $(CHANNEL)/bad/engine.rpt
	grep -q 'FAIL  chain 1: .*broken at' $(CHANNEL)/bad/engine.rpt
	grep -q 'FAIL  chain 2: .*broken at' $(CHANNEL)/bad/engine.rpt
	@echo "floorplan check fails on the wide channel, the wrong utilization and the broken chains as it must"

# ============================================================================
# SLVT share
# ============================================================================

# The final DEF of each level against the share of 25%. The bad input is the
# engine's final DEF with every cell turned to its SLVT twin.
VT                 := $(CHECKS)/vt
VT_ENGINE_DEF      ?= $(ENGINE)/final.def
VT_TOP_DEF         ?= $(TOP)/final.def

.PHONY: vt-check vt-bad-input

vt-check:
	mkdir -p $(VT)
	$(PYTHON) flow/checks/vt_share.py $(VT_ENGINE_DEF) | tee $(VT)/engine.rpt
	$(PYTHON) flow/checks/vt_share.py $(VT_TOP_DEF) | tee $(VT)/top.rpt

vt-bad-input:
	mkdir -p $(VT)/bad
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(VT_ENGINE_DEF) > $(VT)/bad/engine.def
	if $(PYTHON) flow/checks/vt_share.py $(VT)/bad/engine.def > $(VT)/bad/engine.rpt; then \
	    echo "SLVT check passed a DEF of SLVT cells only"; exit 1; fi
	grep 'FAIL$$' $(VT)/bad/engine.rpt
	@echo "SLVT check fails on the bad DEF as it must"

# ============================================================================
# Throughput over memory seeds
# ============================================================================

include tests/throughput/throughput.mk

# ============================================================================
# Proofs of surviving mutants
# ============================================================================

include tests/mutants/mutants.mk

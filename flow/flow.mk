# ----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement of both levels
# ----------------------------------------------------------------------------
#
# Each stage keeps a stamp of its inputs' content in build/<block>/, and
# reruns only when that content changes.

BUILD        ?= build
KIT          := $(FLOW_HOME)/platforms/asap7
KIT_LIB      := $(KIT)/lib/NLDM
KIT_LEF      := $(KIT)/lef
RTL_FILES    := $(sort $(wildcard rtl/*.sv))

FLOW_LIB     := $(sort $(wildcard flow/lib/*.tcl)) flow/lib/stamp.sh
RULES        := flow/rules/tnr_rules.py flow/rules/layout.py
STAMP        := flow/lib/stamp.sh
PYTHON       ?= python3

# Corner order of a block's three timing views: $(1) block, $(2) folder
view_corners  = $(PYTHON) flow/checks/view_corners.py --block $(1) --slow $(2)/$(1)_slow.lib \
                --typical $(2)/$(1)_typical.lib --fast $(2)/$(1)_fast.lib

# Words for size experiments (a top parameter, kept modules). The stamps
# don't see them, so they run only in a build folder of their own.
SYNTH_WORDS  ?=
ifneq ($(SYNTH_WORDS),)
ifeq ($(BUILD),build)
$(error SYNTH_WORDS needs a BUILD folder of its own)
endif
endif

# ============================================================================
# Kit views
# ============================================================================

TECH_LEF     := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEFS    := $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef
SRAM_LIBS    := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram_256x64.lib

kit_libs      = $(foreach flavour,LVT RVT SLVT,\
                  $(KIT_LIB)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
                  $(KIT_LIB)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
SLOW_LIBS    := $(call kit_libs,SS)
SEQ_LIBS     := $(foreach flavour,LVT RVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

.PHONY: FORCE engine-latency-bad-input rules engine-synth engine-floorplan engine-place engine-clock engine-eco engine-abstract \
        top-synth top-floorplan top-place top-clock top-eco rules-check floorplan-check top-floorplan-check early rules-bad-input markers-bad-input floorplan-bad-input \
        engine-picture top-picture pictures engine-density tool-versions engine-equivalence equivalence-bad-input \
        early-engine early-top
FORCE:

.PRECIOUS: $(BUILD)/rules/%.stamp $(BUILD)/rules/%.tcl

# ============================================================================
# Manufacturability rules
# ============================================================================

RULES_ENGINE := $(BUILD)/rules/tnr_engine.rules.tcl
RULES_TOP    := $(BUILD)/rules/tnr_top.rules.tcl

$(BUILD)/rules/%.stamp: FORCE
	@$(STAMP) $@ $(RULES) $(TECH_LEF) $(CELL_LEFS) $(SEQ_LIBS)

$(BUILD)/rules/tnr_%.rules.tcl: $(BUILD)/rules/tnr_%.stamp
	$(PYTHON) flow/rules/tnr_rules.py generate --level $* --tech $(TECH_LEF) --cells $(CELL_LEFS) \
	    --liberty $(SEQ_LIBS) --tcl $@ --json $(basename $@).json

rules: $(RULES_ENGINE) $(RULES_TOP)

# ============================================================================
# Engine
# ============================================================================

ENGINE       := $(BUILD)/tnr_engine
ENGINE_SDC   := constraints/tnr_engine_func.sdc
ENGINE_FLOW  := flow/tnr_engine/setup.tcl $(FLOW_LIB)

$(ENGINE)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(ENGINE_SDC) $(TOOL_STAMP)

$(ENGINE)/synth.v: $(ENGINE)/synth.stamp
	mkdir -p $(ENGINE)
	$(SYNTH_RUN) top=tnr_engine out=$@ sdc=$(ENGINE_SDC) "files=$(RTL_FILES)" \
	    "libs=$(SLOW_LIBS)" "macro_libs=$(SRAM_LIBS)" stages=$(ENGINE)/synth_stages $(SYNTH_WORDS) \
	    > $(ENGINE)/synth.log 2>&1 \
	    || { tail -20 $(ENGINE)/synth.log; exit 1; }
	$(PYTHON) flow/checks/vt_share.py $@ | tee $(ENGINE)/synth.vt.rpt

$(ENGINE)/floorplan.stamp: $(ENGINE)/synth.v $(RULES_ENGINE) FORCE
	@$(STAMP) $@ $(ENGINE)/synth.v $(ENGINE_FLOW) flow/tnr_engine/floorplan.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/place.stamp: $(ENGINE)/floorplan.odb FORCE
	@$(STAMP) $@ $(ENGINE)/floorplan.odb $(ENGINE_FLOW) flow/tnr_engine/place.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/clock.stamp: $(ENGINE)/place.odb FORCE
	@$(STAMP) $@ $(ENGINE)/place.odb $(ENGINE_FLOW) flow/tnr_engine/clock.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
$(ENGINE)/place.odb: $(ENGINE)/place.stamp
$(ENGINE)/clock.odb: $(ENGINE)/clock.stamp

$(ENGINE)/%.odb:
	$(LAYOUT_RUN) flow/tnr_engine/$*.tcl > $(ENGINE)/$*.log 2>&1 || { tail -30 $(ENGINE)/$*.log; exit 1; }

# A repair round on any saved stage, ECO_FROM (clock by default)
ECO_FROM ?= clock
$(ENGINE)/eco.stamp: $(ENGINE)/$(ECO_FROM).odb FORCE
	@$(STAMP) $@ $(ENGINE)/$(ECO_FROM).odb $(ENGINE_FLOW) flow/tnr_engine/eco.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)
$(ENGINE)/eco.odb: $(ENGINE)/eco.stamp
$(ENGINE)/eco.odb: export ECO_FROM := $(ECO_FROM)

engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/floorplan.odb
engine-place: $(ENGINE)/place.odb
engine-clock: $(ENGINE)/clock.odb
engine-eco: $(ENGINE)/eco.odb

# Abstract for the top: LEF, and Liberty written one corner a session
ENGINE_VIEWS := $(ENGINE)/abstract
ABSTRACT_FROM ?= place

$(ENGINE_VIEWS)/abstract.stamp: $(ENGINE)/$(ABSTRACT_FROM).odb FORCE
	@$(STAMP) $@ $(ENGINE)/$(ABSTRACT_FROM).odb flow/tnr_engine/abstract.tcl $(ENGINE_FLOW) $(ENGINE_SDC) $(TOOL_STAMP)

$(ENGINE_VIEWS)/tnr_engine.lef: $(ENGINE_VIEWS)/abstract.stamp
	mkdir -p $(ENGINE_VIEWS)
	for corner in slow fast typical; do \
	    ABSTRACT_FROM=$(ABSTRACT_FROM) ABSTRACT_CORNER=$$corner $(LAYOUT_RUN) flow/tnr_engine/abstract.tcl \
	        > $(ENGINE_VIEWS)/abstract_$$corner.log 2>&1 || { tail -30 $(ENGINE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

engine-abstract: $(ENGINE_VIEWS)/tnr_engine.lef

# ============================================================================
# Top
# ============================================================================

TOP          := $(BUILD)/tnr_top
TOP_SDC      := constraints/tnr_top_func.sdc
TOP_FLOW     := flow/tnr_top/setup.tcl $(addprefix flow/tnr_top/,chains.tcl reset.tcl figures.tcl trunk.tcl \
                corridor.tcl) $(FLOW_LIB)

# The top reads the engine's final views (LEF and one Liberty file a corner,
# written from the routed engine) from synthesis on, so that its tree and
# repairs see the routed engine's clock latency and pin timing. Another
# engine build's views and GDS can be named instead (TOP_ENGINE_VIEWS,
# TOP_ENGINE_GDS).
TOP_ENGINE_VIEWS ?= $(ENGINE)/views
TOP_ENGINE_GDS   ?= $(ENGINE)/final.gds
export TOP_ENGINE_VIEWS

$(TOP)/synth.stamp: $(TOP_ENGINE_VIEWS)/tnr_engine.lef FORCE
	@$(STAMP) $@ $(RTL_FILES) $(TOP_SDC) $(TOP_ENGINE_VIEWS)/tnr_engine_slow.lib $(TOOL_STAMP)

$(TOP)/synth.v: $(TOP)/synth.stamp
	mkdir -p $(TOP)
	$(SYNTH_RUN) top=tnr_top out=$@ sdc=$(TOP_SDC) "files=$(RTL_FILES)" blackboxes=tnr_engine \
	    "libs=$(SLOW_LIBS)" "macro_libs=$(TOP_ENGINE_VIEWS)/tnr_engine_slow.lib" $(SYNTH_WORDS) > $(TOP)/synth.log 2>&1 \
	    || { tail -20 $(TOP)/synth.log; exit 1; }
	$(PYTHON) flow/checks/vt_share.py $@ | tee $(TOP)/synth.vt.rpt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(RULES_TOP) FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(TOP_FLOW) flow/tnr_top/floorplan.tcl $(TOP_SDC) $(RULES_TOP) \
	    $(TOP_ENGINE_VIEWS)/tnr_engine.lef $(TOOL_STAMP)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb $(TOP_FLOW) flow/tnr_top/place.tcl $(TOP_SDC) $(RULES_TOP) $(TOOL_STAMP)

# The top's clock balance must follow the engine's trees (engine_latency.py)
$(TOP)/clock.stamp: $(TOP)/place.odb FORCE
	$(PYTHON) flow/checks/engine_latency.py --clocks $(TOP_ENGINE_VIEWS)/tnr_engine.clocks --setup flow/tnr_top/setup.tcl
	@$(STAMP) $@ $(TOP)/place.odb $(TOP_FLOW) flow/tnr_top/clock.tcl $(TOP_SDC) $(RULES_TOP) $(TOOL_STAMP)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
$(TOP)/place.odb: $(TOP)/place.stamp
$(TOP)/clock.odb: $(TOP)/clock.stamp

$(TOP)/%.odb:
	$(LAYOUT_RUN) flow/tnr_top/$*.tcl > $(TOP)/$*.log 2>&1 || { tail -30 $(TOP)/$*.log; exit 1; }

$(TOP)/eco.stamp: $(TOP)/$(ECO_FROM).odb FORCE
	@$(STAMP) $@ $(TOP)/$(ECO_FROM).odb $(TOP_FLOW) flow/tnr_top/eco.tcl $(TOP_SDC) $(RULES_TOP) $(TOOL_STAMP)
$(TOP)/eco.odb: $(TOP)/eco.stamp
$(TOP)/eco.odb: export ECO_FROM := $(ECO_FROM)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-clock: $(TOP)/clock.odb
top-eco: $(TOP)/eco.odb

# ============================================================================
# Checks
# ============================================================================

ENGINE_LEFS  := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
TOP_LEFS     := $(TECH_LEF) $(CELL_LEFS) $(TOP_ENGINE_VIEWS)/tnr_engine.lef

# Manufacturability rules on every saved DEF of a level, named by STAGE
STAGE ?= place
rules-check: $(ENGINE)/$(STAGE).odb $(TOP)/$(STAGE).odb
	$(PYTHON) flow/rules/tnr_rules.py check --rules $(BUILD)/rules/tnr_engine.rules.json --lef $(ENGINE_LEFS) \
	    --def $(ENGINE)/$(STAGE).def $(if $(filter place floorplan,$(STAGE)),--placed) \
	    --report $(ENGINE)/$(STAGE).rules.rpt
	$(PYTHON) flow/rules/tnr_rules.py check --rules $(BUILD)/rules/tnr_top.rules.json --lef $(TOP_LEFS) \
	    --def $(TOP)/$(STAGE).def $(if $(filter place floorplan,$(STAGE)),--placed) \
	    --report $(TOP)/$(STAGE).rules.rpt

# Floorplan and scan targets of the placed engine, the level CI places
floorplan-check: $(ENGINE)/place.odb
	$(PYTHON) flow/checks/floorplan_check.py --level engine --lef $(ENGINE_LEFS) --def $(ENGINE)/place.def \
	    --floorplan-def $(ENGINE)/floorplan.def --chains $(ENGINE)/scan_chains.txt \
	    --rules $(BUILD)/rules/tnr_engine.rules.json --setup flow/tnr_engine/setup.tcl \
	    --report $(ENGINE)/place.floorplan.rpt
	$(PYTHON) flow/rules/tnr_rules.py check --rules $(BUILD)/rules/tnr_engine.rules.json --lef $(ENGINE_LEFS) \
	    --def $(ENGINE)/place.def --placed --report $(ENGINE)/place.rules.rpt
	$(PYTHON) flow/checks/vt_share.py $(ENGINE)/place.def | tee $(ENGINE)/place.vt.rpt

top-floorplan-check: $(TOP)/place.odb
	$(PYTHON) flow/checks/floorplan_check.py --level top --lef $(TOP_LEFS) --def $(TOP)/place.def \
	    --floorplan-def $(TOP)/floorplan.def --chains $(TOP)/scan_chains.txt \
	    --rules $(BUILD)/rules/tnr_top.rules.json --setup flow/tnr_top/setup.tcl \
	    --report $(TOP)/place.floorplan.rpt
	$(PYTHON) flow/rules/tnr_rules.py check --rules $(BUILD)/rules/tnr_top.rules.json --lef $(TOP_LEFS) \
	    --def $(TOP)/place.def --placed --report $(TOP)/place.rules.rpt
	$(PYTHON) flow/checks/vt_share.py $(TOP)/place.def | tee $(TOP)/place.vt.rpt

# Constraints and taps before routing: the engine on its placed DEF, the top
# on its synthesized netlist
early: early-engine early-top

early-engine: $(ENGINE)/place.odb
	signoff run signoff/tnr_engine.toml --early $(ENGINE)/place.def --out $(BUILD)/signoff/early_engine

# The top's early netlist takes the engine as a black box without views, so
# that CI needs no routed engine. Where the engine's views are not built,
# the sign-off judges no path into or out of the engines.
TOP_EARLY    := $(TOP)/early

$(TOP_EARLY)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(TOP_SDC) $(TOOL_STAMP)

$(TOP_EARLY)/synth.v: $(TOP_EARLY)/synth.stamp
	$(SYNTH_RUN) top=tnr_top out=$@ sdc=$(TOP_SDC) "files=$(RTL_FILES)" blackboxes=tnr_engine \
	    "libs=$(SLOW_LIBS)" > $(TOP_EARLY)/synth.log 2>&1 \
	    || { tail -20 $(TOP_EARLY)/synth.log; exit 1; }

early-top: $(TOP_EARLY)/synth.v
	signoff run signoff/tnr_top.toml -j $(THREADS) --early $(TOP_EARLY)/synth.v --out $(BUILD)/signoff/early_top

# ============================================================================
# Equivalence
# ============================================================================

# The placed engine netlist against the RTL in functional mode. Scan shift is
# held off and the scan outputs, tied low in the RTL, are left out.
ENGINE_EQUIV_WORDS = top=tnr_engine "files=$(RTL_FILES)" "libs=$(SLOW_LIBS) $(SRAM_LIBS)" \
                     "clocks=clk_core clk_ring" hold=scan_en=0 remove_ports=scan_out \
                     ignore=TAPCELL_ASAP7_75t_R hints=$(ENGINE)/synth_stages budget=900

engine-equivalence: $(ENGINE)/place.odb
	$(EQUIV_RUN) $(ENGINE_EQUIV_WORDS) netlist=$(ENGINE)/place.v work=$(ENGINE)/equivalence

# ============================================================================
# Pictures and versions
# ============================================================================

engine-picture: $(ENGINE)/place.odb
	DEF=$(ENGINE)/place.def PICTURE=$(ENGINE)/place.png PICTURE_LEFS="$(SRAM_LEFS)" $(PICTURE_RUN) flow/lib/picture.tcl

top-picture: $(TOP)/place.odb
	DEF=$(TOP)/place.def PICTURE=$(TOP)/place.png PICTURE_LEFS="$(TOP_ENGINE_VIEWS)/tnr_engine.lef" $(PICTURE_RUN) flow/lib/picture.tcl

# Small placement pictures of both levels for the documents, named by the
# run that made them (DOC_RUN=NNN)
DOC_RUN ?=
pictures: $(ENGINE)/place.odb $(TOP)/place.odb
	@test -n "$(DOC_RUN)" || { echo "pictures: give DOC_RUN, the run that the pictures belong to"; exit 1; }
	mkdir -p doc/images
	$(PYTHON) flow/lib/picture.py --def $(ENGINE)/place.def --lef $(CELL_LEFS) $(SRAM_LEFS) --width 800 \
	    --png doc/images/$(DOC_RUN)-engine-place.png \
	    --note "Generated by flow/lib/picture.py from the placed engine of run $(DOC_RUN)"
	$(PYTHON) flow/lib/picture.py --def $(TOP)/place.def --lef $(CELL_LEFS) $(TOP_ENGINE_VIEWS)/tnr_engine.lef --width 1000 \
	    --png doc/images/$(DOC_RUN)-top-place.png \
	    --note "Generated by flow/lib/picture.py from the placed top of run $(DOC_RUN)"

# Placement density map of the placed engine for the documents, named by
# the run that made it (DOC_RUN=NNN)
engine-density: $(ENGINE)/place.odb
	@test -n "$(DOC_RUN)" || { echo "engine-density: give DOC_RUN, the run that the map belongs to"; exit 1; }
	mkdir -p doc/images
	$(PYTHON) flow/lib/density.py --def $(ENGINE)/place.def --lef $(CELL_LEFS) $(SRAM_LEFS) --bin 2.5 --pixels 6 \
	    --png doc/images/$(DOC_RUN)-engine-density.png --report $(ENGINE)/place.density.rpt \
	    --note "Generated by flow/lib/density.py from the placed engine of run $(DOC_RUN)"

tool-versions:
	@$(TOOL_VERSIONS)

# ============================================================================
# Checks on bad inputs
# ============================================================================

# The rule checker must fail on a DEF that breaks each rule once
rules-bad-input: $(RULES_ENGINE)
	$(PYTHON) tests/cases/rules/make_bad_def.py $(BUILD)/rules/bad_engine.def
	cmp -s $(BUILD)/rules/bad_engine.def tests/cases/rules/bad_engine.def
	if $(PYTHON) flow/rules/tnr_rules.py check --rules $(BUILD)/rules/tnr_engine.rules.json \
	    --lef $(TECH_LEF) $(CELL_LEFS) --def tests/cases/rules/bad_engine.def --clock clk_core \
	    --report $(BUILD)/rules/bad_engine.rpt; then echo "rule checker passed a bad DEF"; exit 1; fi
	for rule in a b c; do grep -q "^violations $$rule: [1-9]" $(BUILD)/rules/bad_engine.rpt \
	    || { echo "rule $$rule not caught"; exit 1; }; done
	@echo "rule checker fails on the bad DEF as it must"

# The clock balance check must pass on run 031's engine and fail on run
# 033's, whose ring registers came 84.5 ps later (their figures typed in)
LATENCY_BAD := $(BUILD)/tests/latency
engine-latency-bad-input:
	mkdir -p $(LATENCY_BAD)
	printf '%s\n' 'clk_core 18325 232.5 213.5 254.6' 'clk_ring 461 119.7 117.8 121.1' > $(LATENCY_BAD)/good.clocks
	printf '%s\n' 'clk_core 18325 232.4 220.7 249.1' 'clk_ring 461 204.2 195.4 205.4' > $(LATENCY_BAD)/bad.clocks
	$(PYTHON) flow/checks/engine_latency.py --clocks $(LATENCY_BAD)/good.clocks --setup flow/tnr_top/setup.tcl
	if $(PYTHON) flow/checks/engine_latency.py --clocks $(LATENCY_BAD)/bad.clocks --setup flow/tnr_top/setup.tcl \
	    > $(LATENCY_BAD)/bad.log; then echo "latency check passed a bad engine"; exit 1; fi
	grep -q '^engine latency: FAIL clk_ring' $(LATENCY_BAD)/bad.log
	grep -q '^engine latency: pass clk_core' $(LATENCY_BAD)/bad.log
	@echo "latency check fails on the bad engine as it must"

# The final stage must stop on a router marker, on an antenna violation,
# on a line of the router's report that it cannot read and on no report
markers-bad-input:
	mkdir -p $(BUILD)/tests/markers
	WORK=$(BUILD)/tests/markers tclsh tests/markers/check.tcl

# The floorplan check must fail on a placed engine with a turned macro, a
# pin off the south edge, a cell in a halo and a chain that mixes clocks
floorplan-bad-input: $(ENGINE)/place.odb $(RULES_ENGINE)
	mkdir -p $(BUILD)/tests/floorplan
	$(PYTHON) tests/cases/floorplan/make_bad_floorplan.py $(ENGINE)/place.def $(ENGINE)/scan_chains.txt \
	    $(BUILD)/tests/floorplan/place.def $(BUILD)/tests/floorplan/scan_chains.txt
	if $(PYTHON) flow/checks/floorplan_check.py --level engine --lef $(ENGINE_LEFS) \
	    --def $(BUILD)/tests/floorplan/place.def --floorplan-def $(ENGINE)/floorplan.def \
	    --chains $(BUILD)/tests/floorplan/scan_chains.txt --rules $(BUILD)/rules/tnr_engine.rules.json \
	    --setup flow/tnr_engine/setup.tcl --report $(BUILD)/tests/floorplan/report.txt > /dev/null; then \
	    echo "floorplan check passed a bad placement"; exit 1; fi
	for fault in "FAIL  pair 0 even" "FAIL  win_data\[0\]" "FAIL  u_line_store.g_pair\[3\].u_odd" "FAIL  chain 0:" "FAIL  chain 15:"; do \
	    grep -q "$$fault" $(BUILD)/tests/floorplan/report.txt || { echo "not caught: $$fault"; exit 1; }; done
	@echo "floorplan check fails on the bad placement as it must"

# The equivalence check must find the placed engine netlist with one gate
# changed to differ from the RTL (exit 1), not merely fail to run
equivalence-bad-input: $(ENGINE)/place.odb
	mkdir -p $(BUILD)/tests/equivalence
	$(PYTHON) tests/cases/equivalence/make_bad_netlist.py $(ENGINE)/place.v $(BUILD)/tests/equivalence/place.v
	status=0; $(EQUIV_RUN) $(ENGINE_EQUIV_WORDS) netlist=$(BUILD)/tests/equivalence/place.v \
	    work=$(BUILD)/tests/equivalence/work || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence check gave exit $$status on the changed netlist, not 1"; exit 1; fi
	@echo "equivalence check finds the changed gate as it must"

# ============================================================================
# Engine routing and hand-off
# ============================================================================

include flow/backend.mk

# Top routing and hand-off
include flow/top_backend.mk

# ----------------------------------------------------------------------------
# tools.mk : synthesis, layout, simulation and equivalence tools
# ----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck
PICTURE_TOOL := openroad
EXTRACT_TOOL := openroad

THREADS      ?= 8
CPUS         ?= 0-7

# ============================================================================
# Commands
# ============================================================================

# Synthesis of one level, by tools/synth.tcl: words are key=value
SYNTH_RUN    = taskset -c $(CPUS) $(SYNTH_TOOL) tools/synth.tcl threads=$(THREADS)

# One layout stage: the Tcl script of the stage follows
LAYOUT_RUN   = taskset -c $(CPUS) $(LAYOUT_TOOL) -threads $(THREADS) -exit

# Equivalence of a layout netlist with the RTL, by tools/eqcheck.tcl: words
# are key=value
EQUIV_RUN    = taskset -c $(CPUS) tclsh tools/eqcheck.tcl threads=$(THREADS)

# Miter of two RTL copies from a start of zeros, by tools/miter.tcl, where
# the equivalence tool gives no answer: words are key=value
MITER_RUN    = taskset -c $(CPUS) tclsh tools/miter.tcl

# Simulation in four states from an unknown start: the testbench's top
# module follows, then its files and plusargs. The gate-level form runs the
# cell models without their timing.
SIM_RUN      = taskset -c $(CPUS) $(SIM_TOOL) sim --threads $(THREADS) --seed 1 --top
GATE_SIM_RUN = taskset -c $(CPUS) $(SIM_TOOL) sim -nospecify --threads $(THREADS) --seed 1 --top

# Pictures of a saved DEF, without a display
PICTURE_RUN  = QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) $(PICTURE_TOOL) -threads $(THREADS) -exit

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; \
                $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; \
                yosys -V; yosys-abc -q version

# Parasitics of a saved stage (tools/layout.tcl, layout_extract)
export EXTRACT_TOOL

# A stage reruns when the tools change too
TOOL_STAMP   := tools/tools.mk tools/synth.tcl tools/layout.tcl

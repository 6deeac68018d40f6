# ----------------------------------------------------------------------------
# top_backend.mk : top routing, ECO, GDS and rule checks
# ----------------------------------------------------------------------------
#
# Stages follow the top's clock tree of flow.mk and keep its stamps of input
# content. The engine's views and GDS come from the same build of the
# engine: its final views and GDS by default, or the views and
# GDS of another engine build (TOP_ENGINE_VIEWS, TOP_ENGINE_GDS, flow.mk).

.PHONY: top-global-route top-route top-route-shift top-route-eco top-finish top-gds top-rules top-routed-picture

# Paths are made whole, since KLayout reads those of a DEF from its folder
TOP_ROUTED_LEFS  := $(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_ENGINE_VIEWS)/tnr_engine.lef)

TOP_FLOW     += flow/tnr_top/chains.tcl flow/tnr_top/reset.tcl flow/tnr_top/figures.tcl \
                flow/tnr_top/trunk.tcl flow/tnr_top/corridor.tcl tools/layout.tcl

# ============================================================================
# Routing
# ============================================================================

$(TOP)/global_route.stamp: $(TOP)/clock.odb FORCE
	@$(STAMP) $@ $(TOP)/clock.odb $(TOP_FLOW) flow/tnr_top/global_route.tcl $(TOP_SDC) $(RULES_TOP) $(TOOL_STAMP)

$(TOP)/route.stamp: $(TOP)/global_route.odb FORCE
	@$(STAMP) $@ $(TOP)/global_route.odb $(TOP_FLOW) flow/tnr_top/route.tcl $(TOP_SDC) $(RULES_TOP) $(TOOL_STAMP)

$(TOP)/global_route.odb: $(TOP)/global_route.stamp
$(TOP)/route.odb: $(TOP)/route.stamp

# ============================================================================
# ECO and final database
# ============================================================================

# Repair rounds of eco.tcl on the routed database with its extracted
# parasitics: shift mode first, whose reset bypass paths the functional
# hold repair had slowed, then functional mode
$(TOP)/route_shift.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $(TOP)/route.odb $(TOP)/route.spef $(TOP_FLOW) flow/tnr_top/eco.tcl constraints/tnr_top_shift.sdc \
	    $(RULES_TOP) $(TOOL_STAMP)

$(TOP)/route_shift.odb: $(TOP)/route_shift.stamp
	ECO_FROM=route ECO_TO=route_shift ECO_MODE=shift $(LAYOUT_RUN) flow/tnr_top/eco.tcl > $(TOP)/route_shift.log 2>&1 \
	    || { tail -30 $(TOP)/route_shift.log; exit 1; }

$(TOP)/route_eco.stamp: $(TOP)/route_shift.odb FORCE
	@$(STAMP) $@ $(TOP)/route_shift.odb $(TOP)/route_shift.spef $(TOP_FLOW) flow/tnr_top/eco.tcl $(TOP_SDC) \
	    $(RULES_TOP) $(TOOL_STAMP)

$(TOP)/route_eco.odb: $(TOP)/route_eco.stamp
	ECO_FROM=route_shift ECO_TO=route_eco $(LAYOUT_RUN) flow/tnr_top/eco.tcl > $(TOP)/route_eco.log 2>&1 \
	    || { tail -30 $(TOP)/route_eco.log; exit 1; }

# A last functional round with the final margins, for the few picoseconds
# of hold at the engine inputs and setup on the AXI ready inputs that the
# sign-off reads below the flow's timer
$(TOP)/route_hold.stamp: $(TOP)/route_eco.odb FORCE
	@$(STAMP) $@ $(TOP)/route_eco.odb $(TOP)/route_eco.spef $(TOP_FLOW) flow/tnr_top/eco.tcl $(TOP_SDC) \
	    $(RULES_TOP) $(TOOL_STAMP)

$(TOP)/route_hold.odb: $(TOP)/route_hold.stamp
	ECO_FROM=route_eco ECO_TO=route_hold ECO_MARGINS=final $(LAYOUT_RUN) flow/tnr_top/eco.tcl \
	    > $(TOP)/route_hold.log 2>&1 || { tail -30 $(TOP)/route_hold.log; exit 1; }

# The round's few routing violations are routed again on their own nets
$(TOP)/route_fix.stamp: $(TOP)/route_hold.odb FORCE
	@$(STAMP) $@ $(TOP)/route_hold.odb $(TOP)/route_hold.drc.rpt $(TOP_FLOW) flow/tnr_top/route_fix.tcl $(TOP_SDC) \
	    $(RULES_TOP) $(TOOL_STAMP)

$(TOP)/route_fix.odb: $(TOP)/route_fix.stamp

$(TOP)/final.stamp: $(TOP)/route_fix.odb FORCE
	@$(STAMP) $@ $(TOP)/route_fix.odb $(TOP_FLOW) flow/tnr_top/final.tcl $(TOP_SDC) $(RULES_TOP) $(TOOL_STAMP)

$(TOP)/final.odb: $(TOP)/final.stamp

# ============================================================================
# GDS
# ============================================================================

# The top is streamed with the engine's cell left empty, then the engine's
# own GDS fills it
$(TOP)/gds.stamp: $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(TOP)/final.def $(TOP_ENGINE_GDS) flow/lib/gds.py flow/tnr_top/gds_merge.py $(TECH_LEF) \
	    $(CELL_LEFS) $(TOP_ENGINE_VIEWS)/tnr_engine.lef $(KIT_GDS) $(KIT_LYT)

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(PYTHON) flow/lib/gds.py --def $(TOP)/final.def --lef $(TOP_ROUTED_LEFS) --gds $(KIT_GDS) --tech $(KIT_LYT) \
	    --allow-empty 'tnr_engine' --out $(TOP)/final_shell.gds > $(TOP)/gds.log 2>&1 \
	    || { tail -20 $(TOP)/gds.log; exit 1; }
	$(PYTHON) flow/tnr_top/gds_merge.py --top $(TOP)/final_shell.gds --block $(TOP_ENGINE_GDS) --cell tnr_engine \
	    --library $(KIT_GDS) --out $@ >> $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	grep '^gds:' $(TOP)/gds.log

# ============================================================================
# Checks and picture
# ============================================================================

# Manufacturability rules on the routed databases; each must have none
TOP_ROUTED ?= route route_shift route_eco route_hold route_fix final

top-rules: $(foreach stage,$(TOP_ROUTED),$(TOP)/$(stage).odb)
	for stage in $(TOP_ROUTED); do \
	    $(PYTHON) flow/rules/tnr_rules.py check --rules $(BUILD)/rules/tnr_top.rules.json --lef $(TOP_ROUTED_LEFS) \
	        --def $(TOP)/$$stage.def --report $(TOP)/$$stage.rules.rpt || exit 1; \
	done

# The routed top for the documents, two microns a pixel, with M7 and the
# straps above it left out so that the engines and the spine show
top-routed-picture: $(TOP)/final.odb
	mkdir -p doc/images
	DEF=$(TOP)/final.def PICTURE=doc/images/tnr_top_routed.png PICTURE_LEFS="$(TOP_ENGINE_VIEWS)/tnr_engine.lef" \
	    PICTURE_RESOLUTION=2.0 PICTURE_HIDDEN="M7 M8 M9" $(PICTURE_RUN) flow/lib/picture.tcl

# ============================================================================
# Targets
# ============================================================================

top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-route-shift: $(TOP)/route_shift.odb
top-route-eco: $(TOP)/route_eco.odb
top-finish: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

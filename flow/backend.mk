# ----------------------------------------------------------------------------
# backend.mk : engine routing, ECO, GDS and hand-off views
# ----------------------------------------------------------------------------
#
# Stages follow the clock tree of flow.mk and keep its stamps of input
# content.

.PHONY: engine-global-route engine-route engine-route-eco engine-finish engine-gds engine-views \
        engine-rules engine-routed-picture engine-address-report

KIT_GDS      := $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LYT      := $(KIT)/KLayout/asap7.lyt

# The SRAMs have no layout in the kit, so their cells stay empty in the GDS
GDS_ALLOW_EMPTY := fakeram.*

# ============================================================================
# Routing
# ============================================================================

$(ENGINE)/global_route.stamp: $(ENGINE)/clock.odb FORCE
	@$(STAMP) $@ $(ENGINE)/clock.odb $(ENGINE_FLOW) flow/tnr_engine/global_route.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/route.stamp: $(ENGINE)/global_route.odb FORCE
	@$(STAMP) $@ $(ENGINE)/global_route.odb $(ENGINE_FLOW) flow/tnr_engine/route.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/global_route.odb: $(ENGINE)/global_route.stamp
$(ENGINE)/route.odb: $(ENGINE)/route.stamp

# ============================================================================
# ECO and final database
# ============================================================================

# Two repair rounds of eco.tcl on the routed database, each with the
# extracted parasitics of the one before: scan shift mode first, then the
# functional mode, which has the last word on hold
ENGINE_SHIFT_SDC := constraints/tnr_engine_shift.sdc

$(ENGINE)/route_shift.stamp: $(ENGINE)/route.odb FORCE
	@$(STAMP) $@ $(ENGINE)/route.odb $(ENGINE)/route.spef $(ENGINE_FLOW) flow/tnr_engine/eco.tcl \
	    $(ENGINE_SHIFT_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/route_shift.odb: $(ENGINE)/route_shift.stamp
	ECO_FROM=route ECO_TO=route_shift ECO_MODE=shift $(LAYOUT_RUN) flow/tnr_engine/eco.tcl \
	    > $(ENGINE)/route_shift.log 2>&1 || { tail -30 $(ENGINE)/route_shift.log; exit 1; }

$(ENGINE)/route_eco.stamp: $(ENGINE)/route_shift.odb FORCE
	@$(STAMP) $@ $(ENGINE)/route_shift.odb $(ENGINE)/route_shift.spef $(ENGINE_FLOW) flow/tnr_engine/eco.tcl \
	    $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/route_eco.odb: $(ENGINE)/route_eco.stamp
	ECO_FROM=route_shift ECO_TO=route_eco ECO_MODE=func $(LAYOUT_RUN) flow/tnr_engine/eco.tcl \
	    > $(ENGINE)/route_eco.log 2>&1 || { tail -30 $(ENGINE)/route_eco.log; exit 1; }

$(ENGINE)/final.stamp: $(ENGINE)/route_eco.odb FORCE
	@$(STAMP) $@ $(ENGINE)/route_eco.odb $(ENGINE_FLOW) flow/tnr_engine/final.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/final.odb: $(ENGINE)/final.stamp

# ============================================================================
# GDS
# ============================================================================

$(ENGINE)/gds.stamp: $(ENGINE)/final.odb FORCE
	@$(STAMP) $@ $(ENGINE)/final.def flow/lib/gds.py $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(KIT_GDS) $(KIT_LYT)

$(ENGINE)/final.gds: $(ENGINE)/gds.stamp
	$(PYTHON) flow/lib/gds.py --def $(ENGINE)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
	    --gds $(KIT_GDS) --tech $(KIT_LYT) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(ENGINE)/gds.log 2>&1 || { tail -20 $(ENGINE)/gds.log; exit 1; }
	grep '^gds:' $(ENGINE)/gds.log

# ============================================================================
# Hand-off views
# ============================================================================

# LEF, pin order and one Liberty file a corner, each corner in a session of
# its own, from the final database
ENGINE_FINAL_VIEWS := $(ENGINE)/views

$(ENGINE_FINAL_VIEWS)/views.stamp: $(ENGINE)/final.odb FORCE
	@$(STAMP) $@ $(ENGINE)/final.odb $(ENGINE)/final.spef flow/tnr_engine/abstract.tcl $(ENGINE_FLOW) \
	    $(ENGINE_SDC) $(TOOL_STAMP)

$(ENGINE_FINAL_VIEWS)/tnr_engine.lef: $(ENGINE_FINAL_VIEWS)/views.stamp
	mkdir -p $(ENGINE_FINAL_VIEWS)
	for corner in slow typical fast; do \
	    ABSTRACT_FROM=final ABSTRACT_DIR=$(ENGINE_FINAL_VIEWS) ABSTRACT_CORNER=$$corner \
	        $(LAYOUT_RUN) flow/tnr_engine/abstract.tcl > $(ENGINE_FINAL_VIEWS)/abstract_$$corner.log 2>&1 \
	        || { tail -30 $(ENGINE_FINAL_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	$(call view_corners,tnr_engine,$(ENGINE_FINAL_VIEWS)) || { rm -f $@; exit 1; }

# ============================================================================
# Checks and picture
# ============================================================================

# Manufacturability rules on the routed databases; each must have none
ENGINE_ROUTED ?= route route_shift route_eco final

engine-rules: $(foreach stage,$(ENGINE_ROUTED),$(ENGINE)/$(stage).odb)
	for stage in $(ENGINE_ROUTED); do \
	    $(PYTHON) flow/rules/tnr_rules.py check --rules $(BUILD)/rules/tnr_engine.rules.json --lef $(ENGINE_LEFS) \
	        --def $(ENGINE)/$$stage.def --report $(ENGINE)/$$stage.rules.rpt || exit 1; \
	done

# Setup at SS into the SRAM address pins of the routed engine, from the
# centre's read address (ADDRESS_SPEF for a sign-off run's parasitics)
engine-address-report: $(ENGINE)/final.odb
	$(LAYOUT_RUN) flow/tnr_engine/address_paths.tcl > $(ENGINE)/address_paths.log 2>&1 \
	    || { tail -20 $(ENGINE)/address_paths.log; exit 1; }
	head -8 $(ENGINE)/final.address.rpt

# The routed engine for the documents, half a micron a pixel. M5 and M6,
# which cover the whole die, are left out so that the macros and the lower
# routing show.
engine-routed-picture: $(ENGINE)/final.odb
	mkdir -p doc/images
	DEF=$(ENGINE)/final.def PICTURE=doc/images/tnr_engine_routed.png PICTURE_LEFS="$(SRAM_LEFS)" \
	    PICTURE_RESOLUTION=0.5 PICTURE_HIDDEN="M5 M6" $(PICTURE_RUN) flow/lib/picture.tcl

# ============================================================================
# Targets
# ============================================================================

engine-global-route: $(ENGINE)/global_route.odb
engine-route: $(ENGINE)/route.odb
engine-route-eco: $(ENGINE)/route_eco.odb
engine-finish: $(ENGINE)/final.odb
engine-gds: $(ENGINE)/final.gds
engine-views: $(ENGINE_FINAL_VIEWS)/tnr_engine.lef

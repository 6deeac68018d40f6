# ----------------------------------------------------------------------------
# backend.mk : engine routing, ECO, GDS and hand-off views
# ----------------------------------------------------------------------------
#
# Stages follow the clock tree of flow.mk and keep its stamps of input
# content.

.PHONY: engine-global-route engine-route

# ============================================================================
# Routing
# ============================================================================

$(ENGINE)/global_route.stamp: $(ENGINE)/clock.odb FORCE
	@$(STAMP) $@ $(ENGINE)/clock.odb $(ENGINE_FLOW) flow/tnr_engine/global_route.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/route.stamp: $(ENGINE)/global_route.odb FORCE
	@$(STAMP) $@ $(ENGINE)/global_route.odb $(ENGINE_FLOW) flow/tnr_engine/route.tcl $(ENGINE_SDC) $(RULES_ENGINE) $(TOOL_STAMP)

$(ENGINE)/global_route.odb: $(ENGINE)/global_route.stamp
$(ENGINE)/route.odb: $(ENGINE)/route.stamp

engine-global-route: $(ENGINE)/global_route.odb
engine-route: $(ENGINE)/route.odb

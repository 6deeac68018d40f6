# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels and engine pin order
# ----------------------------------------------------------------------------
#
# Nothing here rebuilds a layout. The final databases and the sign-off runs
# are inputs, checked for and never made, since the stage rules would
# rebuild them on their content stamps.

.PHONY: handoff handoff-bad-input engine-pin-order engine-pin-order-bad-input

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work

# Read-back of one set of views: $(1) name, $(2) level, $(3) netlist,
# $(4) parasitics (yes or no), $(5) constraints or nothing
define handoff_readback
	READBACK_LEVEL=$(2) READBACK_NETLIST=$(3) READBACK_SPEF=$(4) READBACK_SDC=$(5) HANDOFF_DIR=$(HANDOFF) \
	    $(LAYOUT_RUN) flow/handoff/readback.tcl > $(HANDOFF_WORK)/readback_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/readback_$(1).log; echo "handoff: read-back $(1) failed"; exit 1; }
	grep '^readback:' $(HANDOFF_WORK)/readback_$(1).log
endef

# ============================================================================
# Hand-off
# ============================================================================

# Copies of the signed-off files, the top's abstract and timing views written
# from its final database one corner a session, every view read back by the
# tool that consumes it, and the manifest last. The engine's GDS is read back
# by the merge into the top's shell, which must give the delivered top again.
handoff:
	$(PYTHON) flow/handoff/handoff.py inputs --build $(BUILD) --out $(HANDOFF)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) flow/handoff/handoff.py collect --build $(BUILD) --out $(HANDOFF)

	for corner in slow typical fast; do \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/views HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_ENGINE_VIEWS=$(HANDOFF)/views $(LAYOUT_RUN) flow/handoff/top_views.tcl \
	        > $(HANDOFF_WORK)/top_views_$$corner.log 2>&1 \
	        || { tail -30 $(HANDOFF_WORK)/top_views_$$corner.log; exit 1; }; \
	done
	$(call view_corners,tnr_engine,$(HANDOFF)/views)
	$(call view_corners,tnr_top,$(HANDOFF)/views)

	$(call handoff_readback,engine_func,engine,$(HANDOFF)/netlist/tnr_engine.v,yes,$(HANDOFF)/sdc/tnr_engine_func.sdc)
	$(call handoff_readback,engine_shift,engine,$(HANDOFF)/netlist/tnr_engine.v,yes,$(HANDOFF)/sdc/tnr_engine_shift.sdc)
	$(call handoff_readback,engine_place,engine,$(HANDOFF)/netlist/tnr_engine_place.v,no,)
	$(call handoff_readback,top_func,top,$(HANDOFF)/netlist/tnr_top.v,yes,$(HANDOFF)/sdc/tnr_top_func.sdc)
	$(call handoff_readback,top_shift,top,$(HANDOFF)/netlist/tnr_top.v,yes,$(HANDOFF)/sdc/tnr_top_shift.sdc)
	$(call handoff_readback,top_synth,top,$(HANDOFF)/netlist/tnr_top_synth.v,no,)
	$(call handoff_readback,top_abstract,abstract,,no,)

	$(PYTHON) flow/tnr_top/gds_merge.py --top $(TOP)/final_shell.gds --block $(HANDOFF)/gds/tnr_engine.gds \
	    --cell tnr_engine --library $(KIT_GDS) --out $(HANDOFF_WORK)/merged.gds > $(HANDOFF_WORK)/gds.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/gds.log; exit 1; }
	$(PYTHON) flow/handoff/gds_check.py --engine $(HANDOFF)/gds/tnr_engine.gds \
	    --engine-lef $(HANDOFF)/views/tnr_engine.lef --top $(HANDOFF)/gds/tnr_top.gds \
	    --top-lef $(HANDOFF)/views/tnr_top.lef --merged $(HANDOFF_WORK)/merged.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    >> $(HANDOFF_WORK)/gds.log 2>&1 || { grep '^gds:' $(HANDOFF_WORK)/gds.log; exit 1; }
	grep '^gds:' $(HANDOFF_WORK)/gds.log
	rm -f $(HANDOFF_WORK)/merged.gds

	$(PYTHON) flow/handoff/handoff.py manifest --build $(BUILD) --out $(HANDOFF)

# The hand-off's checks must fail on an empty build folder, on a copy of the
# hand-off with the engine's typical model emptied and one pin of its LEF
# renamed, and on a merge that left the engines empty. The copy is made of
# links, so every file that changes is replaced and never written through.
HANDOFF_BAD  := $(BUILD)/tests/handoff

handoff-bad-input:
	@test -s $(HANDOFF)/manifest.json || { echo "handoff-bad-input: no hand-off in $(HANDOFF); run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/empty_build
	if $(PYTHON) flow/handoff/handoff.py inputs --build $(HANDOFF_BAD)/empty_build --out $(HANDOFF_BAD)/empty_build/handoff \
	    > $(HANDOFF_BAD)/inputs.log 2>&1; then echo "the input check passed an empty build"; exit 1; fi
	grep -q 'run make signoff first' $(HANDOFF_BAD)/inputs.log

	cp -al $(HANDOFF) $(HANDOFF_BAD)/views_copy
	rm -rf $(HANDOFF_BAD)/views_copy/manifest.* $(HANDOFF_BAD)/views_copy/work
	mkdir -p $(HANDOFF_BAD)/views_copy/work
	rm $(HANDOFF_BAD)/views_copy/views/tnr_engine_typical.lib $(HANDOFF_BAD)/views_copy/views/tnr_engine.lef
	touch $(HANDOFF_BAD)/views_copy/views/tnr_engine_typical.lib
	sed 's/\bctl_frame_done\b/ctl_frame_dome/' $(HANDOFF)/views/tnr_engine.lef > $(HANDOFF_BAD)/views_copy/views/tnr_engine.lef
	if $(PYTHON) flow/handoff/handoff.py manifest --build $(BUILD) --out $(HANDOFF_BAD)/views_copy \
	    > $(HANDOFF_BAD)/manifest.log 2>&1; then echo "the manifest passed a changed hand-off"; exit 1; fi
	grep '^handoff: FAIL' $(HANDOFF_BAD)/manifest.log
	grep -q '^handoff: FAIL views/tnr_engine_typical.lib is missing or empty' $(HANDOFF_BAD)/manifest.log
	grep -q '^handoff: FAIL views/tnr_engine.lef is not the .* that the sign-off of tnr_top read' $(HANDOFF_BAD)/manifest.log

	rm $(HANDOFF_BAD)/views_copy/views/tnr_engine_typical.lib
	ln $(HANDOFF)/views/tnr_engine_typical.lib $(HANDOFF_BAD)/views_copy/views/tnr_engine_typical.lib

	rm $(HANDOFF_BAD)/views_copy/views/tnr_top_fast.lib
	sed 's/tnr_top_slow/tnr_top_fast/' $(HANDOFF)/views/tnr_top_slow.lib > $(HANDOFF_BAD)/views_copy/views/tnr_top_fast.lib
	if $(call view_corners,tnr_top,$(HANDOFF_BAD)/views_copy/views) > $(HANDOFF_BAD)/corners.log 2>&1; then \
	    echo "the corner check passed a fast view with the slow delays"; exit 1; fi
	grep -q '^view corners: FAIL tnr_top: [0-9]* of [0-9]* arcs are not slower' $(HANDOFF_BAD)/corners.log
	rm $(HANDOFF_BAD)/views_copy/views/tnr_top_fast.lib
	ln $(HANDOFF)/views/tnr_top_fast.lib $(HANDOFF_BAD)/views_copy/views/tnr_top_fast.lib
	if READBACK_LEVEL=top READBACK_NETLIST=$(HANDOFF)/netlist/tnr_top_synth.v READBACK_SPEF=no READBACK_SDC= \
	    HANDOFF_DIR=$(HANDOFF_BAD)/views_copy $(LAYOUT_RUN) flow/handoff/readback.tcl > $(HANDOFF_BAD)/readback.log 2>&1; then \
	    echo "the read-back passed an engine LEF with a renamed pin"; exit 1; fi
	grep '^readback: FAIL' $(HANDOFF_BAD)/readback.log
	grep -q '^readback: FAIL tnr_engine: 456 LEF pins and 456 pins in tnr_engine_.* differ' $(HANDOFF_BAD)/readback.log

	if $(PYTHON) flow/handoff/gds_check.py --engine $(HANDOFF)/gds/tnr_engine.gds --engine-lef $(HANDOFF)/views/tnr_engine.lef \
	    --top $(HANDOFF)/gds/tnr_top.gds --top-lef $(HANDOFF)/views/tnr_top.lef --merged $(TOP)/final_shell.gds \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' > $(HANDOFF_BAD)/gds.log 2>&1; then echo "the GDS check passed an empty merge"; exit 1; fi
	grep '^gds: FAIL' $(HANDOFF_BAD)/gds.log
	rm -rf $(HANDOFF_BAD)
	@echo "hand-off checks fail on the bad inputs as they must"

# ============================================================================
# Engine pin order
# ============================================================================

PIN_ORDER = $(PYTHON) flow/handoff/pin_order.py --lef $(ENGINE)/views/tnr_engine.lef --engine-def $(ENGINE)/final.def \
            --rules $(BUILD)/rules/tnr_engine.rules.json $(BUILD)/rules/tnr_top.rules.json

# The pin table of the documents from the final engine, checked against the
# top's floorplan, named by the run that made them (DOC_RUN=NNN)
engine-pin-order:
	@test -n "$(DOC_RUN)" || { echo "engine-pin-order: give DOC_RUN, the run that the table belongs to"; exit 1; }
	$(PIN_ORDER) --top-def $(TOP)/final.def --run $(DOC_RUN) --rst doc/engine_pins.rst

# The check must fail on a top in which one south engine is not mirrored,
# so that its pins face the die's edge
engine-pin-order-bad-input:
	mkdir -p $(BUILD)/tests/pin_order
	$(PYTHON) flow/handoff/flip_engine.py --def $(TOP)/final.def --engine u_engine_3 --orient N \
	    --out $(BUILD)/tests/pin_order/final.def
	if $(PIN_ORDER) --top-def $(BUILD)/tests/pin_order/final.def --run bad-input \
	    --rst $(BUILD)/tests/pin_order/engine_pins.rst > $(BUILD)/tests/pin_order/report.txt 2>&1; then \
	    cat $(BUILD)/tests/pin_order/report.txt; echo "pin order check passed a flipped engine"; exit 1; fi
	cat $(BUILD)/tests/pin_order/report.txt
	grep -q '^pin order: FAIL u_engine_3 (N at .*): 456 of 456 pins do not face the spine' $(BUILD)/tests/pin_order/report.txt \
	    || { echo "the flipped engine was not named"; exit 1; }
	test ! -e $(BUILD)/tests/pin_order/engine_pins.rst
	rm -f $(BUILD)/tests/pin_order/final.def
	@echo "pin order check fails on the flipped engine as it must"

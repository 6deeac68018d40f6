# ----------------------------------------------------------------------------
# mutants.mk : proofs of the top's surviving mutants on the engine
# ----------------------------------------------------------------------------

MUTANTS          := $(BUILD)/tests/mutants
MUTANT_TABLE     := tests/mutants/mutants.toml
MUTANT_SURVIVORS ?= 0 1 3 8 21 22 24
MUTANT_CAUGHT    ?= 4 90
MUTANT_BUDGET    ?= 180
MITER_BUDGET     ?= 1200
MUTANT_MODELS    := tb/models/ICGx1_ASAP7_75t_R.sv

# Scan shift and the test bypass held off, as in mode func
MUTANT_EQUIV_WORDS = top=tnr_engine "libs=$(SLOW_LIBS) $(SRAM_LIBS)" "clocks=clk_core clk_ring" \
                     "hold=scan_en=0 test_mode=0" budget=$(MUTANT_BUDGET)

.PHONY: mutant-proofs mutant-bad-input

# $(1) folder, $(2) sources
define mutant_synth
	mkdir -p $(1)
	$(SYNTH_RUN) top=tnr_engine out=$(1)/synth.v sdc=$(ENGINE_SDC) "files=$(2)" \
	    "libs=$(SLOW_LIBS)" "macro_libs=$(SRAM_LIBS)" stages=$(1)/stages > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
endef

$(MUTANTS)/clean/synth.v: $(RTL_FILES)
	$(call mutant_synth,$(MUTANTS)/clean,$(RTL_FILES))

# One mutant: the engine proof both ways (the synthesized mutant against the
# clean RTL, then the synthesized clean engine against the mutated RTL). An
# engine proof that runs out of time is followed by the miter of the unit
# that holds the change, from a start of zeros. Every run is bounded twice,
# by its own budget and by a time-out a minute later, and a run that ends
# without a summary fails in the judgement.
mutant-proof-%: $(MUTANTS)/clean/synth.v
	rm -rf $(MUTANTS)/$*
	$(PYTHON) tests/mutants/apply_mutant.py --table $(MUTANT_TABLE) --number $* --rtl rtl --out $(MUTANTS)/$*/rtl
	$(call mutant_synth,$(MUTANTS)/$*,$$(cat $(MUTANTS)/$*/rtl/files.txt))
	timeout $$(($(MUTANT_BUDGET) + 60)) $(EQUIV_RUN) $(MUTANT_EQUIV_WORDS) "files=$(RTL_FILES)" \
	    netlist=$(MUTANTS)/$*/synth.v hints=$(MUTANTS)/$*/stages work=$(MUTANTS)/$*/forward \
	    summary=$(MUTANTS)/$*/forward.summary > $(MUTANTS)/$*/forward.log 2>&1 || true
	if grep -qx 'result equal' $(MUTANTS)/$*/forward.summary 2>/dev/null; then \
	    timeout $$(($(MUTANT_BUDGET) + 60)) $(EQUIV_RUN) $(MUTANT_EQUIV_WORDS) \
	        "files=$$(cat $(MUTANTS)/$*/rtl/files.txt)" netlist=$(MUTANTS)/clean/synth.v \
	        hints=$(MUTANTS)/clean/stages work=$(MUTANTS)/$*/back summary=$(MUTANTS)/$*/back.summary \
	        > $(MUTANTS)/$*/back.log 2>&1 || true; \
	fi
	if grep -qx 'result undecided' $(MUTANTS)/$*/forward.summary 2>/dev/null; then \
	    read unit parameters < $(MUTANTS)/$*/rtl/unit.txt; \
	    timeout $$(($(MITER_BUDGET) + 60)) $(MITER_RUN) top=$$unit "parameters=$$parameters" \
	        "golden=$(RTL_FILES)" "candidate=$$(cat $(MUTANTS)/$*/rtl/files.txt)" "boxes=$(SRAM_LIBS)" \
	        models=$(MUTANT_MODELS) hold=scan_en=0 work=$(MUTANTS)/$*/unit budget=$(MITER_BUDGET) \
	        summary=$(MUTANTS)/$*/unit.summary > $(MUTANTS)/$*/unit.log 2>&1 || true; \
	fi
	@cat $(MUTANTS)/$*/*.summary 2>/dev/null | grep '^result' | tr '\n' ' ' | sed 's/^/mutant $*: /'; echo

# Every survivor must reach its verdict of mutants.toml, and every caught
# mutant, the bad inputs of the proof, must be found to differ
mutant-proofs: $(MUTANTS)/clean/synth.v
	$(MAKE) -k $(addprefix mutant-proof-,$(MUTANT_SURVIVORS) $(MUTANT_CAUGHT)) || true
	$(PYTHON) tests/mutants/judge_mutants.py --table $(MUTANT_TABLE) --folder $(MUTANTS) \
	    --numbers $(MUTANT_SURVIVORS) $(MUTANT_CAUGHT) --report $(MUTANTS)/mutant_proofs.rpt

mutant-bad-input: $(MUTANTS)/clean/synth.v
	$(MAKE) -k $(addprefix mutant-proof-,$(MUTANT_CAUGHT)) || true
	$(PYTHON) tests/mutants/judge_mutants.py --table $(MUTANT_TABLE) --folder $(MUTANTS) \
	    --numbers $(MUTANT_CAUGHT) --report $(MUTANTS)/bad_input.rpt
	@echo "the mutant proof finds every caught mutant to differ, as it must"

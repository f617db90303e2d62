# Synthesis (gatesyn) and equivalence (eqcheck) rules, included by the Makefile

# Ways per set: the RTL's default unless make is given WAYS=3 or WAYS=4
WAYS ?= $(shell sed -n 's/^.*parameter *int *WAYS *= *\([0-9][0-9]*\).*$$/\1/p' rtl/rqc.sv | head -n 1)

# Slow-corner Liberty. RVT comes first because the first file sets the units,
# and the RTL's clock gates and the SDC's port drivers are RVT cells. LVT and
# SLVT are free for synthesis to choose by timing. The macro comes last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl

EQCHECK_BUDGET_S ?= 3600
EQCHECK_RUN = GATESYN=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) tools/eqcheck/run.sh

.PHONY: synth equivalence equivalence-synth test-equivalence

synth: build/synth/rqc.v

# Synthesis reruns when the content of its inputs changes, not their dates:
# the stamp holds their hashes and is rewritten only when these differ.
build/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "WAYS=$(WAYS)"; echo $(SYNTH_LIBS); $(SYNTH) --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

build/synth/rqc.v: build/synth/inputs.sha256
	rm -rf $@ build/synth/stages
	@echo "synth: WAYS=$(WAYS), log in build/synth/synth.log"
	@SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(WAYS) build/synth $(SYNTH_LIBS) > build/synth/synth.log 2>&1 \
	    || { tail -n 40 build/synth/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-6]' build/synth/synth.log || true
	@cat build/synth/summary.txt

# The placed netlist, scan stitched, against the RTL
equivalence: build/pnr/3_place.v build/synth/rqc.v
	@$(EQCHECK_RUN) build/pnr/3_place.v build/synth/stages $(WAYS) build/eqcheck/place -- $(SYNTH_LIBS)

# The synthesized netlist against the RTL
equivalence-synth: build/synth/rqc.v
	@$(EQCHECK_RUN) build/synth/rqc.v build/synth/stages $(WAYS) build/eqcheck/synth -- $(SYNTH_LIBS)

# One inverter of the synthesized netlist turned into a buffer must be found
# (exit 1). Any other exit, a pass included, fails the test.
test-equivalence: build/synth/rqc.v
	@mkdir -p build/eqcheck; status=0; \
	$(EQCHECK_RUN) build/synth/rqc.v build/synth/stages $(WAYS) build/eqcheck/flipped_gate --flip-gate -- $(SYNTH_LIBS) \
	    > build/eqcheck/flipped_gate.log 2>&1 || status=$$?; \
	tail -n 5 build/eqcheck/flipped_gate.log; \
	if [ $$status -eq 1 ]; then \
	    echo "test-equivalence: the changed gate was found (exit 1), as expected"; \
	else \
	    echo "test-equivalence: FAILED, expected exit 1 from the check, got $$status"; exit 1; \
	fi

FORCE:

# Synthesis of a revision's source tree, by default B0's: the script and libraries of A0,
# with the RTL taken from B0_SRC/rtl. The script reads rtl/ and constraints/ from its
# working folder, so it runs in a folder that links both.
B0_SRC ?= build/b0/src
B0_SYNTH_DIR ?= build/b0/synth
# The functional constraints that synthesis reads; a speed grade names its own
B0_SYNTH_SDC ?= constraints/func.sdc

.PHONY: synth-b0 equivalence-b0-synth

synth-b0: $(B0_SYNTH_DIR)/rqc.v

$(B0_SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@ls $(B0_SRC)/rtl/*.sv > /dev/null 2>&1 || { echo "synth-b0: no RTL in $(B0_SRC)/rtl" >&2; exit 1; }
	@{ echo "WAYS=$(WAYS)"; echo $(SYNTH_LIBS); $(SYNTH) --version; \
	    cd $(B0_SRC) && sha256sum rtl/*.sv; cd $(CURDIR) && echo "SDC=$(B0_SYNTH_SDC)" && sha256sum constraints/*.sdc constraints/*/*.sdc tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(B0_SYNTH_DIR)/rqc.v: $(B0_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(B0_SYNTH_DIR)/stages $(B0_SYNTH_DIR)/work
	@mkdir -p $(B0_SYNTH_DIR)/work
	@ln -s $(abspath $(B0_SRC)/rtl) $(B0_SYNTH_DIR)/work/rtl
	@ln -s $(CURDIR)/constraints $(B0_SYNTH_DIR)/work/constraints
	@echo "synth-b0: WAYS=$(WAYS), RTL from $(B0_SRC)/rtl, log in $(B0_SYNTH_DIR)/synth.log"
	@cd $(B0_SYNTH_DIR)/work && SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(B0_SYNTH_SDC) $(SYNTH) $(CURDIR)/tools/synth.tcl $(WAYS) \
	    $(abspath $(B0_SYNTH_DIR)) $(SYNTH_LIBS) > $(abspath $(B0_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -n 40 $(abspath $(B0_SYNTH_DIR))/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-6]' $(B0_SYNTH_DIR)/synth.log || true
	@cat $(B0_SYNTH_DIR)/summary.txt

# The synthesized B0 netlist against the B0 RTL
equivalence-b0-synth: $(B0_SYNTH_DIR)/rqc.v
	@EQCHECK_RTL_DIR=$(B0_SRC)/rtl $(EQCHECK_RUN) $(B0_SYNTH_DIR)/rqc.v $(B0_SYNTH_DIR)/stages $(WAYS) \
	    build/eqcheck/b0_synth -- $(SYNTH_LIBS)

# Mutants of the RTL, each a patch in tests/cases/mutants, against the RTL itself. The
# index there gives the answer that each must get: a proof (exit 0) or a difference
# (exit 1). Any other exit, a time-out included, fails the target.
MUTANT_DIR = tests/cases/mutants
MUTANT_WORK ?= build/eqcheck/mutants
MUTANT_BUDGET_S ?= 900
MUTANT_RUN = GATESYN=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_BUDGET_S=$(MUTANT_BUDGET_S) tools/eqcheck/prove_mutant.sh

.PHONY: prove-mutants

prove-mutants:
	@mkdir -p $(MUTANT_WORK); passed=0; failed=0; \
	while read -r number expected rest; do \
	    case "$$number" in ''|'#'*) continue ;; esac; \
	    case "$$expected" in equivalent) want=0 ;; different) want=1 ;; \
	        *) echo "$$number: unknown answer '$$expected' in $(MUTANT_DIR)/index.txt"; failed=$$((failed + 1)); continue ;; esac; \
	    status=0; \
	    $(MUTANT_RUN) $(MUTANT_DIR)/$$number.patch $(WAYS) $(MUTANT_WORK)/$$number -- $(SYNTH_LIBS) \
	        < /dev/null > $(MUTANT_WORK)/$$number.log 2>&1 || status=$$?; \
	    if [ $$status -eq $$want ]; then \
	        echo "$$number: $$expected as expected (exit $$status)"; passed=$$((passed + 1)); \
	    else \
	        echo "$$number: FAILED, expected $$expected (exit $$want), got exit $$status: $$(grep -m1 'Verdict' $(MUTANT_WORK)/$$number.log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(MUTANT_DIR)/index.txt; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# A routed netlist against the RTL. eqcheck pairs no register under a clock gate copy of the
# tree (exit 2, "no relation between the registers was found", run 12), so the copies are
# merged into their gates first by scripts/merge_gate_copies.py, which refuses any copy whose
# inputs do not come from the original's sources.
.PHONY: equivalence-final
equivalence-final: gds build/synth/rqc.v
	@mkdir -p build/eqcheck
	@$(PYTHON) scripts/merge_gate_copies.py $(PNR_DIR)/6_final.v build/eqcheck/a0_final.merged.v $(MERGE_LIB_ARGS) \
	    > build/eqcheck/a0_final.merge.log || { cat build/eqcheck/a0_final.merge.log; exit 1; }
	@tail -n 1 build/eqcheck/a0_final.merge.log
	@$(EQCHECK_RUN) build/eqcheck/a0_final.merged.v build/synth/stages $(WAYS) build/eqcheck/a0_final -- $(SYNTH_LIBS)

# The B0 final netlist against the B0 RTL, copies merged as above, with the B0 synthesis as
# hints. The B0 synthesis maps the five hook flops onto another kind ($_SDFF_PP0_) than the
# A0 flops that the ECO keeps ($_DFF_P_), and with hints that name no instance of the netlist
# eqcheck found no relation between the registers (exit 2), so EQCHECK_LADDER_NAMES renames
# them in the hints' copy.
B0_EQCHECK_RUN = EQCHECK_RTL_DIR=$(B0_SRC)/rtl EQCHECK_LADDER_NAMES=1 $(EQCHECK_RUN)

.PHONY: test-b0-equivalence test-ladder-names
b0-equivalence: b0-final b0-synth
	@mkdir -p build/eqcheck
	@$(PYTHON) scripts/merge_gate_copies.py $(B0_LAYOUT_DIR)/6_final.v build/eqcheck/b0_final.merged.v $(MERGE_LIB_ARGS) \
	    > build/eqcheck/b0_final.merge.log || { cat build/eqcheck/b0_final.merge.log; exit 1; }
	@tail -n 1 build/eqcheck/b0_final.merge.log
	@$(B0_EQCHECK_RUN) build/eqcheck/b0_final.merged.v $(B0_SYNTH_DIR)/stages $(WAYS) build/eqcheck/b0_final -- $(SYNTH_LIBS)

# The same proof on the A0 final netlist, which lacks the B0 logic, must find the difference
# (exit 1). Any other exit, a pass included, fails the test.
test-b0-equivalence: gds b0-synth
	@mkdir -p build/eqcheck; status=0; \
	$(PYTHON) scripts/merge_gate_copies.py $(PNR_DIR)/6_final.v build/eqcheck/a0_final_vs_b0.merged.v $(MERGE_LIB_ARGS) \
	    > build/eqcheck/a0_final_vs_b0.merge.log || { cat build/eqcheck/a0_final_vs_b0.merge.log; exit 1; }; \
	$(B0_EQCHECK_RUN) build/eqcheck/a0_final_vs_b0.merged.v $(B0_SYNTH_DIR)/stages $(WAYS) build/eqcheck/a0_final_vs_b0 \
	    -- $(SYNTH_LIBS) > build/eqcheck/a0_final_vs_b0.log 2>&1 || status=$$?; \
	tail -n 3 build/eqcheck/a0_final_vs_b0.log; \
	if [ $$status -eq 1 ]; then \
	    echo "test-b0-equivalence: the A0 netlist differs from the B0 RTL (exit 1), as expected"; \
	else \
	    echo "test-b0-equivalence: FAILED, expected exit 1 from the check, got $$status"; exit 1; \
	fi

# The ladder renaming takes a kept register mapped to another kind and refuses one that the
# netlist lacks
test-ladder-names:
	@mkdir -p build/ladder; passed=0; failed=0; \
	for case in good:0:'1 renamed' bad:1:'without a unique instance'; do \
	    name=$${case%%:*}; rest=$${case#*:}; want=$${rest%%:*}; says=$${rest#*:}; status=0; \
	    cp tests/cases/ladder/$$name.txt build/ladder/$$name.txt; \
	    python3 tools/eqcheck/ladder_names.py build/ladder/$$name.txt tests/cases/ladder/netlist.v \
	        > build/ladder/$$name.log 2>&1 || status=$$?; \
	    if [ $$status -eq $$want ] && grep -q "$$says" build/ladder/$$name.log; then \
	        echo "$$name: exit $$status and '$$says', as expected"; passed=$$((passed + 1)); \
	    else \
	        echo "$$name: FAILED, expected exit $$want and '$$says', got exit $$status"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The 1.125 GHz speed grade (grade/fast.mk): its placed and final netlists against its own
# RTL, with its own synthesis as hints. The targets read what the grade's flow built and
# build nothing, so that they can run beside the grade's sign-off run.
FAST_EQCHECK_RUN = EQCHECK_RTL_DIR=$(FAST_SRC)/rtl $(EQCHECK_RUN)

.PHONY: fast-equivalence-place fast-equivalence
fast-equivalence-place:
	@$(FAST_EQCHECK_RUN) $(FAST_PNR_DIR)/3_place.v $(FAST_SYNTH_DIR)/stages $(WAYS) build/eqcheck/fast_place -- $(SYNTH_LIBS)

fast-equivalence:
	@mkdir -p build/eqcheck
	@$(PYTHON) scripts/merge_gate_copies.py $(FAST_PNR_DIR)/6_final.v build/eqcheck/fast_final.merged.v $(MERGE_LIB_ARGS) \
	    > build/eqcheck/fast_final.merge.log || { cat build/eqcheck/fast_final.merge.log; exit 1; }
	@tail -n 1 build/eqcheck/fast_final.merge.log
	@$(FAST_EQCHECK_RUN) build/eqcheck/fast_final.merged.v $(FAST_SYNTH_DIR)/stages $(WAYS) build/eqcheck/fast_final -- $(SYNTH_LIBS)

# Revision C0 (eco/c0.mk), as for the speed grade: its placed and final netlists against its
# own RTL, with its own synthesis as hints, reading what C0's flow built
C0_EQCHECK_RUN = EQCHECK_RTL_DIR=$(C0_SRC)/rtl $(EQCHECK_RUN)

.PHONY: c0-equivalence-place c0-equivalence
c0-equivalence-place:
	@$(C0_EQCHECK_RUN) $(C0_PNR_DIR)/3_place.v $(C0_SYNTH_DIR)/stages $(WAYS) build/eqcheck/c0_place -- $(SYNTH_LIBS)

c0-equivalence:
	@mkdir -p build/eqcheck
	@$(PYTHON) scripts/merge_gate_copies.py $(C0_PNR_DIR)/6_final.v build/eqcheck/c0_final.merged.v $(MERGE_LIB_ARGS) \
	    > build/eqcheck/c0_final.merge.log || { cat build/eqcheck/c0_final.merge.log; exit 1; }
	@tail -n 1 build/eqcheck/c0_final.merge.log
	@$(C0_EQCHECK_RUN) build/eqcheck/c0_final.merged.v $(C0_SYNTH_DIR)/stages $(WAYS) build/eqcheck/c0_final -- $(SYNTH_LIBS)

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

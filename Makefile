# rqc: synthesis, floorplan, power grid and placement

# make with no target builds the hand-off views of A0, B0, the 1.125 GHz grade and C0 (all)
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/synth.mk
include tools/sim.mk
include eco/b0.mk
include grade/fast.mk
include eco/c0.mk

PNR_DIR = build/pnr
# The netlist's make target, and a file of settings that a speed grade sets over the flow's
NETLIST_TARGET = synth
GRADE_SETTINGS =
PYTHON ?= python3
PNR_REPORTS = $(PNR_DIR)/reports
NETLIST = build/synth/rqc.v
FUNC_SDC = constraints/func.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc) $(wildcard $(dir $(FUNC_SDC))*.sdc))

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) \
    PNR_THREADS=$(PNR_THREADS) NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS)

FLOW_COMMON = flow/settings.tcl $(GRADE_SETTINGS) flow/setup.tcl flow/checks.tcl flow/path_classes.tcl $(SDC_FILES)
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/spares.tcl $(NETLIST)
PDN_INPUTS = $(FLOW_COMMON) flow/pdn.tcl $(PNR_DIR)/1_floorplan.key
PLACE_INPUTS = $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/vt_plan.tcl $(PNR_DIR)/2_pdn.key

# A stage runs again when the hash of its inputs differs from the one its last good run
# stored. Dates are not used, since a fresh checkout dates every file anew. Each stage's
# inputs include the previous stage's hash, so a change reruns every stage after it.
define run_stage
	@mkdir -p $(PNR_REPORTS)
	@key=$$({ $(PNR_VERSION); cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(PNR_DIR)/$(1).key ] && [ "$$(cat $(PNR_DIR)/$(1).key)" = "$$key" ] && [ -f $(PNR_DIR)/$(1).odb ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(PNR_DIR)/$(1).key; \
	    echo "$(1): running $(3)"; \
	    start=$$(date +%s); \
	    if $(FLOW_ENV) $(PNR_RUN) $(3) > $(PNR_DIR)/$(1).log 2>&1; then \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	        echo $$key > $(PNR_DIR)/$(1).key; \
	    else \
	        tail -n 30 $(PNR_DIR)/$(1).log; echo "$(1): FAILED, see $(PNR_DIR)/$(1).log"; exit 1; \
	    fi; \
	fi
endef

# Proofs of mutants 7 and 13 with SymbiYosys, outside CI (Mutants, sections Mutant 007 and
# Mutant 013): the miter of the replay queue entry gate, and the fill list of A0 and B0 that
# proves the fill-target assumption which check-fill-target asserts. The test targets plant
# faults that each part must be seen to fail on.
MUTANT_PROOF_DIR ?= build/mutant_proofs

.PHONY: check-entry-gate test-check-entry-gate check-fill-list test-check-fill-list
check-entry-gate:
	tests/cases/mutants/check_entry_gate.sh $(MUTANT_PROOF_DIR)/entry_gate

test-check-entry-gate:
	tests/cases/mutants/check_entry_gate.sh --break $(MUTANT_PROOF_DIR)/entry_gate_break

check-fill-list: b0-tree
	tests/cases/mutants/check_fill_list.sh $(B0_SRC)/rtl $(MUTANT_PROOF_DIR)/fill_list

test-check-fill-list: b0-tree
	tests/cases/mutants/check_fill_list.sh --break $(B0_SRC)/rtl $(MUTANT_PROOF_DIR)/fill_list_break

# The same proofs on the C0 RTL, with that of mutant 108 (the change of 106), as in Mutants,
# section Survivors of the C0 run. Every proof runs whatever the others gave.
C0_MUTANT_PROOFS = entry_gate plru_reset fill_list upd_valid

.PHONY: check-c0-mutant-proofs test-check-c0-mutant-proofs
check-c0-mutant-proofs: c0-tree
	@status=0; \
	for proof in $(C0_MUTANT_PROOFS); do \
	    tests/cases/mutants/check_$$proof.sh --rtl $(C0_SRC)/rtl $(MUTANT_PROOF_DIR)/c0/$$proof || status=1; \
	done; \
	exit $$status

test-check-c0-mutant-proofs: c0-tree
	@status=0; \
	for proof in $(C0_MUTANT_PROOFS); do \
	    tests/cases/mutants/check_$$proof.sh --break --rtl $(C0_SRC)/rtl $(MUTANT_PROOF_DIR)/c0/$${proof}_break || status=1; \
	done; \
	exit $$status

# Protocol models, outside CI (needs the Debian package rumur)
.PHONY: model model-variants
model:
	$(MAKE) -C model

model-variants:
	$(MAKE) -C model variants

# Everything that continuous integration runs; see scripts/ci.sh
.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: floorplan pdn place check-floorplan picture ci-flow test-flow-checks test-check-floorplan

floorplan: $(NETLIST_TARGET)
	$(call run_stage,1_floorplan,$(FLOORPLAN_INPUTS),flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,2_pdn,$(PDN_INPUTS),flow/pdn.tcl)

place: pdn
	$(call run_stage,3_place,$(PLACE_INPUTS),flow/place.tcl)
	@cat $(PNR_REPORTS)/3_place.rpt

$(PNR_DIR)/3_place.v $(PNR_DIR)/3_place.def: place ;

check-floorplan: $(PNR_DIR)/3_place.def
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def PLACED_DEF=$(PNR_DIR)/3_place.def \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl

picture: $(PNR_DIR)/3_place.def
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PNR_DIR)/3_place.def PICTURE_PNG=doc/images/rqc_placed.png \
	    $(OPENROAD_RUN) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }
	@ls -l doc/images/rqc_placed.png

ci-flow: place
	$(MAKE) equivalence
	$(MAKE) check-floorplan

# Each bad input in tests/cases/flow must stop the check that it is made for
FLOW_CHECK_CASES = unmatched_constraint unconstrained_endpoint overlapping_macro open_supply_pin unbuffered_input

test-flow-checks: place
	@failed=0; passed=0; \
	for case in $(FLOW_CHECK_CASES); do \
	    if $(FLOW_ENV) CHECK_CASE=$$case $(PNR_RUN) flow/check_case.tcl > $(PNR_DIR)/case_$$case.log 2>&1; then \
	        echo "$$case: the check passed a bad input"; failed=$$((failed + 1)); \
	    elif grep -q "^CASE FAILED AS EXPECTED" $(PNR_DIR)/case_$$case.log; then \
	        echo "$$case: stopped as expected: $$(grep -m1 '^CHECK:' $(PNR_DIR)/case_$$case.log)"; passed=$$((passed + 1)); \
	    else \
	        echo "$$case: the run failed without the check's message"; tail -n 5 $(PNR_DIR)/case_$$case.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

test-check-floorplan: $(PNR_DIR)/3_place.def
	sed -f tests/cases/flow/flipped_macro.sed $(PNR_DIR)/3_place.def > $(PNR_DIR)/flipped_macro.def
	@if FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def PLACED_DEF=$(PNR_DIR)/flipped_macro.def \
	        $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	        > $(PNR_DIR)/flipped_macro.log 2>&1; then \
	    echo "flipped_macro: the floorplan check passed a flipped macro"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q "orientation" $(PNR_DIR)/flipped_macro.log; then \
	    grep -m1 "orientation" $(PNR_DIR)/flipped_macro.log; echo "1 passed, 0 failed"; \
	else \
	    tail -n 5 $(PNR_DIR)/flipped_macro.log; echo "0 passed, 1 failed"; exit 1; \
	fi

# Clock tree, routing, ECO and the final database; GDS, hand-off views and sign-off

BACKEND_COMMON = $(FLOW_COMMON) flow/corners.tcl scripts/clock_report.tcl
CTS_INPUTS = $(BACKEND_COMMON) flow/cts.tcl $(PNR_DIR)/3_place.key
ROUTE_INPUTS = $(BACKEND_COMMON) flow/route.tcl $(PNR_DIR)/4_cts.key
ECO_INPUTS = $(BACKEND_COMMON) flow/eco.tcl $(PNR_DIR)/5_route.key
FINAL_INPUTS = $(BACKEND_COMMON) flow/finish.tcl $(PNR_DIR)/5_eco.key
GDS_INPUTS = flow/merge_gds.py flow/layout_picture.py $(PNR_DIR)/6_final.key
VIEWS_DIR = build/views
LAYOUT_PICTURE = doc/images/rqc_layout.png
VIEWS_INPUTS = $(BACKEND_COMMON) flow/views.tcl $(PNR_DIR)/6_final.key
SIGNOFF_CONFIG = signoff/rqc.toml
SIGNOFF_OUT = build/signoff/rqc
SIGNOFF_CORES = 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS =

# A step outside the layout database, run again when the hash of its inputs changes:
# name, inputs, output that must exist, command
define run_step
	@mkdir -p $(PNR_REPORTS)
	@key=$$({ echo '$(4)'; cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(PNR_DIR)/$(1).key ] && [ "$$(cat $(PNR_DIR)/$(1).key)" = "$$key" ] && [ -f $(3) ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(PNR_DIR)/$(1).key; \
	    echo "$(1): running"; \
	    start=$$(date +%s); \
	    if $(4) > $(PNR_DIR)/$(1).log 2>&1 && [ -f $(3) ]; then \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	        echo $$key > $(PNR_DIR)/$(1).key; \
	    else \
	        tail -n 30 $(PNR_DIR)/$(1).log; echo "$(1): FAILED, see $(PNR_DIR)/$(1).log"; exit 1; \
	    fi; \
	fi
endef

.PHONY: cts route eco final gds views views-commit signoff

cts: place
	$(call run_stage,4_cts,$(CTS_INPUTS),flow/cts.tcl)
	@cat $(PNR_REPORTS)/4_cts.rpt

route: cts
	$(call run_stage,5_route,$(ROUTE_INPUTS),flow/route.tcl)
	@cat $(PNR_REPORTS)/5_route.rpt

eco: route
	$(call run_stage,5_eco,$(ECO_INPUTS),flow/eco.tcl)
	@cat $(PNR_REPORTS)/5_eco.rpt

final: eco
	$(call run_stage,6_final,$(FINAL_INPUTS),flow/finish.tcl)
	@cat $(PNR_REPORTS)/6_final.rpt

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: final ;

gds: final
	$(call run_step,6_gds,$(GDS_INPUTS),$(PNR_DIR)/6_final.gds,$(KLAYOUT_RUN) -r flow/merge_gds.py \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd def_file=$(PNR_DIR)/6_final.def -rd gds=$(PNR_DIR)/6_final.gds)
	$(call run_step,6_picture,$(GDS_INPUTS),$(LAYOUT_PICTURE),$(KLAYOUT_RUN) -r flow/layout_picture.py \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd def_file=$(PNR_DIR)/6_final.def -rd png=$(LAYOUT_PICTURE))
	@ls -l $(PNR_DIR)/6_final.gds $(LAYOUT_PICTURE)

# Timing views are written one corner a session, since a session with several corners
# gives every view the slow corner's clock-to-output
VIEWS_TARGET = views
VIEWS_RUN = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(PNR_DIR)/6_final.odb VIEWS_TARGET=$(VIEWS_TARGET) \
    $(PNR_RUN) flow/views.tcl

views: gds
	@mkdir -p $(VIEWS_DIR)
	$(call run_step,7_views_slow,$(VIEWS_INPUTS),$(VIEWS_DIR)/rqc_slow.lib,VIEW_CORNER=slow $(VIEWS_RUN))
	$(call run_step,7_views_typical,$(VIEWS_INPUTS),$(VIEWS_DIR)/rqc_typical.lib,VIEW_CORNER=typical $(VIEWS_RUN))
	$(call run_step,7_views_fast,$(VIEWS_INPUTS),$(VIEWS_DIR)/rqc_fast.lib,VIEW_CORNER=fast $(VIEWS_RUN))
	cp $(PNR_DIR)/6_final.gds $(VIEWS_DIR)/rqc.gds
	@ls -l $(VIEWS_DIR)

# The hand-off views of every configuration: GDS, LEF, Liberty at three corners, netlist,
# SPEF and SDC per mode and corner, in build/views, build/b0_views, build/fast_views and
# build/c0_views
.PHONY: all
all: views b0-views fast-views c0-views

# The A0 abstract and timing models are committed under views/, and sign-off checks that
# they equal the built ones
COMMITTED_VIEWS = rqc.lef rqc_slow.lib rqc_typical.lib rqc_fast.lib

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# The whole sign-off of A0, B0, the 1.125 GHz speed grade and C0, with the project's own
# checks of each: scan shift and reset simulations, targets, the base-layer comparison of
# the A0 and B0 GDS files, the equivalence proofs of the four final netlists and the spare
# list. The A0 checks and proofs run beside the A0 sign-off run, the grade's beside the B0
# run, C0's beside the grade's run, and C0's run comes last: each sign-off run holds 11 to
# 13 GB in its main process alone, and two side by side with the checks ran the machine out
# of memory (runs 10, 11 and 12). Every part runs, and the target fails if any of them
# failed. The B0 and grade runs read their synthesis netlists (files.synth), so those are
# built first.
signoff: gds views b0-gds b0-views b0-synth fast-gds fast-views c0-gds c0-views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(PNR_DIR)/signoff.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory -k equivalence-final b0-equivalence test-b0-equivalence \
	    > $(B0_LAYOUT_DIR)/equivalence.log 2>&1 \
	    || { status=1; echo "equivalence-final, b0-equivalence, test-b0-equivalence: FAILED"; }; \
	grep -E ': exit [0-9]+ after|copies merged|renamed$$|^test-b0-equivalence' $(B0_LAYOUT_DIR)/equivalence.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$a0 || status=1; \
	echo "rqc:"; grep -E '^(FAIL|ERROR|SIGNOFF)|^ +(fail|error) ' $(PNR_DIR)/signoff.log; \
	$(SIGNOFF) run $(B0_CONFIG) -j $(SIGNOFF_CORES) --out $(B0_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(B0_LAYOUT_DIR)/signoff.log 2>&1 & b0=$$!; \
	$(MAKE) --no-print-directory fast-equivalence > $(FAST_PNR_DIR)/equivalence.log 2>&1 \
	    || { status=1; echo "fast-equivalence: FAILED"; }; \
	grep -E ': exit [0-9]+ after|copies merged' $(FAST_PNR_DIR)/equivalence.log; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	wait $$b0 || status=1; \
	echo "rqc_b0:"; grep -E '^(FAIL|ERROR|SIGNOFF)|^ +(fail|error) ' $(B0_LAYOUT_DIR)/signoff.log; \
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --out $(FAST_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(FAST_PNR_DIR)/signoff.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory c0-equivalence > $(C0_PNR_DIR)/equivalence.log 2>&1 \
	    || { status=1; echo "c0-equivalence: FAILED"; }; \
	grep -E ': exit [0-9]+ after|copies merged' $(C0_PNR_DIR)/equivalence.log; \
	$(MAKE) --no-print-directory c0-checks || status=1; \
	wait $$fast || status=1; \
	echo "rqc_fast:"; grep -E '^(FAIL|ERROR|SIGNOFF)|^ +(fail|error) ' $(FAST_PNR_DIR)/signoff.log; \
	$(SIGNOFF) run $(C0_CONFIG) -j $(SIGNOFF_CORES) --out $(C0_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(C0_PNR_DIR)/signoff.log 2>&1 || status=1; \
	echo "rqc_c0:"; grep -E '^(FAIL|ERROR|SIGNOFF)|^ +(fail|error) ' $(C0_PNR_DIR)/signoff.log; \
	if [ $$status -ne 0 ]; then \
	    echo "signoff: FAILED, see $(PNR_DIR)/signoff.log, $(B0_LAYOUT_DIR)/signoff.log, $(FAST_PNR_DIR)/signoff.log," \
	        "$(C0_PNR_DIR)/signoff.log"; \
	fi; \
	exit $$status

# The B0 half alone: its sign-off run and the checks that concern it
signoff-b0: gds b0-gds b0-views b0-synth
	@status=0; \
	$(MAKE) --no-print-directory b0-equivalence > $(B0_LAYOUT_DIR)/equivalence.log 2>&1 & proof=$$!; \
	$(SIGNOFF) run $(B0_CONFIG) -j $(SIGNOFF_CORES) --out $(B0_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(B0_LAYOUT_DIR)/signoff.log 2>&1 || status=1; \
	grep -E '^(FAIL|ERROR|SIGNOFF)|^ +(fail|error) ' $(B0_LAYOUT_DIR)/signoff.log; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	wait $$proof || { status=1; echo "b0-equivalence: FAILED"; }; tail -n 3 $(B0_LAYOUT_DIR)/equivalence.log; \
	exit $$status

# Own checks of the final layouts, each run whatever the others gave
.PHONY: own-checks b0-checks signoff-b0
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PNR_DIR)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(PNR_DIR)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck-rtl || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory test-check-targets || status=1; \
	$(MAKE) --no-print-directory test-merge-gate-copies || status=1; \
	$(MAKE) --no-print-directory test-ladder-names || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	exit $$status

b0-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(B0_LAYOUT_DIR)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(sort $(wildcard $(B0_SRC)/rtl/*.sv))" \
	    XCHECK_RTL_DIR=build/xcheck/b0_rtl || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(B0_LAYOUT_DIR)/6_final.v \
	    XCHECK_NETLIST_DIR=build/xcheck/b0_netlist || status=1; \
	$(MAKE) --no-print-directory b0-check-targets || status=1; \
	$(MAKE) --no-print-directory gds-compare || status=1; \
	$(MAKE) --no-print-directory test-gds-compare || status=1; \
	$(MAKE) --no-print-directory b0-spares || status=1; \
	$(MAKE) --no-print-directory b0-aging-check || status=1; \
	$(MAKE) --no-print-directory test-b0-aging-check || status=1; \
	exit $$status

# The clock gate copies of a routed netlist merged back into their gates, for the logic proof
# (scripts/merge_gate_copies.py states why the merge holds and checks that it does), and the
# script's test: a true copy must be merged, and so must a copy whose enable logic was rebuilt
# into the same function; a copy on another enable or clock must be refused, and a rebuilt
# enable whose cones start at more nets than the comparison takes on must be left undecided.
MERGE_LIB_ARGS = $(foreach lib,$(SYNTH_LIBS),--lib $(lib))

.PHONY: test-merge-gate-copies
test-merge-gate-copies:
	@mkdir -p build/gate_copies; passed=0; failed=0; \
	for case in good:0:'1 copies merged' bad_enable:1:'ENA differs' bad_clock:1:'clock from' \
	        remapped_enable:0:'proved u_icg_copy1: ENA is the same function' remapped_enable_wrong:1:'ENA differs' \
	        undecided:1:'not decided whether ENA'; do \
	    name=$${case%%:*}; rest=$${case#*:}; want=$${rest%%:*}; says=$${rest#*:}; status=0; \
	    input=$$name; options=; \
	    if [ $$name = undecided ]; then input=remapped_enable; options='--max-support 1'; fi; \
	    $(PYTHON) scripts/merge_gate_copies.py tests/cases/gate_copies/$$input.v build/gate_copies/$$name.v \
	        $(MERGE_LIB_ARGS) $$options > build/gate_copies/$$name.log 2>&1 || status=$$?; \
	    if [ $$status -eq $$want ] && grep -q "$$says" build/gate_copies/$$name.log; then \
	        echo "$$name: exit $$status and '$$says', as expected"; passed=$$((passed + 1)); \
	    else \
	        echo "$$name: FAILED, expected exit $$want and '$$says', got exit $$status"; \
	        tail -n 3 build/gate_copies/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Targets that the sign-off command does not measure: utilization, spare reach, SLVT share, clock figures
.PHONY: check-targets test-check-targets
check-targets:
	$(PYTHON) scripts/check_targets.py --reports $(PNR_DIR)/reports --netlist $(PNR_DIR)/6_final.v

# B0 keeps A0's floorplan and placement, so their reports serve, with B0's own clock report
# and final netlist
.PHONY: b0-check-targets
b0-check-targets:
	$(PYTHON) scripts/check_targets.py --reports $(PNR_DIR)/reports --clock-report $(B0_LAYOUT_DIR)/reports/b0_final_clock.rpt \
	    --netlist $(B0_LAYOUT_DIR)/6_final.v

# A netlist with two SLVT cells of three must fail the SLVT limit
test-check-targets:
	@if $(PYTHON) scripts/check_targets.py --reports $(PNR_DIR)/reports --netlist tests/cases/targets/slvt_heavy.v \
	        > $(PNR_DIR)/slvt_heavy.log 2>&1; then \
	    echo "slvt_heavy: the target check passed a bad netlist"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q "^FAIL: SLVT share" $(PNR_DIR)/slvt_heavy.log; then \
	    grep -m1 "^FAIL: SLVT share" $(PNR_DIR)/slvt_heavy.log; echo "1 passed, 0 failed"; \
	else \
	    tail -n 5 $(PNR_DIR)/slvt_heavy.log; echo "0 passed, 1 failed"; exit 1; \
	fi

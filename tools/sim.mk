# Simulation (poppy): scan shift through the stitched chains and the four-state reset check

SIM_THREADS = 4
SIM_SEED = 1
SIM_TIMEOUT_S = 300
SIM_RUN = timeout $(SIM_TIMEOUT_S) $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)

# A netlist runs on the kit's cell models without their timing. The models are written
# at run time for all three thresholds, since the kit has RVT ones only.
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify
ASAP7_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODEL = tb/models/fakeram7_64x256.sv
CELL_MODELS_RUN = python3 -B tests/scan/cell_models.py --kit $(ASAP7_CELL_MODELS)

SCAN_NETLIST ?= build/pnr/3_place.v
SCAN_DIR ?= build/scan/check
XCHECK_NETLIST ?= build/pnr/3_place.v
XCHECK_RTL ?= $(sort $(wildcard rtl/*.sv))
XCHECK_RTL_DIR ?= build/xcheck/rtl
XCHECK_NETLIST_DIR ?= build/xcheck/netlist
# The reset bench. A revision whose ID or registers read otherwise gives its own tree's copy.
XCHECK_TB ?= tests/xcheck/xcheck_tb.sv

.PHONY: scan-sim test-scan-sim xcheck-rtl xcheck-netlist test-xcheck

# Trace the chains of the netlist, then shift patterns through all of them
scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR); start=$$(date +%s); \
	$(CELL_MODELS_RUN) --netlist $(SCAN_NETLIST) $(SCAN_DIR)/cells.v || exit 1; \
	python3 -B tests/scan/trace_chains.py --models $(SCAN_DIR)/cells.v $(MACRO_MODEL) \
	    --header $(SCAN_DIR)/chains.svh --report $(SCAN_DIR)/chains.rpt $(SCAN_NETLIST) || exit 1; \
	status=0; \
	$(SIM_NETLIST_RUN) +incdir+$(SCAN_DIR) tests/scan/scan_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(MACRO_MODEL) \
	    --top scan_tb > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^(chain .*: |scan shift:|ERROR)' $(SCAN_DIR)/sim.log | head -n 60; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift: all 16 chains passed' $(SCAN_DIR)/sim.log; then \
	    tail -n 5 $(SCAN_DIR)/sim.log; echo "scan-sim: FAILED (exit $$status), see $(SCAN_DIR)/sim.log"; exit 1; \
	fi; \
	echo "scan-sim: passed on $(SCAN_NETLIST) in $$(( $$(date +%s) - start )) s"

# Each broken copy of the netlist must fail the scan check with the expected message: a cut
# chain in the trace, and a clock gate that is not forced on in the shift itself
SCAN_CASES = cut_chain gate_off
cut_chain_BREAK = --cut=7
cut_chain_MESSAGE = chain 7: broken after
gate_off_BREAK = --gate-off
gate_off_MESSAGE = of 16 chains failed

test-scan-sim: $(SCAN_NETLIST)
	@mkdir -p build/scan; failed=0; passed=0; \
	$(CELL_MODELS_RUN) build/scan/break_cells.v > /dev/null || exit 1; \
	for case in $(foreach name,$(SCAN_CASES),'$(name)|$($(name)_BREAK)|$($(name)_MESSAGE)'); do \
	    name=$${case%%|*}; rest=$${case#*|}; option=$${rest%%|*}; message=$${rest#*|}; \
	    python3 -B tests/scan/break_chain.py --models build/scan/break_cells.v $(MACRO_MODEL) $$option \
	        $(SCAN_NETLIST) build/scan/$$name/3_place.v || exit 1; \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim \
	            SCAN_NETLIST=build/scan/$$name/3_place.v SCAN_DIR=build/scan/$$name > build/scan/$$name.log 2>&1; then \
	        echo "$$name: the scan check passed a broken netlist"; failed=$$((failed + 1)); \
	    elif grep -q -- "$$message" build/scan/$$name.log; then \
	        echo "$$name: failed as expected: $$(grep -m1 -- "$$message" build/scan/$$name.log)"; passed=$$((passed + 1)); \
	    else \
	        echo "$$name: the scan check failed without the expected message"; tail -n 5 build/scan/$$name.log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Reset check on the RTL, with the macro and clock gate models
xcheck-rtl:
	@mkdir -p $(XCHECK_RTL_DIR); start=$$(date +%s); status=0; \
	$(SIM_RUN) $(if $(WAYS),+define+RQC_WAYS=$(WAYS)) $(XCHECK_TB) $(XCHECK_RTL) \
	    tb/models/icg_cell.sv $(MACRO_MODEL) --top xcheck_tb > $(XCHECK_RTL_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E 'unknown|statuses|ERROR|STATUS' $(XCHECK_RTL_DIR)/sim.log | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -q '^reset check: no unknown output after reset' $(XCHECK_RTL_DIR)/sim.log; then \
	    tail -n 5 $(XCHECK_RTL_DIR)/sim.log; echo "xcheck-rtl: FAILED (exit $$status), see $(XCHECK_RTL_DIR)/sim.log"; exit 1; \
	fi; \
	echo "xcheck-rtl: passed in $$(( $$(date +%s) - start )) s"

# Reset check on a netlist, from X in every register and macro
xcheck-netlist: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_NETLIST_DIR); start=$$(date +%s); status=0; \
	$(CELL_MODELS_RUN) --netlist $(XCHECK_NETLIST) $(XCHECK_NETLIST_DIR)/cells.v || exit 1; \
	$(SIM_NETLIST_RUN) $(XCHECK_TB) $(XCHECK_NETLIST) $(XCHECK_NETLIST_DIR)/cells.v $(MACRO_MODEL) \
	    --top xcheck_tb > $(XCHECK_NETLIST_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E 'unknown|statuses|ERROR|STATUS' $(XCHECK_NETLIST_DIR)/sim.log | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -q '^reset check: no unknown output after reset' $(XCHECK_NETLIST_DIR)/sim.log; then \
	    tail -n 5 $(XCHECK_NETLIST_DIR)/sim.log; echo "xcheck-netlist: FAILED (exit $$status), see $(XCHECK_NETLIST_DIR)/sim.log"; exit 1; \
	fi; \
	echo "xcheck-netlist: passed on $(XCHECK_NETLIST) in $$(( $$(date +%s) - start )) s"

# The RTL with the reset of the link buffer's valid register taken out must fail the check
test-xcheck:
	@mkdir -p build/xcheck/drop_reset; \
	python3 -B tests/xcheck/drop_reset.py --register link_valid_q --output build/xcheck/drop_reset/rtl $(XCHECK_RTL) || exit 1; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-rtl XCHECK_RTL_DIR=build/xcheck/drop_reset \
	        XCHECK_RTL="$(addprefix build/xcheck/drop_reset/rtl/,$(notdir $(XCHECK_RTL)))" \
	        > build/xcheck/drop_reset.log 2>&1; then \
	    echo "drop_reset: the reset check passed RTL without the reset of link_valid_q"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q 'ix_ctx_valid is unknown' build/xcheck/drop_reset.log; then \
	    echo "drop_reset: failed as expected: $$(grep -m1 'ix_ctx_valid is unknown' build/xcheck/drop_reset.log)"; \
	    echo "1 passed, 0 failed"; \
	else \
	    echo "drop_reset: the reset check failed without the expected message"; tail -n 5 build/xcheck/drop_reset.log; \
	    echo "0 passed, 1 failed"; exit 1; \
	fi

# Revision B0 bench with the step-priority checker bound into the design. The checker
# (tb/rqc_aging_check.sv of the B0 tree) reaches inside the design, which the sign-off bench
# must not do, so only this check compiles it. Every bench run must pass, and the checker must
# have seen a set flop in some run.
B0_AGING_DIR ?= build/b0_aging/check
B0_AGING_LIST = $(PYTHON) -B -c "import json, sys; d = json.load(open(sys.argv[1])); \
    print(' '.join(d['files'] + d['bench']['files'])) if sys.argv[2] == 'files' else [print(a) for a in d['bench']['plusargs']]"

define b0_aging_runs
	@mkdir -p $(2); rm -f $(2)/*.log; start=$$(date +%s); failed=0; runs=0; flagged=0; \
	files="$$($(B0_AGING_LIST) $(1)/design.json files)" && $(B0_AGING_LIST) $(1)/design.json runs > $(2)/runs.txt || exit 1; \
	[ -s $(2)/runs.txt ] && [ -f $(1)/tb/rqc_aging_check.sv ] || { echo "b0-aging-check: no runs or no checker in $(1)"; exit 1; }; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '__'); runs=$$((runs + 1)); status=0; \
	    $(SIM_RUN) --cache $(2)/cache $$files $(1)/$(MACRO_MODEL) $(1)/tb/models/icg_cell.sv $(1)/tb/rqc_aging_check.sv \
	        --top rqc_tb $$args > $(2)/$$name.log 2>&1 || status=$$?; \
	    set_cycles=$$(sed -n 's/.*step-priority flops set in \([0-9]*\) bank cycles.*/\1/p' $(2)/$$name.log | tail -n 1); \
	    flagged=$$((flagged + $${set_cycles:-0})); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/$$name.log && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	        echo "$$args: pass, flops set in $${set_cycles:-no} bank cycles"; \
	        sed -n 's/^rqc_aging_check: /    /p' $(2)/$$name.log; \
	    else \
	        echo "$$args: FAILED (exit $$status)"; grep -m 3 -E 'step aging:|ERROR|error' $(2)/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	done < $(2)/runs.txt; \
	if [ $$flagged -eq 0 ]; then echo "b0-aging-check: the checker saw no set flop, so it did not run"; failed=$$((failed + 1)); fi; \
	echo "b0-aging-check: $$((runs - failed)) of $$runs runs passed on $(1) in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]
endef

.PHONY: b0-aging-check test-b0-aging-check
b0-aging-check: b0-tree
	$(call b0_aging_runs,$(B0_SRC),$(B0_AGING_DIR))

# The B0 tree with the aging flop of the first B0 layout, which has no kept term, must fail:
# there a step can lose its bank to an update twice
B0_AGING_FIRST = build/b0_aging/first_layout
test-b0-aging-check:
	@$(PYTHON) scripts/b0_tree.py $(B0_AGING_FIRST)/src > /dev/null || exit 1; \
	perl -0pi -e 's/step_priority_q <= \(step_present & bank_update\)\s*\|[^;]*;/step_priority_q <= step_present & bank_update;/' \
	    $(B0_AGING_FIRST)/src/rtl/rqc_tag.sv; \
	grep -q 'step_priority_q <= step_present & bank_update;' $(B0_AGING_FIRST)/src/rtl/rqc_tag.sv || \
	    { echo "test-b0-aging-check: the kept term was not found in rqc_tag.sv"; exit 1; }; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory b0-aging-first > $(B0_AGING_FIRST).log 2>&1; then \
	    echo "first_layout: the aging check passed the aging flop without its kept term"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q 'lost its bank to an update a second time' $(B0_AGING_FIRST).log; then \
	    echo "first_layout: failed as expected: $$(grep -m1 'lost its bank to an update a second time' $(B0_AGING_FIRST).log)"; \
	    echo "1 passed, 0 failed"; \
	else \
	    echo "first_layout: the aging check failed without the expected message"; tail -n 5 $(B0_AGING_FIRST).log; \
	    echo "0 passed, 1 failed"; exit 1; \
	fi

.PHONY: b0-aging-first
b0-aging-first:
	$(call b0_aging_runs,$(B0_AGING_FIRST)/src,$(B0_AGING_FIRST)/check)

# The A0 and B0 benches with the fill-target checker bound into rqc_tag (tests/cases/mutants): the
# assumption under which check_plru_reset.sh proves mutant 13 unable to change an output.
# Every run must pass without a checker error, and the checker must have seen fills.
FILL_CHECK_DIR ?= build/fill_check
FILL_CHECKER = tests/cases/mutants/rqc_fill_target_check.sv
FILL_CHECK_LIST = $(PYTHON) -B -c "import json, sys; d = json.load(open(sys.argv[2])); \
    swap = lambda f: f if sys.argv[3] == '-' else f.replace('rtl/', sys.argv[3] + '/', 1); \
    print(' '.join([swap(f) for f in d['files']] + d['bench']['files'])) if sys.argv[1] == 'files' \
    else [print(a) for a in d['bench']['plusargs']]"

define fill_target_runs
	@mkdir -p $(2); rm -f $(2)/*.log; start=$$(date +%s); failed=0; runs=0; fills=0; \
	files="$$($(FILL_CHECK_LIST) files $(3) $(1))" && $(FILL_CHECK_LIST) runs $(3) $(1) > $(2)/runs.txt || exit 1; \
	[ -s $(2)/runs.txt ] && [ -f $(FILL_CHECKER) ] || { echo "check-fill-target: no runs or no checker"; exit 1; }; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '__'); runs=$$((runs + 1)); status=0; \
	    $(SIM_RUN) --cache $(2)/cache $$files $(MACRO_MODEL) tb/models/icg_cell.sv $(FILL_CHECKER) \
	        --top rqc_tb $$args > $(2)/$$name.log 2>&1 || status=$$?; \
	    report=$$(grep -m1 '^rqc_fill_target_check: [0-9]* fills checked' $(2)/$$name.log); \
	    seen=$$(echo "$$report" | sed -n 's/^rqc_fill_target_check: \([0-9]*\) fills.*/\1/p'); \
	    fills=$$((fills + $${seen:-0})); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/$$name.log && echo "$$report" | grep -q ', 0 wrote'; then \
	        echo "$$args: pass, $${seen:-no} fills checked"; \
	    else \
	        echo "$$args: FAILED (exit $$status)"; grep -m 3 -E 'rqc_fill_target_check|ERROR|error' $(2)/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	done < $(2)/runs.txt; \
	if [ $$fills -eq 0 ]; then echo "check-fill-target: the checker saw no fill, so it did not run"; failed=$$((failed + 1)); fi; \
	echo "check-fill-target: $$((runs - failed)) of $$runs runs passed on $(3)$(if $(filter-out -,$(1)), with $(1)) in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]
endef

.PHONY: check-fill-target test-check-fill-target fill-target-broken
check-fill-target: b0-tree
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fill-target-a0 || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fill-target-b0 || status=1; \
	exit $$status

.PHONY: fill-target-a0 fill-target-b0
fill-target-a0:
	$(call fill_target_runs,-,$(FILL_CHECK_DIR)/a0,design.json)

fill-target-b0:
	$(call fill_target_runs,-,$(FILL_CHECK_DIR)/b0,$(B0_SRC)/design.json)

# A copy of the RTL whose misses leave their way free must fail the checker with its message
FILL_BROKEN = $(FILL_CHECK_DIR)/broken
test-check-fill-target:
	@rm -rf $(FILL_BROKEN)/rtl; mkdir -p $(FILL_BROKEN); cp -r rtl $(FILL_BROKEN)/rtl; \
	sed -i 's/val_filling\[b\] = alloc_fill;/val_filling[b] = 1'"'"'b0;/' $(FILL_BROKEN)/rtl/rqc_tag.sv; \
	if cmp -s rtl/rqc_tag.sv $(FILL_BROKEN)/rtl/rqc_tag.sv; then \
	    echo "test-check-fill-target: the fault found nothing to change"; echo "0 passed, 1 failed"; exit 1; fi; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fill-target-broken > $(FILL_BROKEN).log 2>&1; then \
	    echo "broken: the fill-target check passed misses that leave their way free"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q 'which is not one filling way' $(FILL_BROKEN).log; then \
	    echo "broken: failed as expected: $$(grep -m1 'which is not one filling way' $(FILL_BROKEN).log)"; echo "1 passed, 0 failed"; \
	else \
	    echo "broken: the fill-target check failed without the expected message"; tail -n 5 $(FILL_BROKEN).log; \
	    echo "0 passed, 1 failed"; exit 1; \
	fi

fill-target-broken:
	$(call fill_target_runs,$(FILL_BROKEN)/rtl,$(FILL_BROKEN)/check,design.json)

# The C0 bench on the B0 RTL. B0 leaves open the waits that C0 bounds, so each run listed
# here must fail, and print each of its messages: RUN|MESSAGE;MESSAGE, with the run's
# plusargs less their plus signs. The B0-13 case (review_replay_same_bank) is not listed,
# because on B0 its fill is not written while the updates last, so no replay meets the
# proceed there.
C0_ON_B0 ?= build/c0_bench_on_b0
C0_ON_B0_PATCHES ?= eco/b0/rtl.patch eco/b0/tb.patch eco/c0/tb.patch
C0_ON_B0_RUNS = \
    'test=pinned|fill read of handle 0x[0-9a-f]* while the older miss;has waited 449 cycles for a way' \
    'test=evict_fill|fill read of handle 0x[0-9a-f]*, ready since its miss was looked up, waits behind a write request more than 2' \
    'test=hazards|a proceed behind 2 commits took 8 cycles, the limit is 7;no context for the proceed that waits for the fill' \
    'test=cases case=review_waiting_miss_starved.txt|fill read of handle 0x138 while the older miss of handle 0x038;miss of handle 0x038 has waited 449 cycles' \
    'test=cases case=review_fill_read_behind_victims.txt|fill read of handle 0x03f, ready since its miss was looked up, waits behind a write request more than 2' \
    'test=cases case=review_fill_write_beside_updates.txt|no context for the proceed that waits for the fill of handle 0x008' \
    'test=cases case=review_aging_behind_commits.txt|reached the link after 8 cycles' \
    'test=workload|APB read of 0x000 gave 0x52514301, expected 0x52514302'

.PHONY: test-c0-bench-on-b0
test-c0-bench-on-b0:
	@[ -f eco/c0/tb.patch ] || { echo "test-c0-bench-on-b0: eco/c0/tb.patch is missing"; exit 1; }; \
	mkdir -p $(C0_ON_B0); \
	$(PYTHON) scripts/b0_tree.py $(C0_ON_B0)/src $(foreach patch,$(C0_ON_B0_PATCHES),--patch $(patch)) \
	    > $(C0_ON_B0)/tree.log 2>&1 || { cat $(C0_ON_B0)/tree.log; exit 1; }; \
	mkdir -p $(C0_ON_B0)/check; rm -f $(C0_ON_B0)/check/*.log; passed=0; failed=0; \
	files="$$($(B0_AGING_LIST) $(C0_ON_B0)/src/design.json files)" || exit 1; \
	for entry in $(C0_ON_B0_RUNS); do \
	    args=$${entry%%|*}; messages=$${entry#*|}; name=$$(echo "$$args" | tr ' =' '__'); \
	    $(SIM_RUN) --cache $(C0_ON_B0)/cache $$files $(C0_ON_B0)/src/$(MACRO_MODEL) $(C0_ON_B0)/src/tb/models/icg_cell.sv \
	        --top rqc_tb $$(echo "+$$args" | sed 's/ / +/g') > $(C0_ON_B0)/check/$$name.log 2>&1; \
	    if ! grep -q '^BENCH FAIL' $(C0_ON_B0)/check/$$name.log; then \
	        echo "$$args: the C0 bench did not fail on the B0 RTL"; failed=$$((failed + 1)); continue; \
	    fi; \
	    while [ -n "$$messages" ]; do \
	        message=$${messages%%;*}; [ "$$message" = "$$messages" ] && messages= || messages=$${messages#*;}; \
	        if grep -q -- "$$message" $(C0_ON_B0)/check/$$name.log; then \
	            echo "$$args: failed as expected: $$(grep -m1 -- "$$message" $(C0_ON_B0)/check/$$name.log)"; passed=$$((passed + 1)); \
	        else \
	            echo "$$args: failed without '$$message'"; grep -m3 'ERROR' $(C0_ON_B0)/check/$$name.log; failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Revision C0 bench with the bound checkers of tests/bounds bound into the design. They reach
# inside the design, which the sign-off bench must not do, so only these targets compile
# them. Every run must pass with no bound exceeded, and each bound must have seen events in
# some run. A run's figures come from its summary line as NAME|WORST|EVENTS.
C0_BOUND_DIR ?= build/c0_bounds
C0_BOUND_CHECKERS = tests/bounds/rqc_c0_bounds_pkg.sv tests/bounds/rqc_c0_grant_check.sv tests/bounds/rqc_c0_wait_check.sv
C0_BOUND_NAMES = waiting miss|miss order|fill read|update|fill write|replay|lost step|lost step after a replay
C0_BOUND_FIGURES = sed -n 's/^rqc_c0_bounds: worst\/limit (events): \(.*\);.*/\1/p' | tr ',' '\n' | \
    sed -n -E 's/^ *([a-z ]*[a-z]) ([0-9]+)[^(]*\(([0-9]+).*/\1|\2|\3/p'

# Tree, log folder, checker files
define c0_bound_runs
	@mkdir -p $(2); rm -f $(2)/*.log $(2)/figures.txt; start=$$(date +%s); failed=0; runs=0; \
	files="$$($(B0_AGING_LIST) $(1)/design.json files)" && $(B0_AGING_LIST) $(1)/design.json runs > $(2)/runs.txt || exit 1; \
	[ -s $(2)/runs.txt ] || { echo "c0-bound-check: no runs in $(1)/design.json"; exit 1; }; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '__'); runs=$$((runs + 1)); status=0; \
	    $(SIM_RUN) --cache $(2)/cache $$files $(1)/$(MACRO_MODEL) $(1)/tb/models/icg_cell.sv $(3) \
	        --top rqc_tb $$args > $(2)/$$name.log 2>&1 || status=$$?; \
	    summary=$$(grep -m1 '^rqc_c0_bounds: worst' $(2)/$$name.log); \
	    grep '^rqc_c0_bounds: worst' $(2)/$$name.log | $(C0_BOUND_FIGURES) >> $(2)/figures.txt; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/$$name.log && ! grep -q 'BENCH FAIL' $(2)/$$name.log && \
	            echo "$$summary" | grep -q ', 0 failures$$'; then \
	        echo "$$args: pass"; \
	    else \
	        echo "$$args: FAILED (exit $$status)"; grep -m 8 -E 'rqc_c0_bounds: cycle|ERROR|BENCH FAIL' $(2)/$$name.log; \
	        failed=$$((failed + 1)); \
	    fi; \
	    echo "    $${summary:-no summary line from the checkers}"; \
	done < $(2)/runs.txt; \
	awk -F'|' -v names='$(C0_BOUND_NAMES)' ' \
	    { events[$$1] += $$3; if (!($$1 in worst) || $$2 + 0 > worst[$$1]) worst[$$1] = $$2 + 0 } \
	    END { missing = 0; count = split(names, list, "|"); \
	          for (i = 1; i <= count; i++) { name = list[i]; \
	              if (events[name] + 0 == 0) { printf "%s: no events in any run\n", name; missing++ } \
	              else printf "%s: worst %d in %d events\n", name, worst[name], events[name] } \
	          exit missing != 0 }' $(2)/figures.txt; unseen=$$?; \
	echo "c0-bound-check: $$((runs - failed)) of $$runs runs passed on $(1) in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$unseen -eq 0 ]
endef

.PHONY: c0-bound-check test-c0-bound-check
c0-bound-check: c0-tree
	$(call c0_bound_runs,$(C0_SRC),$(C0_BOUND_DIR)/check,$(C0_BOUND_CHECKERS))

# The checkers on the C0 bench with the B0 RTL, which leaves open the waits that C0 bounds,
# and on a C0 copy whose failed retries block their entries for good. Each listed run must
# fail with the checker's message: TREE|RUN|MESSAGE, with the run's plusargs less their plus
# signs. B0 keeps no list of waiting heads, so there every waiting head counts as the first
# of its set (RQC_BOUNDS_B0).
C0_BOUND_B0 = $(C0_BOUND_DIR)/on_b0
C0_BOUND_STUCK = $(C0_BOUND_DIR)/stuck_retry
C0_BOUND_CASES = \
    'on_b0|test=cases case=review_fill_write_beside_updates.txt|the fill write for bank [0-3] has lost its bank in 7 cycles running, the limit is 6' \
    'on_b0|test=reset_apb|B0-13: .* to an update (first in cycle [0-9]*), [1-9][0-9]* replays for bank [0-3] won the bank after that' \
    'on_b0|test=pinned|a new step of handle 0x061 took a way while the miss of handle 0x021' \
    'on_b0|test=evict_fill|a ready fill read has waited behind 3 victim write requests, the limit is 2' \
    'stuck_retry|test=pinned|the waiting miss of handle 0x021 (entry 0, cycle [0-9]*) has had a way of its set open in 449 counted cycles'

test-c0-bound-check:
	@mkdir -p $(C0_BOUND_B0) $(C0_BOUND_STUCK) $(C0_BOUND_DIR)/test; rm -f $(C0_BOUND_DIR)/test/*.log; \
	$(PYTHON) scripts/b0_tree.py $(C0_BOUND_B0)/src $(foreach patch,$(C0_ON_B0_PATCHES),--patch $(patch)) \
	    > $(C0_BOUND_B0)/tree.log 2>&1 || { cat $(C0_BOUND_B0)/tree.log; exit 1; }; \
	$(PYTHON) scripts/b0_tree.py $(C0_BOUND_STUCK)/src $(foreach patch,$(C0_PATCHES),--patch $(patch)) \
	    > $(C0_BOUND_STUCK)/tree.log 2>&1 || { cat $(C0_BOUND_STUCK)/tree.log; exit 1; }; \
	sed -i 's/^\(    assign retry_first *= \).*;/\11'"'"'b0;/' $(C0_BOUND_STUCK)/src/rtl/rqc_evict_fill.sv; \
	grep -q "assign retry_first *= 1'b0;" $(C0_BOUND_STUCK)/src/rtl/rqc_evict_fill.sv || \
	    { echo "test-c0-bound-check: the retry selection was not found in rqc_evict_fill.sv"; exit 1; }; \
	passed=0; failed=0; \
	for entry in $(C0_BOUND_CASES); do \
	    tree=$${entry%%|*}; rest=$${entry#*|}; args=$${rest%%|*}; message=$${rest#*|}; \
	    name=$$tree-$$(echo "$$args" | tr ' =' '__'); log=$(C0_BOUND_DIR)/test/$$name.log; \
	    defines=; [ $$tree = on_b0 ] && defines=+define+RQC_BOUNDS_B0; \
	    files="$$($(B0_AGING_LIST) $(C0_BOUND_DIR)/$$tree/src/design.json files)" || exit 1; \
	    $(SIM_RUN) --cache $(C0_BOUND_DIR)/$$tree/cache $$defines $$files $(C0_BOUND_DIR)/$$tree/src/$(MACRO_MODEL) \
	        $(C0_BOUND_DIR)/$$tree/src/tb/models/icg_cell.sv $(C0_BOUND_CHECKERS) \
	        --top rqc_tb $$(echo "+$$args" | sed 's/ / +/g') > $$log 2>&1; status=$$?; \
	    found=$$(grep -m1 -- "rqc_c0_bounds: cycle [0-9]*: .*$$message" $$log); \
	    if [ $$status -eq 0 ] && ! grep -q 'rqc_c0_bounds: cycle' $$log; then \
	        echo "$$tree $$args: the checkers passed"; failed=$$((failed + 1)); \
	    elif [ -n "$$found" ]; then \
	        echo "$$tree $$args: failed as expected: $${found#*rqc_c0_bounds: }"; passed=$$((passed + 1)); \
	    else \
	        echo "$$tree $$args: failed without '$$message'"; grep -m3 -E 'rqc_c0_bounds: cycle|ERROR' $$log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

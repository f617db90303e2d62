# Revision C0: B0's function with the C0 patches, laid out anew at 1.0 GHz from the A0 scripts
# and constraints, in the same outline and in build folders of its own

C0_SRC = build/c0/src
C0_SYNTH_DIR = build/c0/synth
C0_PNR_DIR = build/pnr_c0
C0_VIEWS_DIR = build/c0_views
C0_SDC = constraints/func.sdc
C0_CONFIG = signoff/rqc_c0.toml
C0_SIGNOFF_OUT = build/signoff/c0
C0_PICTURE = doc/images/rqc_c0_layout.png
C0_PATCHES = eco/b0/rtl.patch eco/b0/tb.patch $(wildcard eco/c0/rtl.patch) $(wildcard eco/c0/tb.patch)

# The Makefile's flow targets, run on C0's files. C0 has no settings of its own: the empty
# GRADE_SETTINGS keeps every stage on A0's floorplan, pins, grid, clock tree, scan and spares.
C0_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(C0_PNR_DIR) NETLIST=$(C0_SYNTH_DIR)/rqc.v \
    NETLIST_TARGET=c0-synth FUNC_SDC=$(C0_SDC) GRADE_SETTINGS= \
    VIEWS_DIR=$(C0_VIEWS_DIR) VIEWS_TARGET=c0-views LAYOUT_PICTURE=$(C0_PICTURE)

.PHONY: c0-tree c0-synth c0-place c0-cts c0-route c0-eco c0-final c0-gds c0-views

# Sources and design description
c0-tree:
	$(PYTHON) scripts/b0_tree.py $(C0_SRC) $(foreach patch,$(C0_PATCHES),--patch $(patch))

c0-synth: c0-tree
	@$(MAKE) --no-print-directory synth-b0 B0_SRC=$(C0_SRC) B0_SYNTH_DIR=$(C0_SYNTH_DIR) B0_SYNTH_SDC=$(C0_SDC)

# Layout
c0-place c0-cts c0-route c0-eco c0-final c0-gds c0-views:
	@$(C0_MAKE) $(patsubst c0-%,%,$@)

# Placement, placed-netlist equivalence and floorplan check
.PHONY: c0-ci-flow c0-check-floorplan
c0-ci-flow: c0-place
	@$(MAKE) --no-print-directory c0-equivalence-place
	@$(MAKE) --no-print-directory c0-check-floorplan

c0-check-floorplan:
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DEF=$(C0_PNR_DIR)/1_floorplan.def PLACED_DEF=$(C0_PNR_DIR)/3_place.def \
	    GRADE_SETTINGS= $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Committed abstract and timing views
.PHONY: c0-views-commit
c0-views-commit: c0-views
	@mkdir -p views/c0
	cp $(addprefix $(C0_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/c0/

# Bench and mutants through the sign-off command
.PHONY: c0-bench c0-mutants
c0-bench: c0-tree
	$(SIGNOFF) run $(C0_CONFIG) --only design,bench,coverage --out $(C0_SIGNOFF_OUT)_bench -v

c0-mutants: c0-tree
	$(SIGNOFF) run $(C0_CONFIG) --only mutants --out $(C0_SIGNOFF_OUT)_mutants

# Own checks of the final layout and of the C0 bench, each run whatever the others gave. The
# reset checks read the reset bench from the C0 tree, so that the C0 bench patch can give it
# C0's block ID. The bound checkers run in the twelve C0 runs, then must fail on the B0 RTL and
# on a C0 copy whose retries never go, and the C0 bench's listed cases must fail on B0.
C0_XCHECK_TB = $(C0_SRC)/tests/xcheck/xcheck_tb.sv

.PHONY: c0-checks
c0-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(C0_PNR_DIR)/6_final.v SCAN_DIR=build/scan/c0 || status=1; \
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(sort $(wildcard $(C0_SRC)/rtl/*.sv))" \
	    XCHECK_TB=$(C0_XCHECK_TB) XCHECK_RTL_DIR=build/xcheck/c0_rtl || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(C0_PNR_DIR)/6_final.v \
	    XCHECK_TB=$(C0_XCHECK_TB) XCHECK_NETLIST_DIR=build/xcheck/c0_netlist || status=1; \
	$(MAKE) --no-print-directory check-targets PNR_DIR=$(C0_PNR_DIR) || status=1; \
	$(MAKE) --no-print-directory -o c0-tree c0-bound-check || status=1; \
	$(MAKE) --no-print-directory test-c0-bound-check || status=1; \
	$(MAKE) --no-print-directory test-c0-bench-on-b0 || status=1; \
	exit $$status

# Sign-off run with the equivalence proof beside it, then the own checks
.PHONY: signoff-c0
signoff-c0: c0-gds c0-views
	@status=0; \
	$(MAKE) --no-print-directory c0-equivalence > $(C0_PNR_DIR)/equivalence.log 2>&1 & proof=$$!; \
	$(SIGNOFF) run $(C0_CONFIG) -j $(SIGNOFF_CORES) --out $(C0_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(C0_PNR_DIR)/signoff.log 2>&1 || status=1; \
	echo "rqc_c0:"; grep -E '^(FAIL|ERROR|SIGNOFF)|^ +(fail|error) ' $(C0_PNR_DIR)/signoff.log; \
	wait $$proof || { status=1; echo "c0-equivalence: FAILED"; }; \
	grep -E ': exit [0-9]+ after|copies merged' $(C0_PNR_DIR)/equivalence.log; \
	$(MAKE) --no-print-directory c0-checks || status=1; \
	exit $$status

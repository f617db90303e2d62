# The 1.125 GHz speed grade, rqc_fast: revision B0's function (with the grade's own timing
# patch, if any, applied after B0's) laid out from the same scripts as A0, in the same
# outline, at a core clock period of 888.8 ps, in build folders of its own

FAST_SRC = build/fast/src
FAST_SYNTH_DIR = build/fast/synth
FAST_PNR_DIR = build/pnr_fast
FAST_VIEWS_DIR = build/fast_views
FAST_SDC = constraints/fast/func.sdc
FAST_SETTINGS = grade/fast/settings.tcl
FAST_CONFIG = signoff/rqc_fast.toml
FAST_SIGNOFF_OUT = build/signoff/fast
FAST_PICTURE = doc/images/rqc_fast_layout.png
FAST_PERIOD_NS = 0.8888
FAST_PATCHES = eco/b0/rtl.patch eco/b0/tb.patch $(wildcard grade/fast/rtl.patch)

# The Makefile's flow targets, run on the speed grade's files
FAST_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(FAST_PNR_DIR) NETLIST=$(FAST_SYNTH_DIR)/rqc.v \
    NETLIST_TARGET=fast-synth FUNC_SDC=$(FAST_SDC) GRADE_SETTINGS=$(FAST_SETTINGS) \
    VIEWS_DIR=$(FAST_VIEWS_DIR) VIEWS_TARGET=fast-views LAYOUT_PICTURE=$(FAST_PICTURE)

.PHONY: fast-tree fast-synth fast-place fast-cts fast-route fast-eco fast-final fast-gds fast-views

# B0's sources with the grade's patches and its clock in the design description
fast-tree:
	$(PYTHON) scripts/b0_tree.py $(FAST_SRC) $(foreach patch,$(FAST_PATCHES),--patch $(patch)) \
	    --clock-period-ns $(FAST_PERIOD_NS)

fast-synth: fast-tree
	@$(MAKE) --no-print-directory synth-b0 B0_SRC=$(FAST_SRC) B0_SYNTH_DIR=$(FAST_SYNTH_DIR) B0_SYNTH_SDC=$(FAST_SDC)

fast-place fast-cts fast-route fast-eco fast-final fast-gds fast-views:
	@$(FAST_MAKE) $(patsubst fast-%,%,$@)

# Placement, the equivalence of the placed netlist with the grade's RTL, and the floorplan
# check, as ci-flow does for A0
.PHONY: fast-ci-flow fast-check-floorplan
fast-ci-flow: fast-place
	@$(MAKE) --no-print-directory fast-equivalence-place
	@$(MAKE) --no-print-directory fast-check-floorplan

fast-check-floorplan:
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DEF=$(FAST_PNR_DIR)/1_floorplan.def PLACED_DEF=$(FAST_PNR_DIR)/3_place.def \
	    GRADE_SETTINGS=$(FAST_SETTINGS) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The hand-off abstract and timing models are committed under views/fast/, and sign-off
# checks that they equal the built ones
.PHONY: fast-views-commit
fast-views-commit: fast-views
	@mkdir -p views/fast
	cp $(addprefix $(FAST_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/fast/

# The project's own checks of the grade's final layout, each run whatever the others gave:
# scan shift, the four-state reset of its RTL and netlist, and the targets (utilization,
# SLVT share, spare reach, clock figures). They read what the flow built.
.PHONY: fast-checks
fast-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FAST_PNR_DIR)/6_final.v SCAN_DIR=build/scan/fast || status=1; \
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(sort $(wildcard $(FAST_SRC)/rtl/*.sv))" \
	    XCHECK_RTL_DIR=build/xcheck/fast_rtl || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FAST_PNR_DIR)/6_final.v \
	    XCHECK_NETLIST_DIR=build/xcheck/fast_netlist || status=1; \
	$(MAKE) --no-print-directory check-targets PNR_DIR=$(FAST_PNR_DIR) || status=1; \
	exit $$status

# The grade's sign-off run, its equivalence proof beside it, then its own checks
.PHONY: signoff-fast
signoff-fast: fast-gds fast-views
	@status=0; \
	$(MAKE) --no-print-directory fast-equivalence > $(FAST_PNR_DIR)/equivalence.log 2>&1 & proof=$$!; \
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --out $(FAST_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(FAST_PNR_DIR)/signoff.log 2>&1 || status=1; \
	echo "rqc_fast:"; grep -E '^(FAIL|ERROR|SIGNOFF)|^ +(fail|error) ' $(FAST_PNR_DIR)/signoff.log; \
	wait $$proof || { status=1; echo "fast-equivalence: FAILED"; }; \
	grep -E ': exit [0-9]+ after|copies merged' $(FAST_PNR_DIR)/equivalence.log; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

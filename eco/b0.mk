# Revision B0 sources and bench

B0_SRC = build/b0/src
B0_CONFIG = signoff/rqc_b0.toml
B0_SIGNOFF_OUT = build/signoff/b0

.PHONY: b0-tree b0-bench b0-mutants

# A0 sources with eco/b0/rtl.patch and eco/b0/tb.patch applied, and their design description
b0-tree:
	$(PYTHON) scripts/b0_tree.py $(B0_SRC)

b0-bench: b0-tree
	$(SIGNOFF) run $(B0_CONFIG) --only design,bench,coverage --out $(B0_SIGNOFF_OUT)_bench -v

b0-mutants: b0-tree
	$(SIGNOFF) run $(B0_CONFIG) --only mutants --out $(B0_SIGNOFF_OUT)_mutants

# End of the B0 source and bench block

# Revision B0 hand-off views, spare list and base-layer comparison with A0

B0_LAYOUT_DIR = build/pnr_b0
B0_VIEWS_DIR = build/b0_views
B0_SPARE_LIST = views/rqc_b0_spares.rst
GDS_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_COMPARE = $(PYTHON) scripts/gds_base_xor.py --layer-map $(GDS_LAYER_MAP) --threads 4

.PHONY: b0-views b0-spares gds-compare test-gds-compare

# One corner a session, as for A0
b0-views: $(B0_LAYOUT_DIR)/6_final.odb $(B0_LAYOUT_DIR)/6_final.gds
	@mkdir -p $(B0_VIEWS_DIR)
	@for corner in slow typical fast; do \
	    echo "b0-views: $$corner"; \
	    $(FLOW_ENV) RESULTS_DIR=$(B0_VIEWS_DIR) REPORTS_DIR=$(B0_VIEWS_DIR)/reports VIEWS_DIR=$(B0_VIEWS_DIR) \
	        VIEWS_DATABASE=$(B0_LAYOUT_DIR)/6_final.odb VIEWS_TARGET=b0-views VIEW_CORNER=$$corner \
	        $(PNR_RUN) flow/views.tcl > $(B0_VIEWS_DIR)/views_$$corner.log 2>&1 || \
	        { tail -n 30 $(B0_VIEWS_DIR)/views_$$corner.log; echo "b0-views: FAILED, see $(B0_VIEWS_DIR)/views_$$corner.log"; exit 1; }; \
	done
	cp $(B0_LAYOUT_DIR)/6_final.gds $(B0_VIEWS_DIR)/rqc.gds
	@ls -l $(B0_VIEWS_DIR)

# The spares of A0 are listed first, since a session reads one database
b0-spares: $(B0_LAYOUT_DIR)/6_final.odb final
	@mkdir -p $(B0_VIEWS_DIR)
	SPARE_DATABASE=$(PNR_DIR)/6_final.odb SPARE_DUMP=$(B0_VIEWS_DIR)/a0_spares.txt \
	    $(PNR_RUN) flow/spare_list.tcl > $(B0_VIEWS_DIR)/spares_a0.log 2>&1 || { tail -n 20 $(B0_VIEWS_DIR)/spares_a0.log; exit 1; }
	SPARE_DATABASE=$(B0_LAYOUT_DIR)/6_final.odb SPARE_REFERENCE=$(B0_VIEWS_DIR)/a0_spares.txt \
	    SPARE_REFERENCE_DATABASE=$(PNR_DIR)/6_final.odb SPARE_LIST=$(B0_SPARE_LIST) SPARE_TARGET=b0-spares \
	    SPARE_REVISION=B0 $(PNR_RUN) flow/spare_list.tcl > $(B0_VIEWS_DIR)/spares_b0.log 2>&1 || { tail -n 20 $(B0_VIEWS_DIR)/spares_b0.log; exit 1; }
	@grep "^spare_list:" $(B0_VIEWS_DIR)/spares_b0.log

# B0 is a metal-only change, so every layer but M1 to M7 and their vias must match A0.
# Sign-off waits for this comparison, because a B0 that touched a base layer is not B0.
gds-compare: gds $(B0_LAYOUT_DIR)/6_final.gds
	@mkdir -p $(B0_VIEWS_DIR)
	@$(GDS_COMPARE) $(PNR_DIR)/6_final.gds $(B0_LAYOUT_DIR)/6_final.gds > $(B0_VIEWS_DIR)/gds_compare.log 2>&1; \
	status=$$?; cat $(B0_VIEWS_DIR)/gds_compare.log; exit $$status

# A copy of A0 with one square added on M8 must fail the comparison, and so must a missing
# file and a layer map without M3
test-gds-compare: gds
	@mkdir -p $(B0_VIEWS_DIR)/test
	@passed=0; failed=0; \
	$(GDS_COMPARE) $(PNR_DIR)/6_final.gds --plant M8 $(B0_VIEWS_DIR)/test/m8_square.gds > /dev/null || exit 1; \
	$(GDS_COMPARE) $(PNR_DIR)/6_final.gds $(B0_VIEWS_DIR)/test/m8_square.gds > $(B0_VIEWS_DIR)/test/m8_square.log 2>&1; \
	if [ $$? -eq 1 ] && awk '$$1 == "80/0" && $$5 > 0 {found = 1} END {exit !found}' $(B0_VIEWS_DIR)/test/m8_square.log; then \
	    echo "m8_square: failed as expected: $$(grep '^80/0' $(B0_VIEWS_DIR)/test/m8_square.log)"; passed=$$((passed + 1)); \
	else \
	    echo "m8_square: the comparison passed a square on M8"; failed=$$((failed + 1)); \
	fi; \
	$(GDS_COMPARE) $(PNR_DIR)/6_final.gds $(B0_VIEWS_DIR)/test/missing.gds > $(B0_VIEWS_DIR)/test/missing.log 2>&1; \
	if [ $$? -eq 2 ] && grep -q "no GDS file" $(B0_VIEWS_DIR)/test/missing.log; then \
	    echo "missing_file: failed as expected"; passed=$$((passed + 1)); \
	else \
	    echo "missing_file: the comparison ran without its second file"; failed=$$((failed + 1)); \
	fi; \
	sed "s/'M3 : 30\/0';//" $(GDS_LAYER_MAP) > $(B0_VIEWS_DIR)/test/no_m3.lyt; \
	$(PYTHON) scripts/gds_base_xor.py --layer-map $(B0_VIEWS_DIR)/test/no_m3.lyt $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.gds \
	    > $(B0_VIEWS_DIR)/test/no_m3.log 2>&1; \
	if [ $$? -eq 2 ] && grep -q "no entry for M3" $(B0_VIEWS_DIR)/test/no_m3.log; then \
	    echo "no_m3_entry: failed as expected"; passed=$$((passed + 1)); \
	else \
	    echo "no_m3_entry: the comparison ran without M3 in the layer map"; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# End of the B0 views block

# Revision B0 layout: synthesis of the B0 sources, the metal-only ECO on the A0 database, the
# final files, GDS and picture, and the equivalence of the B0 layout with the B0 RTL

B0_START = $(PNR_DIR)/6_final.odb
B0_REPORTS = $(B0_LAYOUT_DIR)/reports
B0_FLOW_ENV = $(FLOW_ENV) RESULTS_DIR=$(B0_LAYOUT_DIR) REPORTS_DIR=$(B0_REPORTS) B0_START=$(B0_START)
B0_ECO_INPUTS = $(BACKEND_COMMON) flow/b0_eco.tcl flow/b0_patch.tcl $(PNR_DIR)/6_final.key
B0_FINAL_INPUTS = $(BACKEND_COMMON) flow/b0_final.tcl $(B0_LAYOUT_DIR)/b0_eco.key
B0_GDS_INPUTS = flow/merge_gds.py flow/layout_picture.py $(B0_LAYOUT_DIR)/6_final.key
B0_PICTURE = doc/images/rqc_b0_layout.png

# As run_step, in the B0 folder: name, inputs, output that must exist, command
define b0_step
	@mkdir -p $(B0_REPORTS)
	@key=$$({ $(PNR_VERSION); echo '$(4)'; cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(B0_LAYOUT_DIR)/$(1).key ] && [ "$$(cat $(B0_LAYOUT_DIR)/$(1).key)" = "$$key" ] && [ -f $(3) ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(B0_LAYOUT_DIR)/$(1).key; \
	    echo "$(1): running"; \
	    start=$$(date +%s); \
	    if $(4) > $(B0_LAYOUT_DIR)/$(1).log 2>&1 && [ -f $(3) ]; then \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	        echo $$key > $(B0_LAYOUT_DIR)/$(1).key; \
	    else \
	        tail -n 30 $(B0_LAYOUT_DIR)/$(1).log; echo "$(1): FAILED, see $(B0_LAYOUT_DIR)/$(1).log"; exit 1; \
	    fi; \
	fi
endef

.PHONY: b0-synth b0-eco b0-final b0-gds b0-equivalence

b0-synth: b0-tree
	@$(MAKE) --no-print-directory synth-b0 B0_SRC=$(B0_SRC)

b0-eco: final
	$(call b0_step,b0_eco,$(B0_ECO_INPUTS),$(B0_LAYOUT_DIR)/b0_eco.odb,$(B0_FLOW_ENV) $(PNR_RUN) flow/b0_eco.tcl)
	@cat $(B0_REPORTS)/b0_eco.rpt

b0-final: b0-eco
	$(call b0_step,6_final,$(B0_FINAL_INPUTS),$(B0_LAYOUT_DIR)/6_final.odb,$(B0_FLOW_ENV) $(PNR_RUN) flow/b0_final.tcl)
	@cat $(B0_REPORTS)/b0_final.rpt

$(B0_LAYOUT_DIR)/6_final.odb $(B0_LAYOUT_DIR)/6_final.def $(B0_LAYOUT_DIR)/6_final.v: b0-final ;

b0-gds: b0-final
	$(call b0_step,6_gds,$(B0_GDS_INPUTS),$(B0_LAYOUT_DIR)/6_final.gds,$(KLAYOUT_RUN) -r flow/merge_gds.py \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd def_file=$(B0_LAYOUT_DIR)/6_final.def -rd gds=$(B0_LAYOUT_DIR)/6_final.gds)
	$(call b0_step,6_picture,$(B0_GDS_INPUTS),$(B0_PICTURE),$(KLAYOUT_RUN) -r flow/layout_picture.py \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd def_file=$(B0_LAYOUT_DIR)/6_final.def -rd png=$(B0_PICTURE))
	@ls -l $(B0_LAYOUT_DIR)/6_final.gds $(B0_PICTURE)

$(B0_LAYOUT_DIR)/6_final.gds: b0-gds ;

# The equivalence of the B0 final netlist with the B0 RTL is the target b0-equivalence of
# tools/synth.mk

# End of the B0 layout block

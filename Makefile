# Seginus-dma build

SHELL := /bin/bash
.DEFAULT_GOAL := help
DESIGN := seginus_dma
export FLOW_HOME ?= /opt/orfs/flow
# Prove the last netlist of the flow
EQ_NETLIST ?= build/$(DESIGN)/final.v
CONFIG := signoff/$(DESIGN).toml

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
-include model/model.mk
include scripts/checks.mk

.PHONY: help ci function early check-floorplan check-slack signoff clean

help:
	@echo "make ci         what CI runs: bench checks, flow through placement, early sign-off, equivalence, floorplan check"
	@echo "make function   sign-off function checks on the RTL (lock, design, bench)"
	@echo "make place      layout through placement"
	@echo "make finish     layout through detailed routing and the final views; make gds for the GDS"
	@echo "make model      protocol models (outside CI)"
	@echo "make signoff    layout to GDS and views, whole sign-off run and the own checks"
	@echo "make views      hand-off views: GDS, LEF, netlist, SPEF and Liberty per corner, SDC, pin order"

# Sign-off groups that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 10
function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) --out build/signoff/early

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS)

# Flow results against the pending list, after placement and on the routed design
REPORTS := build/$(DESIGN)/reports
check-slack: $(PLACE_DEF) $(FINAL_DEF)
	python3 scripts/check_slack.py --report $(PLACE_TIMING_REPORT) --pending signoff/pending --stage place
	python3 scripts/check_slack.py --report $(REPORTS)/groute_summary.rpt --count overflow_tracks \
		--report $(REPORTS)/final_timing.rpt --report $(REPORTS)/droute_summary.rpt \
		--count router_violations --count antenna_violations --pending signoff/pending --stage final

ci: function place early finish equivalence check-floorplan check-slack

# Rebuild to the GDS and the views, run the whole sign-off, then the own checks on its parasitics
signoff: finish gds views
	signoff run $(CONFIG) -j 8 --out build/signoff/whole
	$(MAKE) own-checks

clean:
	rm -rf build/$(DESIGN) build/signoff

# Hand-off views: GDS, abstract, netlist, parasitics and timing model per corner, constraints by mode
VIEW_DIR := build/$(DESIGN)/views
VIEW_CORNERS := SS FF
VIEW_SDC := $(VIEW_DIR)/$(DESIGN).model.sdc
.PHONY: views
views: $(FINAL_GDS) $(FINAL_DEF)
	@mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' constraints/$(DESIGN).func.sdc > $(VIEW_SDC)
	for corner in $(VIEW_CORNERS); do \
		$(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC) \
			$(PNR) flow/views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(FLOW_BUILD)/final.v $(VIEW_DIR)/
	cp constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc $(VIEW_DIR)/
	ls -l $(VIEW_DIR)

# Seginus-dma build

SHELL := /bin/bash
.DEFAULT_GOAL := help
DESIGN := seginus_dma
export FLOW_HOME ?= /opt/orfs/flow

# Level: the base, or the eight-window derivative (make w8-TARGET)
LEVEL ?= seginus_dma
ifeq ($(LEVEL),seginus_dma_w8)
include flow/seginus_dma_w8.mk
else ifneq ($(LEVEL),seginus_dma)
$(error unknown level $(LEVEL))
endif

# Prove the last netlist of the flow
EQ_NETLIST ?= build/$(DESIGN)/final.v
CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
-include model/model.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: help ci function early check-floorplan check-slack signoff clean

help:
	@echo "make ci         what CI runs: bench checks, both levels' layouts, early sign-off, equivalence, floorplan check"
	@echo "make function   sign-off function checks on the RTL (lock, design, bench)"
	@echo "make rtl-strict the RTL in a standard-strict compiler at three and eight windows; rtl-strict-cases must fail"
	@echo "make place      layout through placement"
	@echo "make finish     layout through detailed routing and the final views; make gds for the GDS"
	@echo "make model      protocol models (outside CI)"
	@echo "make eco        kit-update ECO on the frozen database, its GDS and changed-instance report"
	@echo "make signoff    both levels to GDS and views, a whole sign-off run of each and the own checks"
	@echo "make views      hand-off views of both levels: GDS, LEF, netlist, SPEF and Liberty per corner, SDC, pin order"
	@echo "make base-compare  the base netlist and both base DEFs against the recorded layout runs"
	@echo "make w8-TARGET  TARGET on the eight-window derivative seginus_dma_w8, such as w8-finish, w8-gds or"
	@echo "                w8-level-signoff (GDS, whole sign-off run and own checks)"

# Sign-off groups that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 10
function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS)

# Flow results against the pending list, after placement and on the routed design
REPORTS := $(FLOW_BUILD)/reports
check-slack: $(PLACE_DEF) $(FINAL_DEF)
	python3 scripts/check_slack.py --report $(PLACE_TIMING_REPORT) --pending signoff/pending --stage place $(CHECK_SLACK_LEVEL)
	python3 scripts/check_slack.py --report $(REPORTS)/groute_summary.rpt --count overflow_tracks \
		--report $(REPORTS)/final_timing.rpt --report $(REPORTS)/droute_summary.rpt \
		--count router_violations --count antenna_violations --pending signoff/pending --stage final $(CHECK_SLACK_LEVEL)

# Base levels against release 1.2: the synthesized netlist and both DEFs, bit for bit
# The base netlist and both base DEFs against the recorded layout runs; make base-md5 writes the record
BASE_MD5 := runs/base_layout.md5
BASE_FILES = $(SYNTH_OUT) $(FINAL_DEF) $(ECO_BUILD)/final.def
.PHONY: base-compare base-md5
base-compare: $(BASE_FILES)
	@echo "base-compare: the base levels against $(BASE_MD5)"
	@md5sum -c $(BASE_MD5)

base-md5: $(BASE_FILES)
	md5sum $(BASE_FILES) > $(BASE_MD5)

# Banned masters of the kit update in the level's routed layout
.PHONY: check-banned level-signoff
check-banned: THREADS = $(ECO_THREADS)
check-banned: $(ECO_KIT)/banned.txt $(FLOW_BUILD)/final.odb
	@echo "check-banned: $(FLOW_BUILD)/final.odb, log in $(FLOW_BUILD)/checks/banned.log"
	@$(call eco_banned_check,$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/checks)

# One level to the GDS, its whole sign-off run and its own checks with that run's parasitics
level-signoff: finish gds
	signoff run $(CONFIG) -j 8 --out $(SIGNOFF_OUT)/whole
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) own-checks check-banned check-floorplan

# Any target on the eight-window derivative
w8-%:
	$(MAKE) --no-print-directory LEVEL=seginus_dma_w8 $*

ci: rtl-strict rtl-strict-cases function egress-store egress-store-cases place early finish equivalence check-floorplan check-slack eco eco-equivalence eco-early eco-checks \
	base-compare w8-place w8-early w8-finish w8-equivalence w8-check-floorplan w8-check-slack

# ECO level: its netlist against the RTL, and its constraints and taps
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
.PHONY: eco-equivalence eco-early eco-own-checks
eco-equivalence: $(ECO_BUILD)/final.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_BUILD)/final.v

eco-early: $(ECO_BUILD)/final.def
	signoff run $(ECO_CONFIG) --early $(ECO_BUILD)/final.def --out build/signoff/early_eco

# Own checks of the frozen level on the ECO database, with the parasitics of its whole sign-off run.
# The ECO keeps the scan chains, so their report is the frozen level's.
ECO_SIGNOFF_SPEF := build/signoff/whole_eco/parasitics/SS.spef
eco-own-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(ECO_BUILD) CHECKS_WORK=$(CHECKS_BUILD)/eco \
		SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.rpt PLATFORM_DIR=$(ECO_PLATFORM) \
		POWER_SPEF=$(ECO_SIGNOFF_SPEF) SKEW_SPEF=$(ECO_SIGNOFF_SPEF)

# Rebuild both levels to the GDS and the views, run the whole sign-off of each, then the own checks on
# each with its parasitics
signoff: finish gds eco views
	signoff run $(CONFIG) -j 8 --out build/signoff/whole
	signoff run $(ECO_CONFIG) -j 8 --out build/signoff/whole_eco
	$(MAKE) own-checks
	$(MAKE) eco-checks eco-own-checks

clean:
	rm -rf build/$(DESIGN) build/signoff

# Hand-off views of a level: GDS, abstract, netlist, parasitics and timing model per corner, constraints
# by mode, pin order. The arguments are the level's build folder, its platform folder (the ECO's holds
# the updated RC) and its view folder.
VIEW_CORNERS := SS FF
define level_views
	@mkdir -p $(3)
	grep -v '^set_driving_cell' constraints/$(DESIGN).func.sdc > $(3)/$(DESIGN).model.sdc
	for corner in $(VIEW_CORNERS); do \
		PLATFORM_DIR=$(2) BUILD_DIR=$(1) NETLIST=$(1)/final.v SDC_FILE=$(FLOW_SDC) VIEW_DIR=$(3) \
			VIEW_CORNER=$$corner VIEW_SDC=$(3)/$(DESIGN).model.sdc \
			$(PNR) flow/views.tcl > $(3)/views_$$corner.log 2>&1 \
			|| { tail -20 $(3)/views_$$corner.log; exit 1; }; \
	done
	cp $(1)/final.gds $(1)/final.v $(3)/
	cp constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc $(3)/
	ls -l $(3)
endef

VIEW_DIR := build/$(DESIGN)/views
ECO_VIEW_DIR := $(ECO_BUILD)/views
.PHONY: views frozen-views eco-views
views: frozen-views eco-views
frozen-views: $(FINAL_GDS) $(FINAL_DEF)
	$(call level_views,$(FLOW_BUILD),$(PLATFORM_DIR),$(VIEW_DIR))
eco-views: $(ECO_BUILD)/final.gds $(ECO_PLATFORM)/setRC.tcl
	$(call level_views,$(ECO_BUILD),$(ECO_PLATFORM),$(ECO_VIEW_DIR))

# Kit update ECO

ECO_DESIGN := seginus_dma
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECO_OUT ?= build
ECO_KIT ?= $(ECO_OUT)/kit_update
ECO_BUILD ?= $(ECO_OUT)/$(ECO_DESIGN)_eco
ECO_START ?= build/$(ECO_DESIGN)/final.odb
ECO_THREADS ?= 4

# Kit as installed and as updated
ECO_STOCK_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
ECO_STOCK_RC := $(PLATFORM_DIR)/setRC.tcl
ECO_KIT_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)
ECO_PLATFORM := $(ECO_KIT)/platform
ECO_KIT_FILES := $(addprefix $(ECO_KIT)/,banned.txt swap.txt rcx_patterns.rules set_rc.tcl platform/setRC.tcl)
ECO_RULES ?= $(ECO_KIT)/rcx_patterns.rules
ECO_RC ?= $(ECO_KIT)/set_rc.tcl

ECO_START_SUM := $(ECO_BUILD)/start.sha256
ECO_CHECK_DIR ?= $(ECO_BUILD)/check_rc
ECO_COUNT_DIR := $(ECO_BUILD)/banned_count
ECO_MEASURE := $(ECO_BUILD)/measure
ECO_TCL := eco/common.tcl flow/settings.tcl tools/layout_hooks.tcl
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(ECO_START) SDC_FILE=constraints/$(ECO_DESIGN).func.sdc \
	ECO_START=$(ECO_START) ECO_THREADS=$(ECO_THREADS) ECO_STOCK_RULES=$(ECO_STOCK_RULES) ECO_STOCK_RC=$(ECO_STOCK_RC)

.PHONY: kit-update check-rc check-rc-cases banned-count eco-measure

kit-update: $(ECO_KIT_FILES)
check-rc: $(ECO_CHECK_DIR)/passed
banned-count: $(ECO_COUNT_DIR)/banned_count.rpt
	@cat $<
eco-measure: $(ECO_MEASURE)/measure.rpt
	@cat $<

# Hash the start layout once for all the stamps below
$(ECO_START_SUM): content-stamps $(ECO_START)
	$(call content_stamp, sha256sum $(ECO_START))

# Updated kit, derived from the installed one
$(ECO_KIT)/inputs.sha256: content-stamps
	$(call content_stamp, python3 --version; sha256sum eco/kit_update.py flow/settings.tcl $(ECO_STOCK_RULES) \
		$(ECO_STOCK_RC) $(ECO_KIT_LIBS))

$(ECO_KIT_FILES) &: $(ECO_KIT)/inputs.sha256
	@echo "kit-update: $(PLATFORM_DIR) into $(ECO_KIT)"
	@set -o pipefail; python3 eco/kit_update.py --platform $(PLATFORM_DIR) --settings flow/settings.tcl \
		--out $(ECO_KIT) | tee $(ECO_KIT)/kit_update.log

# Wire capacitance of single-tier nets, stock rules against updated ones
# Run the check on a rules file and a layer RC script into a folder
eco_check_rc = mkdir -p $(3) && $(ECO_ENV) BUILD_DIR=$(3) ECO_RULES=$(1) ECO_RC=$(2) ECO_WORK=$(3) \
	$(PNR) eco/check_rc.tcl > $(3)/check_rc.log 2>&1

$(ECO_CHECK_DIR)/inputs.sha256: content-stamps $(ECO_START_SUM) $(ECO_RULES) $(ECO_RC)
	$(call content_stamp, sha256sum eco/check_rc.tcl $(ECO_TCL) $(ECO_START_SUM) $(ECO_STOCK_RULES) $(ECO_STOCK_RC) \
		$(ECO_RULES) $(ECO_RC))

$(ECO_CHECK_DIR)/passed: THREADS = $(ECO_THREADS)
$(ECO_CHECK_DIR)/passed: $(ECO_CHECK_DIR)/inputs.sha256
	@rm -f $@
	@echo "check-rc: $(ECO_RULES) and $(ECO_RC) on $(ECO_START), log in $(ECO_CHECK_DIR)/check_rc.log"
	@$(call eco_check_rc,$(ECO_RULES),$(ECO_RC),$(ECO_CHECK_DIR)); status=$$?; \
		grep '^check-rc:' $(ECO_CHECK_DIR)/check_rc.log || tail -n 20 $(ECO_CHECK_DIR)/check_rc.log; \
		[ $$status -eq 0 ] && grep -q '^check-rc: PASS' $(ECO_CHECK_DIR)/check_rc.log
	@touch $@

# Kits that the check must refuse, each described by a case file
ECO_CASES := $(basename $(notdir $(wildcard tests/cases/kit_update/*.case)))

check-rc-cases: THREADS = $(ECO_THREADS)
check-rc-cases: $(ECO_KIT_FILES)
	@for case in $(ECO_CASES); do \
		file=tests/cases/kit_update/$$case.case; folder=$(ECO_BUILD)/cases/$$case; rm -rf $$folder; mkdir -p $$folder; \
		rules=$(ECO_RULES); rc=$(ECO_RC); \
		factors=$$(sed -n 's/^factors *= *//p' $$file); \
		if [ -n "$$factors" ]; then \
			python3 eco/kit_update.py --platform $(PLATFORM_DIR) --settings flow/settings.tcl --out $$folder/kit \
				--factors "$$factors" > $$folder/kit_update.log || { cat $$folder/kit_update.log; exit 1; }; \
			rules=$$folder/kit/rcx_patterns.rules; rc=$$folder/kit/set_rc.tcl; \
		fi; \
		grep -q '^rules *= *stock' $$file && rules=$(ECO_STOCK_RULES); \
		grep -q '^rc *= *stock' $$file && rc=$(ECO_STOCK_RC); \
		$(call eco_check_rc,$$rules,$$rc,$$folder) && grep -q '^check-rc: PASS' $$folder/check_rc.log \
			&& { echo "check-rc case $$case: passed a bad kit"; exit 1; }; \
		grep -E '^check-rc: .+ FAIL' $$folder/check_rc.log | head -n 3; \
		grep '^check-rc: FAIL' $$folder/check_rc.log || { echo "check-rc case $$case: no verdict"; exit 1; }; \
		echo "check-rc case $$case: failed as it must"; \
	done

# Banned masters in the start layout, with the swap table
$(ECO_COUNT_DIR)/inputs.sha256: content-stamps $(ECO_START_SUM) $(ECO_KIT_FILES)
	$(call content_stamp, sha256sum eco/banned_count.tcl $(ECO_TCL) $(ECO_START_SUM) $(ECO_KIT)/banned.txt \
		$(ECO_KIT)/swap.txt)

$(ECO_COUNT_DIR)/banned_count.rpt: THREADS = $(ECO_THREADS)
$(ECO_COUNT_DIR)/banned_count.rpt: $(ECO_COUNT_DIR)/inputs.sha256
	@echo "banned-count: $(ECO_START), log in $(ECO_COUNT_DIR)/banned_count.log"
	@$(ECO_ENV) ECO_BANNED=$(ECO_KIT)/banned.txt ECO_SWAP=$(ECO_KIT)/swap.txt ECO_REPORT=$@.new \
		$(PNR) eco/banned_count.tcl > $(ECO_COUNT_DIR)/banned_count.log 2>&1 \
		|| { grep 'FAIL' $(ECO_COUNT_DIR)/banned_count.log || tail -n 20 $(ECO_COUNT_DIR)/banned_count.log; exit 1; }
	@mv $@.new $@

# Timing runs of the start layout: the stock kit as the baseline, the updated kit with every banned instance
# swapped, and in functional mode each half of the update alone
ECO_RUNS := stock_func stock_shift updated_func updated_shift rules_only_func swap_only_func

# Define one run: kit, mode, rules, platform folder, swap table (none for no swap) and whether to keep the delays
define eco_run
$(ECO_MEASURE)/$(1)_$(2)/inputs.sha256: content-stamps $(ECO_START_SUM) $(3) $(4)/setRC.tcl $(filter-out none,$(5))
	$$(call content_stamp, sha256sum eco/measure.tcl $(ECO_TCL) constraints/$(ECO_DESIGN).$(2).sdc $(ECO_START_SUM) \
		$(3) $(4)/setRC.tcl $(filter-out none,$(5)))

$(ECO_MEASURE)/$(1)_$(2)/summary.tsv: THREADS = $(ECO_THREADS)
$(ECO_MEASURE)/$(1)_$(2)/summary.tsv: $(ECO_MEASURE)/$(1)_$(2)/inputs.sha256
	@echo "eco-measure: $(1) kit, $(2) mode, log in $(ECO_MEASURE)/$(1)_$(2)/measure.log"
	@rm -f $$@
	@$(ECO_ENV) PLATFORM_DIR=$(4) BUILD_DIR=$(ECO_MEASURE)/$(1)_$(2) SDC_FILE=constraints/$(ECO_DESIGN).$(2).sdc \
		ECO_RULES=$(3) ECO_SWAP=$(5) ECO_DELAYS=$(6) ECO_KIT_NAME=$(1) ECO_MODE=$(2) ECO_WORK=$(ECO_MEASURE)/$(1)_$(2) \
		$$(PNR) eco/measure.tcl > $(ECO_MEASURE)/$(1)_$(2)/measure.log 2>&1 \
		|| { grep 'FAIL' $(ECO_MEASURE)/$(1)_$(2)/measure.log || tail -n 20 $(ECO_MEASURE)/$(1)_$(2)/measure.log; \
		rm -f $$@; exit 1; }
	@grep '^measure: ' $(ECO_MEASURE)/$(1)_$(2)/measure.log | tail -n 1
endef

$(eval $(call eco_run,stock,func,$(ECO_STOCK_RULES),$(PLATFORM_DIR),none,1))
$(eval $(call eco_run,stock,shift,$(ECO_STOCK_RULES),$(PLATFORM_DIR),none,0))
$(eval $(call eco_run,updated,func,$(ECO_RULES),$(ECO_PLATFORM),$(ECO_KIT)/swap.txt,1))
$(eval $(call eco_run,updated,shift,$(ECO_RULES),$(ECO_PLATFORM),$(ECO_KIT)/swap.txt,0))
$(eval $(call eco_run,rules_only,func,$(ECO_RULES),$(ECO_PLATFORM),none,0))
$(eval $(call eco_run,swap_only,func,$(ECO_STOCK_RULES),$(PLATFORM_DIR),$(ECO_KIT)/swap.txt,0))

ECO_SUMMARIES := $(foreach run,$(ECO_RUNS),$(ECO_MEASURE)/$(run)/summary.tsv)

$(ECO_MEASURE)/report.sha256: content-stamps $(ECO_SUMMARIES)
	$(call content_stamp, sha256sum eco/measure_report.py $(ECO_SUMMARIES))

$(ECO_MEASURE)/measure.rpt: $(ECO_MEASURE)/report.sha256
	@echo "eco-measure: report of $(words $(ECO_RUNS)) runs in $@"
	@python3 eco/measure_report.py --runs $(ECO_MEASURE) --out $@.new > $(ECO_MEASURE)/report.log \
		|| { cat $(ECO_MEASURE)/report.log; exit 1; }
	@mv $@.new $@

# ECO stage on the frozen routed design: swap the banned cells, repair under the updated RC, route the changes
ECO_FROZEN_DEF ?= $(ECO_START:.odb=.def)
ECO_SETUP_MARGIN ?= 10
ECO_FINAL := $(addprefix $(ECO_BUILD)/,final.odb final.def final.v)
ECO_REPORTS := $(ECO_BUILD)/reports

.PHONY: eco eco-gds eco-changes

eco: $(ECO_FINAL) $(ECO_BUILD)/final.gds $(ECO_REPORTS)/changed_instances.rpt
eco-gds: $(ECO_BUILD)/final.gds
eco-changes: $(ECO_REPORTS)/changed_instances.rpt

$(ECO_BUILD)/eco.sha256: content-stamps $(ECO_START_SUM) $(ECO_KIT_FILES)
	$(call content_stamp, echo "setup margin $(ECO_SETUP_MARGIN)"; sha256sum eco/eco.tcl $(ECO_TCL) \
		constraints/$(ECO_DESIGN).func.sdc $(ECO_START_SUM) $(ECO_KIT)/banned.txt $(ECO_KIT)/swap.txt $(ECO_RULES) \
		$(ECO_RC))

$(ECO_FINAL) &: THREADS = $(ECO_THREADS)
$(ECO_FINAL) &: $(ECO_BUILD)/eco.sha256
	@mkdir -p $(ECO_BUILD)/logs $(ECO_REPORTS)
	@echo "eco: $(ECO_START) on the updated kit, log in $(ECO_BUILD)/logs/eco.log"
	@rm -f $(ECO_FINAL)
	@$(ECO_ENV) PLATFORM_DIR=$(ECO_PLATFORM) BUILD_DIR=$(ECO_BUILD) ECO_BANNED=$(ECO_KIT)/banned.txt \
		ECO_SWAP=$(ECO_KIT)/swap.txt ECO_RULES=$(ECO_RULES) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		$(PNR) eco/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
		|| { grep 'FAIL' $(ECO_BUILD)/logs/eco.log || tail -n 20 $(ECO_BUILD)/logs/eco.log; rm -f $(ECO_FINAL); exit 1; }
	@grep '^eco: ' $(ECO_BUILD)/logs/eco.log

# Stream the ECO layout with the cells' own layouts
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	@echo "eco-gds: $@, log in $(ECO_BUILD)/logs/gds.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) $(PYTHON_EXE) flow/gds.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_BUILD)/logs/gds.log

# Instances that the ECO added, removed, resized or moved, with the reason
$(ECO_REPORTS)/changed_instances.rpt: $(ECO_BUILD)/final.def $(ECO_FROZEN_DEF) eco/changed_instances.py \
		$(ECO_KIT)/banned.txt
	@echo "eco-changes: $(ECO_FROZEN_DEF) against $(ECO_BUILD)/final.def"
	@python3 eco/changed_instances.py --frozen $(ECO_FROZEN_DEF) --eco $(ECO_BUILD)/final.def \
		--banned $(ECO_KIT)/banned.txt --steps $(ECO_REPORTS)/eco_steps.tsv --out $@.new \
		|| { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '1,/^Counted/p' $@

# Own checks of the ECO level: no banned instance, and macros and supply wiring as frozen
ECO_CHECK_LAYOUT ?= $(ECO_BUILD)/final.odb
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_FROZEN_PARTS := $(ECO_CHECKS)/frozen.parts

.PHONY: eco-checks check-eco-banned check-eco-frozen check-eco-cases

eco-checks: check-eco-banned check-eco-frozen

# Run a check script on a layout into a log: script, layout, log, more variables
eco_run_check = mkdir -p $(dir $(3)) && $(ECO_ENV) BUILD_DIR=$(dir $(3)) ECO_LAYOUT=$(2) $(4) $(PNR) $(1) > $(3) 2>&1

# Check a layout for banned instances: layout, folder
eco_banned_check = { $(call eco_run_check,eco/check_banned.tcl,$(1),$(2)/banned.log,ECO_BANNED=$(ECO_KIT)/banned.txt); \
	status=$$?; grep '^check-banned:' $(2)/banned.log || tail -n 20 $(2)/banned.log; \
	[ $$status -eq 0 ] && grep -q '^check-banned: PASS' $(2)/banned.log; }

# Compare the macros and supply wiring of a layout with the frozen layout's: layout, folder
eco_frozen_check = { rm -f $(2)/layout.parts; \
	$(call eco_run_check,eco/frozen_parts.tcl,$(1),$(2)/layout_parts.log,ECO_PARTS=$(2)/layout.parts) \
		|| { grep 'FAIL' $(2)/layout_parts.log || tail -n 20 $(2)/layout_parts.log; false; } \
	&& grep '^frozen-parts:' $(2)/layout_parts.log \
	&& if diff $(ECO_FROZEN_PARTS) $(2)/layout.parts > $(2)/parts.diff; then \
		echo "check-frozen: PASS macros, supply wires, vias and pins equal to those of $(ECO_START)"; \
	else \
		grep '^[<>]' $(2)/parts.diff | head -n 4 | sed 's/^/check-frozen:   /'; \
		echo "check-frozen: FAIL $$(grep -c '^<' $(2)/parts.diff) frozen lines missing and" \
			"$$(grep -c '^>' $(2)/parts.diff) lines new in $(1), diff in $(2)/parts.diff"; \
		false; \
	fi; }

check-eco-banned: THREADS = $(ECO_THREADS)
check-eco-banned: $(ECO_KIT)/banned.txt
	@echo "check-eco-banned: $(ECO_CHECK_LAYOUT), log in $(ECO_CHECKS)/banned.log"
	@$(call eco_banned_check,$(ECO_CHECK_LAYOUT),$(ECO_CHECKS))

$(ECO_CHECKS)/frozen.sha256: content-stamps $(ECO_START_SUM)
	$(call content_stamp, sha256sum eco/frozen_parts.tcl eco/common.tcl $(ECO_START_SUM))

$(ECO_FROZEN_PARTS): THREADS = $(ECO_THREADS)
$(ECO_FROZEN_PARTS): $(ECO_CHECKS)/frozen.sha256
	@echo "check-eco-frozen: macros and supply wiring of $(ECO_START)"
	@$(call eco_run_check,eco/frozen_parts.tcl,$(ECO_START),$(ECO_CHECKS)/frozen_parts.log,ECO_PARTS=$@.new) \
		|| { grep 'FAIL' $(ECO_CHECKS)/frozen_parts.log || tail -n 20 $(ECO_CHECKS)/frozen_parts.log; exit 1; }
	@grep '^frozen-parts:' $(ECO_CHECKS)/frozen_parts.log
	@mv $@.new $@

check-eco-frozen: THREADS = $(ECO_THREADS)
check-eco-frozen: $(ECO_FROZEN_PARTS)
	@echo "check-eco-frozen: $(ECO_CHECK_LAYOUT) against $(ECO_START), log in $(ECO_CHECKS)/layout_parts.log"
	@$(call eco_frozen_check,$(ECO_CHECK_LAYOUT),$(ECO_CHECKS))

# Layouts that the checks must refuse, each described by a case file
ECO_CHECK_CASES := $(basename $(notdir $(wildcard tests/cases/eco/*.case)))

check-eco-cases: THREADS = $(ECO_THREADS)
check-eco-cases: $(ECO_FINAL) $(ECO_FROZEN_PARTS) $(ECO_KIT)/banned.txt
	@for case in $(ECO_CHECK_CASES); do \
		file=tests/cases/eco/$$case.case; folder=$(ECO_BUILD)/cases/eco_$$case; rm -rf $$folder; mkdir -p $$folder; \
		check=$$(sed -n 's/^check *= *//p' $$file); edit=$$(sed -n 's/^edit *= *//p' $$file); \
		layout=$(ECO_BUILD)/final.odb; grep -q '^layout *= *frozen' $$file && layout=$(ECO_START); \
		if [ -n "$$edit" ]; then \
			$(call eco_run_check,tests/cases/eco/break_layout.tcl,$$layout,$$folder/break.log,\
				ECO_CASE_EDIT=$$edit ECO_CASE_OUT=$$folder/layout.odb) || { tail -n 5 $$folder/break.log; exit 1; }; \
			grep '^break-layout:' $$folder/break.log | head -n 1; layout=$$folder/layout.odb; \
		fi; \
		echo "check-eco case $$case: $$check check on $$layout"; \
		case $$check in \
			banned) $(call eco_banned_check,$$layout,$$folder) > $$folder/check.log 2>&1;; \
			frozen) $(call eco_frozen_check,$$layout,$$folder) > $$folder/check.log 2>&1;; \
			*) echo "check-eco case $$case: unknown check '$$check'"; exit 1;; \
		esac && { cat $$folder/check.log; echo "check-eco case $$case: passed a bad layout"; exit 1; }; \
		grep -E 'FAIL|^check-(banned|frozen):   ' $$folder/check.log | tail -n 4; \
		grep -qE ': FAIL' $$folder/check.log || { cat $$folder/check.log; echo "check-eco case $$case: no verdict"; exit 1; }; \
		echo "check-eco case $$case: failed as it must"; \
		rm -f $$folder/layout.odb; \
	done

# Own checks

CHECKS_BUILD ?= build/checks
CHECKS_WORK ?= $(CHECKS_BUILD)/work
CHECKS_LAYOUT ?= $(FLOW_BUILD)
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECKS_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

# Latest layout: the routed netlist once it exists
CHECKS_NETLIST ?= $(firstword $(wildcard $(CHECKS_LAYOUT)/final.v) $(CHECKS_LAYOUT)/place.v)
CHECKS_DEF ?= $(firstword $(wildcard $(CHECKS_LAYOUT)/final.def) $(CHECKS_LAYOUT)/place.def)

.PHONY: scan-shift scan-shift-cases xprop xprop-cases egress-store egress-store-cases slvt slvt-cases idle-power \
	idle-power-cases port-skew port-skew-cases own-checks rtl-strict rtl-strict-cases

own-checks: scan-shift xprop slvt idle-power port-skew

# Macros of a level other than the base, as a source read ahead of the others; the base has none
LEVEL_DEFINES ?=
LEVEL_DEFINE_FILE := $(if $(LEVEL_DEFINES),$(CHECKS_BUILD)/level_defines.v)

$(CHECKS_BUILD)/level_defines.v: content-stamps
	$(call content_stamp, printf '`define %s %s\n' $(subst =, ,$(LEVEL_DEFINES)))

$(CHECKS_CELLS): scripts/scan_shift_cells.py
	python3 scripts/scan_shift_cells.py --models $(CHECKS_CELL_MODELS) --out $@

# Scan shift
SCAN_NETLIST ?= $(CHECKS_NETLIST)
SCAN_CHAINS ?= $(CHECKS_LAYOUT)/reports/scan_chains.rpt
SCAN_WORK ?= $(CHECKS_WORK)/scan_shift

scan-shift: $(CHECKS_CELLS) $(LEVEL_DEFINE_FILE)
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--cells $(CHECKS_CELLS) --macros $(LEVEL_DEFINE_FILE) $(CHECKS_MACRO_MODELS) --bench tb/own/scan_shift_tb.sv \
		--work $(SCAN_WORK) --sim "$(call SIM_SCAN,$(SCAN_WORK)/files.f,$(SCAN_WORK)/cache)" $(SCAN_ARGS)

# Broken netlist copies, which must fail; the second run holds the gates open, so that only the cut shows
SCAN_CASES := $(basename $(notdir $(wildcard tests/cases/scan_shift/*.case)))

scan-shift-cases: $(CHECKS_CELLS)
	@for case in $(SCAN_CASES); do \
		netlist=$(CHECKS_BUILD)/cases/scan_shift_$$case.v; mkdir -p $(CHECKS_BUILD)/cases; \
		python3 tests/cases/scan_shift/mutate.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
			--case tests/cases/scan_shift/$$case.case --out $$netlist || exit 1; \
		for mode in check diagnosis; do \
			args=; [ $$mode = diagnosis ] && args=--force-gates; \
			$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_NETLIST=$$netlist \
				SCAN_WORK=$(CHECKS_WORK)/scan_shift_$$case SCAN_ARGS=$$args > $(CHECKS_WORK)/scan_shift_$$case.$$mode.log 2>&1 \
				&& { echo "scan-shift case $$case ($$mode): passed a broken netlist"; exit 1; }; \
			grep -E 'trace: |FAIL|DIAGNOSIS' $(CHECKS_WORK)/scan_shift_$$case.$$mode.log | grep -v 'unknown [1-9]' | head -6; \
			echo "scan-shift case $$case ($$mode): failed as it must"; \
		done; \
	done

# Outputs after minimum resets, from an all-X start
XPROP_RTL ?= $(RTL_FILES)
XPROP_RTL_MODELS := $(sort $(wildcard tb/models/*.v))
XPROP_NETLIST ?= $(CHECKS_NETLIST)
XPROP_WORK ?= $(CHECKS_WORK)/xprop

xprop: $(CHECKS_CELLS) $(LEVEL_DEFINE_FILE)
	@python3 scripts/xprop.py --bench tb/own/xprop_tb.sv --work $(XPROP_WORK) \
		--rtl $(LEVEL_DEFINE_FILE) $(XPROP_RTL_MODELS) $(XPROP_RTL) \
		--sim-rtl "$(call SIM_XPROP_RTL,$(XPROP_WORK)/rtl/files.f,$(XPROP_WORK)/rtl/cache)" \
		$(if $(XPROP_NETLIST),--netlist $(LEVEL_DEFINE_FILE) $(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) $(XPROP_NETLIST) \
		--sim-netlist "$(call SIM_XPROP_NETLIST,$(XPROP_WORK)/netlist/files.f,$(XPROP_WORK)/netlist/cache)")

# RTL copies with one reset taken out, which must fail
XPROP_CASES := $(basename $(notdir $(wildcard tests/cases/xprop/*.case)))

xprop-cases:
	@for case in $(XPROP_CASES); do \
		copy=$(CHECKS_BUILD)/cases/xprop_$$case; rm -rf $$copy; mkdir -p $$copy/rtl; \
		cp $(XPROP_RTL) $$copy/rtl/; \
		python3 tests/cases/xprop/edit.py --case tests/cases/xprop/$$case.case --folder $$copy || exit 1; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop XPROP_NETLIST= \
			XPROP_RTL="$(addprefix $$copy/,$(XPROP_RTL))" XPROP_WORK=$(CHECKS_WORK)/xprop_$$case \
			> $(CHECKS_WORK)/xprop_$$case.log 2>&1 && { echo "xprop case $$case: passed a broken RTL"; exit 1; }; \
		grep -E ' [1-9][0-9]* unknown|FAIL' $(CHECKS_WORK)/xprop_$$case.log; \
		echo "xprop case $$case: failed as it must"; \
	done

# Egress stores: every line leaves once, in order, with the right header and data
EGRESS_RTL ?= $(addprefix rtl/,dma_clock_gate.v dma_secded_encode.v dma_secded_decode.v dma_egress_primary.v \
	dma_egress_alternate.v)
EGRESS_FILES = tb/models/ICGx2_ASAP7_75t_L.v $(EGRESS_RTL) tb/own/egress_store_tb.sv
EGRESS_WORK ?= $(CHECKS_BUILD)/egress_store
EGRESS_SEED ?= 1

# Every bench $error makes the simulation exit non-zero and the last line EGRESS STORE FAIL
egress-store:
	@mkdir -p $(EGRESS_WORK)
	@printf '%s\n' $(abspath $(EGRESS_FILES)) > $(EGRESS_WORK)/files.f
	@echo "egress-store: simulating $(words $(EGRESS_FILES)) files with seed $(EGRESS_SEED), log in $(EGRESS_WORK)/run.log"
	@start=$$(date +%s.%N); \
	$(call SIM_EGRESS,$(EGRESS_WORK)/files.f,$(EGRESS_WORK)/cache) +seed=$(EGRESS_SEED) > $(EGRESS_WORK)/run.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(primary|alternate)(:| phase . *: [0-9]+ cycles)' $(EGRESS_WORK)/run.log; \
	last=$$(grep -v '^- ' $(EGRESS_WORK)/run.log | grep -v '^$$' | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "EGRESS STORE PASS" ] && ! grep -q 'EGRESS STORE FAIL' $(EGRESS_WORK)/run.log; then \
		printf 'egress-store: PASS in %.1f s\n' $$seconds; \
	else \
		printf 'egress-store: FAIL with status %s in %.1f s, last line: %s\n' $$status $$seconds "$$last"; exit 1; \
	fi

# RTL copies with one store fault, which must fail
EGRESS_CASES := $(basename $(notdir $(wildcard tests/cases/egress_store/*.case)))

egress-store-cases:
	@for case in $(EGRESS_CASES); do \
		copy=$(CHECKS_BUILD)/egress_store_cases/$$case; rm -rf $$copy; mkdir -p $$copy/rtl; \
		cp $(EGRESS_RTL) $$copy/rtl/; \
		python3 tests/cases/xprop/edit.py --case tests/cases/egress_store/$$case.case --folder $$copy || exit 1; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) egress-store \
			EGRESS_RTL="$(addprefix $$copy/,$(EGRESS_RTL))" EGRESS_WORK=$$copy/work \
			> $$copy/run.log 2>&1 && { echo "egress-store case $$case: passed a broken RTL"; exit 1; }; \
		grep -h 'EGRESS STORE FAIL' $$copy/work/run.log \
			|| { echo "egress-store case $$case: the bench did not run"; tail -n 5 $$copy/run.log; exit 1; }; \
		echo "egress-store case $$case: failed as it must"; \
	done

# Standard-strict compile of the RTL at each window count. Synthesis only warns of a name used ahead of its
# declaration and the simulator accepts it, so Icarus Verilog in its SystemVerilog mode judges the RTL instead.
STRICT_RTL ?= $(RTL_FILES)
STRICT_WORK ?= $(CHECKS_WORK)/strict
STRICT_WINDOWS := 3 8

rtl-strict:
	@mkdir -p $(STRICT_WORK)
	@for windows in $(STRICT_WINDOWS); do \
		iverilog -g2012 -DDMA_WINDOWS=$$windows -s $(SYNTH_TOP) -o $(STRICT_WORK)/windows_$$windows.vvp \
			$(sort $(wildcard tb/models/*.v)) $(STRICT_RTL) > $(STRICT_WORK)/windows_$$windows.log 2>&1 \
			|| { cat $(STRICT_WORK)/windows_$$windows.log; echo "rtl-strict: FAIL at $$windows windows"; exit 1; }; \
		echo "rtl-strict: $(words $(STRICT_RTL)) files compiled at $$windows windows"; \
	done

# RTL copies that a strict compiler must refuse
STRICT_CASES := $(basename $(notdir $(wildcard tests/cases/strict/*.case)))

rtl-strict-cases:
	@for case in $(STRICT_CASES); do \
		copy=$(CHECKS_BUILD)/strict_cases/$$case; rm -rf $$copy; mkdir -p $$copy/rtl; \
		cp $(STRICT_RTL) $$copy/rtl/; \
		python3 tests/cases/xprop/edit.py --case tests/cases/strict/$$case.case --folder $$copy || exit 1; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rtl-strict \
			STRICT_RTL="$(addprefix $$copy/,$(STRICT_RTL))" STRICT_WORK=$$copy/work \
			> $$copy/run.log 2>&1 && { echo "rtl-strict case $$case: passed a broken RTL"; exit 1; }; \
		grep -h 'rtl-strict: FAIL' $$copy/run.log \
			|| { echo "rtl-strict case $$case: the compiler did not run"; tail -n 5 $$copy/run.log; exit 1; }; \
		echo "rtl-strict case $$case: failed as it must"; \
	done

# SLVT share
SLVT_DEF ?= $(CHECKS_DEF)

slvt:
	@python3 scripts/slvt_share.py --def $(SLVT_DEF)

slvt-cases:
	@for case in $(wildcard tests/cases/slvt_share/*.def); do \
		python3 scripts/slvt_share.py --def $$case && { echo "slvt case $$case: passed"; exit 1; }; \
		echo "slvt case $$case: failed as it must"; \
	done

# Idle power against full load
POWER_NETLIST ?= $(CHECKS_NETLIST)
POWER_DEF ?= $(CHECKS_DEF)
# Take the slow corner's parasitics of the last whole sign-off run when it exists
POWER_SPEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/whole/parasitics/SS.spef $(CHECKS_LAYOUT)/final.spef))
POWER_WORK ?= $(CHECKS_WORK)/idle_power
POWER_ENV := PLATFORM_DIR=$(FLOW_PLATFORM) NETLIST=$(POWER_NETLIST) SDC_FILE=$(FLOW_SDC)

idle-power: $(CHECKS_CELLS) $(LEVEL_DEFINE_FILE)
	@$(POWER_ENV) python3 scripts/idle_power.py --def $(POWER_DEF) --spef "$(POWER_SPEF)" --work $(POWER_WORK) \
		--files $(LEVEL_DEFINE_FILE) $(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) $(POWER_NETLIST) tb/dma_ref_model.sv tb/seginus_dma_tb.sv \
		tb/own/power_window.sv \
		--sim-bench "$(SIM_POWER_BENCH)" --sim-activity "$(SIM_POWER_ACTIVITY)" --analysis "$(POWER_ANALYSIS)"

idle-power-cases:
	@for case in $(wildcard tests/cases/idle_power/*.log); do \
		python3 scripts/idle_power.py --from-log $$case && { echo "idle-power case $$case: passed"; exit 1; }; \
		echo "idle-power case $$case: failed as it must"; \
	done

# Clock insertion delay and port register skew at the slow corner
SKEW_LAYOUT ?= $(firstword $(wildcard $(CHECKS_LAYOUT)/final.odb) $(CHECKS_LAYOUT)/6_place.odb)
# Take the slow corner's parasitics of the last whole sign-off run on a routed layout, as idle-power does
SKEW_SPEF ?= $(if $(wildcard $(CHECKS_LAYOUT)/final.odb),$(wildcard $(SIGNOFF_OUT)/whole/parasitics/SS.spef))
SKEW_WORK ?= $(CHECKS_WORK)/port_skew
LEVEL_LIMITS ?= signoff/$(FLOW_DESIGN).limits.toml
SKEW_LIMITS := --limits $(LEVEL_LIMITS)

port-skew:
	@PLATFORM_DIR=$(FLOW_PLATFORM) python3 scripts/port_skew.py --layout $(SKEW_LAYOUT) --spef "$(SKEW_SPEF)" \
		--sdc $(FLOW_SDC) --timer "$(PNR)" --threads $(THREADS) --report $(SKEW_WORK)/arrivals.rpt \
		$(SKEW_LIMITS) --pending signoff/pending

port-skew-cases:
	@for case in $(wildcard tests/cases/port_skew/*.rpt); do \
		python3 scripts/port_skew.py --from-report --report $$case $(SKEW_LIMITS) && { echo "port-skew case $$case: passed"; exit 1; }; \
		echo "port-skew case $$case: failed as it must"; \
	done

# Hold and port buffers by endpoint class, with the given parasitics or the flow's own extraction
HOLD_LAYOUT ?= $(FLOW_BUILD)/final.odb
HOLD_SPEF ?=
.PHONY: hold-breakdown
hold-breakdown:
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@$(FLOW_ENV) HOLD_THREADS=$(THREADS) HOLD_REPORT=$(FLOW_BUILD)/reports/hold_breakdown.rpt \
		HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_SPEF="$(HOLD_SPEF)" $(PNR) scripts/hold_breakdown.tcl \
		> $(FLOW_BUILD)/logs/hold_breakdown.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/hold_breakdown.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/hold_breakdown.rpt

# Hold measurement: the clock tree, global and detailed route stages again from the flow's placed database,
# with every repair traced (the hold cells each adds, with the slack its ends had before), the hold slack of
# every end after each stage, and the tables. MEASURE_SPEF adds sign-off's fast-corner parasitics of the
# same layout to the correlation. The traced stages must rebuild the flow's databases bit for bit.
MEASURE_BUILD ?= build/measure
MEASURE_SPEF ?= $(wildcard build/signoff/whole/parasitics/FF.spef)
MEASURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(MEASURE_BUILD) NETLIST=$(FLOW_NETLIST)
MEASURE_STAGES := cts:cts global_route:groute detail_route:droute
.PHONY: hold-measure
hold-measure: $(FLOW_BUILD)/6_place.odb $(FLOW_BUILD)/final.odb
	@rm -rf $(MEASURE_BUILD) && mkdir -p $(MEASURE_BUILD)/logs $(MEASURE_BUILD)/ends
	@cp $(FLOW_BUILD)/6_place.odb $(MEASURE_BUILD)/
	@for stage in $(MEASURE_STAGES); do script=$${stage%%:*}; name=$${stage##*:}; \
		echo "hold-measure: $$name traced, log in $(MEASURE_BUILD)/logs/$$name.log"; \
		$(MEASURE_ENV) SDC_FILE=$(FLOW_SDC) TRACE_STAGE=flow/$$script.tcl TRACE_OUT=$(MEASURE_BUILD)/trace_$$name.tsv \
			TRACE_ENDS=$(MEASURE_BUILD)/ends/$$name $(PNR) scripts/hold_trace.tcl > $(MEASURE_BUILD)/logs/$$name.log 2>&1 \
			|| { tail -n 20 $(MEASURE_BUILD)/logs/$$name.log; exit 1; }; \
	done
	@for pair in 7_cts 8_groute 9_route; do cmp -s $(MEASURE_BUILD)/$$pair.odb $(FLOW_BUILD)/$$pair.odb \
		|| { echo "hold-measure: the traced $$pair.odb differs from the flow's"; exit 1; }; done
	@for view in extract:extract $(if $(MEASURE_SPEF),signoff:$(MEASURE_SPEF)); do name=$${view%%:*}; \
		$(MEASURE_ENV) SDC_FILE=constraints/$(FLOW_DESIGN).shift.sdc ENDS_THREADS=$(THREADS) \
			ENDS_LAYOUT=$(FLOW_BUILD)/final.odb ENDS_PARASITICS=$${view#*:} ENDS_OUT=$(MEASURE_BUILD)/ends/final_$$name.tsv \
			$(PNR) scripts/hold_ends.tcl > $(MEASURE_BUILD)/logs/ends_$$name.log 2>&1 \
			|| { tail -n 20 $(MEASURE_BUILD)/logs/ends_$$name.log; exit 1; }; \
		grep '^hold_ends:' $(MEASURE_BUILD)/logs/ends_$$name.log; \
	done
	@set -o pipefail; python3 scripts/hold_trace_table.py cells --final $(FLOW_BUILD)/final.def \
		$(foreach stage,$(MEASURE_STAGES),--trace $(lastword $(subst :, ,$(stage)))=$(MEASURE_BUILD)/trace_$(lastword $(subst :, ,$(stage))).tsv) \
		| tee $(MEASURE_BUILD)/cells.txt
	@set -o pipefail; for first in groute_end droute_end final_extract; do \
		for second in final_extract $(if $(MEASURE_SPEF),final_signoff); do [ $$first = $$second ] && continue; \
			echo "== $$first -> $$second"; \
			python3 scripts/hold_trace_table.py compare $(MEASURE_BUILD)/ends/$$first.tsv $(MEASURE_BUILD)/ends/$$second.tsv \
				|| exit 1; \
		done; \
	done | tee $(MEASURE_BUILD)/compare.txt

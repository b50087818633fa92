# Testbench

TB_TOP := seginus_dma_tb
TB_BUILD ?= build/tb
TB_RUNS := tb/runs.txt
TB_PERIOD_NS ?= 0.888
TB_THREADS ?= 3
TB_RTL := $(sort $(wildcard rtl/*.v))
TB_MODELS := $(sort $(wildcard tb/models/*.v))
TB_SOURCES := tb/dma_ref_model.sv tb/seginus_dma_tb.sv
TB_FILES := $(TB_MODELS) $(TB_RTL) $(TB_SOURCES)
TB_BINARY := $(TB_BUILD)/verilator/$(TB_TOP)
TB_FILELIST := $(TB_BUILD)/sim/files.f

# Macros of the level, NAME or NAME=VALUE (DMA_WINDOWS=8 for seginus_dma_w8); none for the base
TB_DEFINES ?=
TB_DEFINES_STAMP := $(TB_BUILD)/defines.txt

VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: sim-verilator sim tb-defines

# Rewrite the stamp only when the macros change, so that a build folder never mixes two levels
tb-defines:

$(TB_DEFINES_STAMP): tb-defines
	@mkdir -p $(@D)
	@echo '$(TB_DEFINES)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Build the bench as the sign-off bench check does
$(TB_BINARY): $(TB_FILES) $(TB_DEFINES_STAMP)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -j $(TB_THREADS) $(addprefix -D,$(TB_DEFINES)) --top-module $(TB_TOP) -Mdir $(@D) -o $(TB_TOP) $(TB_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(TB_FILELIST): $(TB_FILES) $(TB_DEFINES_STAMP)
	mkdir -p $(@D)
	printf '%s\n' $(addprefix +define+,$(TB_DEFINES)) $(TB_FILES) > $@

# Run every entry of the run list; a run passes when its last bench line is BENCH PASS
define TB_CHECK_RUN
	name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	log=$(1)/$$name.log; \
	start=$$(date +%s.%N); \
	$(2) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | grep -v '^%' | grep -v '^$$' | tail -1); \
	figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ' -); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $$log; then \
		printf 'PASS  %-66s %6.2f s  %s\n' "$$name" $$seconds "$$figures"; \
	else \
		printf 'FAIL  %-66s %6.2f s  %s\n' "$$name" $$seconds "$$last"; failed=1; \
	fi;
endef

sim-verilator: $(TB_BINARY)
	@failed=0; \
	while read -r args; do \
		[ -z "$$args" ] && continue; \
		$(call TB_CHECK_RUN,$(TB_BUILD)/verilator,$(TB_BINARY) $$args +period_ns=$(TB_PERIOD_NS)) \
	done < $(TB_RUNS); \
	exit $$failed

# The simulator's own command line comes from SIM_BENCH in the tools fragment
sim: $(TB_FILELIST)
	@mkdir -p $(TB_BUILD)/sim; \
	failed=0; \
	while read -r args; do \
		[ -z "$$args" ] && continue; \
		seed=$$(echo $$args | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
		$(call TB_CHECK_RUN,$(TB_BUILD)/sim,$(call SIM_BENCH,$(TB_FILELIST),$(TB_TOP),$$seed,$(TB_BUILD)/sim/cache) $$args +period_ns=$(TB_PERIOD_NS)) \
	done < $(TB_RUNS); \
	exit $$failed

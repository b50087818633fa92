# Tool commands and the synthesis, count and equivalence targets

THREADS ?= 6

# Layout, simulation and pictures
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM = poppy
SIM_VERILATE = poppy verilate
# Bench run: file list, top, seed, cache folder
SIM_BENCH = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads 1 --cache $(4)
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
# Extraction of the routed layout, by the extractor that sign-off uses
EXTRACTOR = openroad -no_init -no_splash -exit -threads 4

# Design
SYNTH_TOP = seginus_dma
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow-corner libraries
# LVT comes first, so it sets the units and gives the flops. The SRAM views come last.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# Content stamps
# A stamp is written anew only when the content of its inputs changes, because build/ outlives checkouts and a
# checkout renews the times of unchanged files.
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth count eqcheck content-stamps
content-stamps:

# Synthesis
# A level other than the base names its folder, its defines, its layer RC script, its estimate's derate and
# the banned masters; the base gives none of these.
SYNTH_LEVEL ?= $(SYNTH_TOP)
SYNTH_DEFINES ?=
SYNTH_RC ?=
SYNTH_DERATE ?=
SYNTH_BANNED ?=
SYNTH_OPTIONS = $(if $(SYNTH_DEFINES),defines "$(SYNTH_DEFINES)") $(if $(SYNTH_RC),rc $(SYNTH_RC)) \
	$(if $(SYNTH_DERATE),derate $(SYNTH_DERATE)) $(if $(SYNTH_BANNED),banned $(SYNTH_BANNED))
SYNTH_DIR = build/$(SYNTH_LEVEL)/synth
SYNTH_OUT = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC = constraints/$(SYNTH_TOP).func.sdc

synth: $(SYNTH_OUT)

$(SYNTH_DIR)/inputs.sha256: content-stamps
	$(call content_stamp, gatesyn --version; sha256sum $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SRAM_LIBS) \
		$(SYNTH_RC) $(SYNTH_BANNED); echo '$(SYNTH_OPTIONS)')

$(SYNTH_OUT): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_RC) $(SYNTH_BANNED)
	@echo "synth: $(SYNTH_TOP) from $(words $(RTL_FILES)) files on $(THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/hints $@
	@gatesyn tools/synth.tcl threads $(THREADS) out $(SYNTH_DIR) top $(SYNTH_TOP) sdc $(SYNTH_SDC) \
		libs "$(SYNTH_LIBS) $(SRAM_LIBS)" rtl "$(RTL_FILES)" $(SYNTH_OPTIONS) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true

# Cell counts by unit
COUNT_NETLIST ?= $(SYNTH_OUT)
COUNT_DIR = $(SYNTH_DIR)/count

count: $(COUNT_DIR)/counts.txt
	@cat $<

$(COUNT_DIR)/inputs.sha256: content-stamps $(COUNT_NETLIST)
	$(call content_stamp, gatesyn --version; sha256sum $(COUNT_NETLIST) tools/count_cells.py)

$(COUNT_DIR)/counts.txt: $(COUNT_DIR)/inputs.sha256
	@echo "count: $(COUNT_NETLIST)"
	@gatesyn json $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --macro-lib ,$(SRAM_LIBS)) \
		--top $(SYNTH_TOP) -o $(COUNT_DIR)/netlist.json $(COUNT_NETLIST) > $(COUNT_DIR)/json.log 2>&1 \
		|| { cat $(COUNT_DIR)/json.log; exit 1; }
	@python3 tools/count_cells.py $(COUNT_DIR)/netlist.json --top $(SYNTH_TOP) > $@.new
	@mv $@.new $@

# Equivalence of the last netlist with the RTL
# The scan outputs are taken off both sides, because only layout connects them to the chains. eqcheck refuses
# paths through a symbolic link and inputs in its own folder, so it runs in the real folder with its inputs below.
EQ_NETLIST ?= $(SYNTH_OUT)
EQ_DIR = $(SYNTH_DIR)/eqcheck

eqcheck: $(EQ_DIR)/equivalent

$(SYNTH_DIR)/eqcheck.sha256: content-stamps $(SYNTH_OUT) $(EQ_NETLIST)
	$(call content_stamp, eqcheck --version; gatesyn --version; sha256sum $(RTL_FILES) $(SYNTH_OUT) $(EQ_NETLIST) tools/eqcheck.yaml tools/tools.mk; \
		echo '$(SYNTH_DEFINES)')

$(EQ_DIR)/equivalent: $(SYNTH_DIR)/eqcheck.sha256
	@echo "eqcheck: $(EQ_NETLIST) against the RTL, log in $(EQ_DIR)/run.log"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(SRAM_LIBS)) --remove-port scan_out --all-boxes \
		$(addprefix -D ,$(SYNTH_DEFINES)) \
		--findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(RTL_FILES) \
		> $(EQ_DIR)/reference.log 2>&1 || { cat $(EQ_DIR)/reference.log; exit 1; }
	@perl -0pe 's/,\s*scan_out\s*\)/)/ or s/([(,]\s*)scan_out\s*,\s*/$$1/; \
		s/^(\s*)output(\s+\[\d+:0\])?\s+scan_out;/$$1wire$$2 scan_out;/m' \
		$(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	@grep -qE '^[[:space:]]*wire[[:space:]]+\[15:0\][[:space:]]+scan_out;' $(EQ_DIR)/in/netlist.v \
		|| { echo "eqcheck: found no output scan_out in $(EQ_NETLIST)"; exit 1; }
	@cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	@sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBERTY@|$$(printf "'%s', " $(SYNTH_LIBS) $(SRAM_LIBS) | sed 's/, $$//')|" \
		tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && cd "$$(pwd -P)" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' run.log || tail -n 5 run.log; exit $$status; }
	@touch $@

# Installed tools
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck openroad verilator signoff; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $$(gatesyn --version | head -1); $$(laypnr -version 2>&1 | head -1); $$(poppy --version | head -1); $$(eqcheck --version 2>&1 | head -1)"

# Neutral name for the equivalence proof
.PHONY: equivalence
equivalence: eqcheck

# Own checks
# Netlist runs take a file list, a top and a cache folder. Cell timing is off, so every cell switches at once.
SIM_NETLIST = $(SIM) sim -nospecify -f $(1) --top $(2) --threads 1 --cache $(3)
SIM_SCAN = $(call SIM_NETLIST,$(1),scan_shift_tb,$(2))
SIM_XPROP_RTL = $(SIM) sim -f $(1) --top xprop_tb --threads 1 --cache $(2)
SIM_XPROP_NETLIST = $(call SIM_NETLIST,$(1),xprop_tb,$(2))
SIM_EGRESS = $(SIM) sim -f $(1) --top egress_store_tb --threads 1 --cache $(2)
# Power analysis of the idle-power check: the layout tool's power report on the routed layout
POWER_ANALYSIS ?= laypnr -exit -no_init -no_splash -threads 3
# Bench runs on the netlist for power; the script fills in the braced fields
SIM_POWER_BENCH = $(SIM) sim -nospecify -f {files} --top seginus_dma_tb --threads 1 --cache {cache}
SIM_POWER_ACTIVITY = $(SIM) sim -nospecify -f {files} --top power_window --threads 1 --cache {cache} \
	--activity {saif} --activity-scope power_window.bench.dut --activity-from {start_ps}

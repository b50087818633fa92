# Layout stages

FLOW_DESIGN := seginus_dma
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_NETLIST ?= $(SYNTH_OUT)
FLOW_SDC ?= constraints/$(FLOW_DESIGN).func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# A level other than the base may lay out on another platform folder, with settings and inputs of its own
FLOW_PLATFORM ?= $(PLATFORM_DIR)
LEVEL_SETTINGS ?=
LEVEL_BANNED ?=
FLOW_LEVEL_INPUTS ?=
# Python with the KLayout module, for the GDS merge and the pictures
PYTHON_EXE ?= python3

PLACE_DEF := $(FLOW_BUILD)/place.def
PLACE_NETLIST := $(FLOW_BUILD)/place.v
PLACE_PICTURE := $(FLOW_BUILD)/place.png
PLACE_TIMING_REPORT := $(FLOW_BUILD)/reports/place_timing.rpt
FINAL_DEF := $(FLOW_BUILD)/final.def
FINAL_GDS := $(FLOW_BUILD)/final.gds
FINAL_PICTURE := $(FLOW_BUILD)/final.png
CHECK_FLOORPLAN_ARGS := --def $(PLACE_DEF) --reports $(FLOW_BUILD)/reports --settings flow/settings.tcl \
	--lef-dir $(FLOW_PLATFORM)/lef

FLOW_ENV := PLATFORM_DIR=$(FLOW_PLATFORM) BUILD_DIR=$(FLOW_BUILD) NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	LEVEL_SETTINGS=$(LEVEL_SETTINGS) LEVEL_BANNED=$(LEVEL_BANNED)
FLOW_STAMPS := $(FLOW_BUILD)/stamps

.PHONY: floorplan pdn scanswap gplace stitch place picture cts groute droute route extract vtswap finish gds final-picture flow-force

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scanswap: $(FLOW_BUILD)/3_scanswap.odb
gplace: $(FLOW_BUILD)/4_gplace.odb
stitch: $(FLOW_BUILD)/5_stitch.odb
place: $(FLOW_BUILD)/6_place.odb $(PLACE_DEF)
picture: $(PLACE_PICTURE)
cts: $(FLOW_BUILD)/7_cts.odb
groute: $(FLOW_BUILD)/8_groute.odb
droute: $(FLOW_BUILD)/9_route.odb
route: droute
extract: $(FLOW_BUILD)/9_route.spef
vtswap: $(FLOW_BUILD)/10_vtswap.odb
finish: $(FLOW_BUILD)/final.odb $(FINAL_DEF)
gds: $(FINAL_GDS)
final-picture: $(FINAL_PICTURE)

# Inputs of each stage, by content
FLOW_INPUTS_floorplan := flow/floorplan.tcl flow/pins.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_NETLIST)
FLOW_INPUTS_pdn := flow/pdn.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_BUILD)/1_floorplan.odb
FLOW_INPUTS_scanswap := flow/scan_swap.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_BUILD)/2_pdn.odb
FLOW_INPUTS_gplace := flow/global_place.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_SDC) $(FLOW_BUILD)/3_scanswap.odb
FLOW_INPUTS_stitch := flow/scan_stitch.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_BUILD)/4_gplace.odb
FLOW_INPUTS_place := flow/place.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_SDC) $(FLOW_BUILD)/5_stitch.odb
FLOW_INPUTS_picture := flow/picture.tcl flow/settings.tcl tools/layout_hooks.tcl $(PLACE_DEF)
FLOW_INPUTS_cts := flow/cts.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_SDC) $(FLOW_BUILD)/6_place.odb
FLOW_INPUTS_groute := flow/global_route.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_SDC) $(FLOW_BUILD)/7_cts.odb
FLOW_INPUTS_droute := flow/detail_route.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_SDC) $(FLOW_BUILD)/8_groute.odb
FLOW_INPUTS_extract := flow/extract.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_BUILD)/9_route.def
FLOW_INPUTS_vtswap := flow/vt_swap.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_SDC) $(FLOW_BUILD)/9_route.odb \
	$(FLOW_BUILD)/9_route.spef
FLOW_INPUTS_finish := flow/finish.tcl flow/settings.tcl tools/layout_hooks.tcl $(FLOW_SDC) $(FLOW_BUILD)/10_vtswap.odb \
	$(FLOW_BUILD)/9_route.spef
FLOW_INPUTS_gds := flow/gds.py $(FINAL_DEF)
FLOW_INPUTS_final-picture := flow/picture.tcl flow/settings.tcl tools/layout_hooks.tcl $(FINAL_DEF)

# Rewrite a stage's stamp only when the checksums of its inputs change, so that make redoes
# the stage only then, whatever the files' times
$(FLOW_STAMPS)/%.sum: flow-force
	@mkdir -p $(@D)
	@md5sum $(FLOW_INPUTS_$*) $(FLOW_LEVEL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

flow-force: ;

# Run one stage, keeping its log
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "== $(1)"
	@$(FLOW_ENV) $(2) $(3) > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/logs/$(1).log; echo "$(1) failed, log in $(FLOW_BUILD)/logs/$(1).log"; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/$(1).log
endef

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_NETLIST)
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(call flow_stage,floorplan,$(PNR),flow/floorplan.tcl)

$(FLOW_STAMPS)/pdn.sum: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/2_pdn.odb: $(FLOW_STAMPS)/pdn.sum
	$(call flow_stage,pdn,$(PNR),flow/pdn.tcl)

$(FLOW_STAMPS)/scanswap.sum: $(FLOW_BUILD)/2_pdn.odb
$(FLOW_BUILD)/3_scanswap.odb: $(FLOW_STAMPS)/scanswap.sum
	$(call flow_stage,scanswap,$(PNR),flow/scan_swap.tcl)

$(FLOW_STAMPS)/gplace.sum: $(FLOW_BUILD)/3_scanswap.odb
$(FLOW_BUILD)/4_gplace.odb: $(FLOW_STAMPS)/gplace.sum
	$(call flow_stage,gplace,$(PNR),flow/global_place.tcl)

$(FLOW_STAMPS)/stitch.sum: $(FLOW_BUILD)/4_gplace.odb
$(FLOW_BUILD)/5_stitch.odb: $(FLOW_STAMPS)/stitch.sum
	$(call flow_stage,stitch,$(PNR),flow/scan_stitch.tcl)

$(FLOW_STAMPS)/place.sum: $(FLOW_BUILD)/5_stitch.odb
$(FLOW_BUILD)/6_place.odb $(PLACE_DEF) $(FLOW_BUILD)/place.v &: $(FLOW_STAMPS)/place.sum
	$(call flow_stage,place,$(PNR),flow/place.tcl)

$(FLOW_STAMPS)/picture.sum: $(PLACE_DEF)
$(PLACE_PICTURE): $(FLOW_STAMPS)/picture.sum
	$(call flow_stage,picture,QT_QPA_PLATFORM=offscreen $(VIEWER),flow/picture.tcl)

$(FLOW_STAMPS)/cts.sum: $(FLOW_BUILD)/6_place.odb
$(FLOW_BUILD)/7_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(call flow_stage,cts,$(PNR),flow/cts.tcl)

$(FLOW_STAMPS)/groute.sum: $(FLOW_BUILD)/7_cts.odb
$(FLOW_BUILD)/8_groute.odb: $(FLOW_STAMPS)/groute.sum
	$(call flow_stage,groute,$(PNR),flow/global_route.tcl)

$(FLOW_STAMPS)/droute.sum: $(FLOW_BUILD)/8_groute.odb
$(FLOW_BUILD)/9_route.odb $(FLOW_BUILD)/9_route.def &: $(FLOW_STAMPS)/droute.sum
	$(call flow_stage,droute,$(PNR),flow/detail_route.tcl)

# Parasitics of the routed layout from the extractor that sign-off uses
$(FLOW_STAMPS)/extract.sum: $(FLOW_BUILD)/9_route.def
$(FLOW_BUILD)/9_route.spef: $(FLOW_STAMPS)/extract.sum
	$(call flow_stage,extract,$(EXTRACTOR),flow/extract.tcl)

$(FLOW_STAMPS)/vtswap.sum: $(FLOW_BUILD)/9_route.odb $(FLOW_BUILD)/9_route.spef
$(FLOW_BUILD)/10_vtswap.odb: $(FLOW_STAMPS)/vtswap.sum
	$(call flow_stage,vtswap,$(PNR),flow/vt_swap.tcl)

$(FLOW_STAMPS)/finish.sum: $(FLOW_BUILD)/10_vtswap.odb $(FLOW_BUILD)/9_route.spef
$(FLOW_BUILD)/final.odb $(FINAL_DEF) $(FLOW_BUILD)/final.v &: $(FLOW_STAMPS)/finish.sum
	$(call flow_stage,finish,$(PNR),flow/finish.tcl)

# Stream the routed layout with the cells' own layouts
$(FLOW_STAMPS)/gds.sum: $(FINAL_DEF)
$(FINAL_GDS): $(FLOW_STAMPS)/gds.sum
	$(call flow_stage,gds,$(PYTHON_EXE),flow/gds.py)

$(FLOW_STAMPS)/final-picture.sum: $(FINAL_DEF)
$(FINAL_PICTURE): $(FLOW_STAMPS)/final-picture.sum
	$(call flow_stage,final-picture,PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(VIEWER),flow/picture.tcl)

# README picture: the routed floorplan, macros named and cells shaded by unit
LAYOUT_PICTURE ?= doc/images/layout.png
LAYOUT_RUN ?= route-k4
FLOW_INPUTS_layout-picture := flow/layout_picture.py $(FINAL_DEF)

.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE)

$(FLOW_STAMPS)/layout-picture.sum: $(FINAL_DEF)
$(LAYOUT_PICTURE): $(FLOW_STAMPS)/layout-picture.sum
	$(call flow_stage,layout-picture,$(PYTHON_EXE),flow/layout_picture.py --def $(FINAL_DEF) --out $@ --width 400 --caption "run $(LAYOUT_RUN)")

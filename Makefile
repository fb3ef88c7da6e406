# Mangaia-QEP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := qep
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
SDC_FUNC ?= constraints/func.sdc
OPENROAD ?= openroad

# build is a link into /var/cache; make its target on a fresh machine
BUILD_ROOT := $(shell mkdir -p "$$(readlink -f build)" && readlink -f build)
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc) $(SDC_FUNC))
SETUP := flow/setup.tcl flow/checks.tcl

# The equivalence check takes the stitched netlist of global placement
# unless told otherwise
EQUIVALENCE_NETLIST ?= $(BUILD)/3_1_gpl.v
EQUIVALENCE_NAME := $(basename $(notdir $(EQUIVALENCE_NETLIST)))
EQUIVALENCE_DIR := $(BUILD_ROOT)/$(DESIGN)/equivalence_$(EQUIVALENCE_NAME)

export BUILD_DIR := $(BUILD)
export THREADS PLATFORM_DIR SIGNOFF_DIR SDC_FUNC RTL_FILES

include tools/tools.mk
include tools/tests.mk
include tools/checks.mk

.PHONY: all synth floorplan gpl place cts groute route final gds signoff own-checks timing-check check-layout equivalence picture final-picture check-floorplan check-floorplan-bad ci clean
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
gpl: $(BUILD)/3_1_gpl.def
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
equivalence: $(STAMPS)/equivalence_$(EQUIVALENCE_NAME).pass
picture: $(BUILD)/3_place.png
final-picture: $(BUILD)/6_final.png

# Each stage depends on a stamp of its inputs' content. The stamp is
# rewritten only when that content changes, so a stage reruns after an
# edit and not after a touch or an equal rebuild upstream.
define stamp
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(basename $(@F)) changed"; fi
endef

# synthesis
$(STAMPS)/synth.md5: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) design.json
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	@$(run_synthesis)
	@cat $(BUILD)/1_logic_cells.txt

# floorplan: scan swap, outline, macros, taps, M7 bands, pins, power grid
$(STAMPS)/floorplan.md5: $(BUILD)/1_synth.v $(SETUP) flow/floorplan.tcl flow/scan_swap.tcl \
		flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	@$(call run_layout,floorplan)

# global placement and scan stitching, where CI stops
$(STAMPS)/gpl.md5: $(BUILD)/2_floorplan.odb $(SETUP) flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/3_1_gpl.odb: $(STAMPS)/gpl.md5
	@$(call run_layout,global_place)

$(BUILD)/3_1_gpl.def $(BUILD)/3_1_gpl.v $(BUILD)/scan_chains.txt: $(BUILD)/3_1_gpl.odb
	@test -f $@

# repair and detailed placement
$(STAMPS)/place.md5: $(BUILD)/3_1_gpl.odb $(SETUP) flow/place.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place.md5
	@$(call run_layout,place)

$(BUILD)/3_place.def: $(BUILD)/3_place.odb
	@test -f $@

# clock trees, macro clocks hung early, setup and hold repair
$(STAMPS)/cts.md5: $(BUILD)/3_place.odb $(SETUP) flow/cts.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.md5
	@$(call run_layout,cts)

# global route with repair, then detailed route
$(STAMPS)/groute.md5: $(BUILD)/4_cts.odb $(SETUP) flow/route.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/groute.md5
	@ROUTE_STEP=global $(call run_layout,route,global_route)

$(STAMPS)/route.md5: $(BUILD)/5_1_grt.odb $(SETUP) flow/route.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/5_route.odb: $(STAMPS)/route.md5
	@ROUTE_STEP=detailed $(call run_layout,route,detailed_route)

# fill, final checks, final views and timing on extracted parasitics
$(STAMPS)/final.md5: $(BUILD)/5_route.odb $(SETUP) flow/finish.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/6_final.odb: $(STAMPS)/final.md5
	@$(call run_layout,finish)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -f $@

# GDS from the routed DEF with the cells' own layouts. The SRAM abstracts
# have no layout, so they stay empty cells.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
PYTHON_EXE ?= python3

$(STAMPS)/gds.md5: $(BUILD)/6_final.def scripts/gds.py
	$(stamp)

$(BUILD)/6_final.gds: $(STAMPS)/gds.md5
	@$(PYTHON_EXE) scripts/gds.py --def $(BUILD)/6_final.def --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram7_256x32|fakeregfile_64x64' \
		--out $@ 2>&1 | tee $(BUILD)/gds.log

# M7 bands and layers of the routed design
check-layout: $(BUILD)/6_final.def
	python3 scripts/check_floorplan.py --def $< --only bands,layers

# Sign-off from a clean build to GDS, one run at a time on pinned cores,
# and the quick timing checks between layouts
SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) clean
	$(MAKE) gds THREADS=$(THREADS)
	signoff run signoff/qep.toml -j $(SIGNOFF_JOBS); verdict=$$?; $(MAKE) own-checks && exit $$verdict

# The project's own checks beside the sign-off command, on the final layout
own-checks: $(BUILD)/6_final.def
	$(MAKE) check-layout scan-sim xcheck check-vt check-port-clocks bus-plan ring-pair EQUIVALENCE_NETLIST=$(BUILD)/6_final.v equivalence

timing-check: $(BUILD)/6_final.def
	signoff run signoff/qep.toml --only slack,electrical,clocks --out build/signoff/qep-timing -j $(SIGNOFF_JOBS)

# equivalence of the stitched netlist with the RTL
$(STAMPS)/equivalence_$(EQUIVALENCE_NAME).md5: $(EQUIVALENCE_NETLIST) $(BUILD)/1_synth.v $(RTL_FILES) \
		$(EQUIVALENCE_INPUTS)
	$(stamp)

$(STAMPS)/equivalence_$(EQUIVALENCE_NAME).pass: $(STAMPS)/equivalence_$(EQUIVALENCE_NAME).md5
	$(prove_equivalence)
	@touch $@

# layout picture for the README
$(BUILD)/3_place.png: $(BUILD)/3_place.def scripts/picture.tcl
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash scripts/picture.tcl 2>&1 \
		| tee $(BUILD)/picture.log | sed -n '/^picture: /p'

# picture of the routed layout
$(BUILD)/6_final.png: $(BUILD)/6_final.def scripts/picture.tcl
	@PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash scripts/picture.tcl 2>&1 \
		| tee $(BUILD)/final_picture.log | sed -n '/^picture: /p'

# floorplan and scan targets on the placed design, and on a bad case
check-floorplan: $(BUILD)/3_1_gpl.def
	python3 scripts/check_floorplan.py --def $<

check-floorplan-bad:
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def

ci:
	bash scripts/run_ci.sh

clean:
	rm -rf $(BUILD)

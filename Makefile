# Mangaia-QEP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := qep
# Every layout stage and the sign-off run at this thread count, because
# results move by up to 20 ps of slack between counts
override THREADS := 8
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
EQUIVALENCE_DIR := $(BUILD_ROOT)/$(patsubst build/%,%,$(BUILD))/equivalence_$(EQUIVALENCE_NAME)

export BUILD_DIR := $(BUILD)
export THREADS PLATFORM_DIR SIGNOFF_DIR SDC_FUNC RTL_FILES

include tools/tools.mk
include tools/tests.mk
include tools/checks.mk
include tests/wrap_flags/wrap_flags.mk

.PHONY: all synth floorplan gpl place cts groute route eco final gds signoff own-checks timing-check check-layout equivalence picture final-picture check-floorplan check-floorplan-bad ci clean \
	eco1 eco1-sources eco1-synth eco1-views eco1-views-copy eco1-own-checks \
	g1g2 g1g2-sources g1g2-gpl g1g2-place g1g2-groute g1g2-picture g1g2-equivalence-gpl g1g2-views g1g2-views-copy g1g2-own-checks
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
gpl: $(BUILD)/3_1_gpl.def
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
equivalence: $(STAMPS)/equivalence_$(EQUIVALENCE_NAME).pass
picture: $(BUILD)/3_place.png
final-picture: $(BUILD)/6_final.png

# Settings that the stages take from the environment, empty for the
# releases and set by a speed grade, kept in a file whose content the
# stamps below include
FLOW_SETTING_NAMES := QEP_CORE_PERIOD_PS QEP_RING_PERIOD_PS QEP_ECO_SETUP_MARGIN QEP_OUTLINE QEP_FLOORPLAN \
	QEP_SPARES QEP_MACRO_HOLD_MARGIN QEP_HOLD_MARGIN
FLOW_SETTINGS := $(BUILD)/flow_settings.txt

.PHONY: flow-settings
$(FLOW_SETTINGS): flow-settings
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(FLOW_SETTING_NAMES),$(name)=$($(name))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings: $$(tr '\n' ' ' < $@)"; fi

# Each stage depends on a stamp of its inputs' content. The stamp is
# rewritten only when that content changes, so a stage reruns after an
# edit and not after a touch or an equal rebuild upstream.
define stamp
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(basename $(@F)) changed"; fi
endef

# synthesis
$(STAMPS)/synth.md5: $(FLOW_SETTINGS) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) design.json
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	@$(run_synthesis)
	@cat $(BUILD)/1_logic_cells.txt

# floorplan: scan swap, outline, macros, taps, M7 bands, pins, power grid
$(STAMPS)/floorplan.md5: $(FLOW_SETTINGS) $(BUILD)/1_synth.v $(SETUP) flow/floorplan.tcl flow/scan_swap.tcl \
		flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	@$(call run_layout,floorplan)

# global placement and scan stitching, where CI stops
$(STAMPS)/gpl.md5: $(FLOW_SETTINGS) $(BUILD)/2_floorplan.odb $(SETUP) flow/global_place.tcl flow/scan_stitch.tcl \
		flow/spares.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/3_1_gpl.odb: $(STAMPS)/gpl.md5
	@$(call run_layout,global_place)

$(BUILD)/3_1_gpl.def $(BUILD)/3_1_gpl.v $(BUILD)/scan_chains.txt: $(BUILD)/3_1_gpl.odb
	@test -f $@

# repair and detailed placement
$(STAMPS)/place.md5: $(FLOW_SETTINGS) $(BUILD)/3_1_gpl.odb $(SETUP) flow/place.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place.md5
	@$(call run_layout,place)

$(BUILD)/3_place.def: $(BUILD)/3_place.odb
	@test -f $@

# clock trees, macro clocks hung early, setup and hold repair
$(STAMPS)/cts.md5: $(FLOW_SETTINGS) $(BUILD)/3_place.odb $(SETUP) flow/cts.tcl flow/scan_restitch.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.md5
	@$(call run_layout,cts)

$(BUILD)/4_cts_scan_chains.txt: $(BUILD)/4_cts.odb
	@test -f $@

# global route with repair, then detailed route
$(STAMPS)/groute.md5: $(FLOW_SETTINGS) $(BUILD)/4_cts.odb $(SETUP) flow/route.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/groute.md5
	@ROUTE_STEP=global $(call run_layout,route,global_route)

$(STAMPS)/route.md5: $(FLOW_SETTINGS) $(BUILD)/5_1_grt.odb $(SETUP) flow/route.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/5_route.odb: $(STAMPS)/route.md5
	@ROUTE_STEP=detailed $(call run_layout,route,detailed_route)

# repair of what the extracted routes still miss, routed incrementally, in
# the functional mode and then in the shift mode
$(STAMPS)/eco.md5: $(FLOW_SETTINGS) $(BUILD)/5_route.odb $(SETUP) flow/eco.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/5_2_eco.odb: $(STAMPS)/eco.md5
	@$(call run_layout,eco)
	@ECO_MODE=shift $(call run_layout,eco,eco_shift)

# fill, final checks, final views and timing on extracted parasitics
$(STAMPS)/final.md5: $(FLOW_SETTINGS) $(BUILD)/5_2_eco.odb $(SETUP) flow/finish.tcl $(SDC_FILES)
	$(stamp)

$(BUILD)/6_final.odb: $(STAMPS)/final.md5
	@$(call run_layout,finish)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -f $@

# ECO 1: row counts, made on the routed release 1.0 layout. The patch in
# eco/ changes a copy of the RTL and the testbench; the release sources
# and their layout stay as they are.
RELEASE := build/$(DESIGN)
ECO := build/eco1
# The ECO's stamps have a folder of their own, because the checks call make
# with BUILD set to the ECO's folder, whose stamps the block's stages name
ECO_STAMPS := $(ECO)/eco_stamps
ECO_SOURCES := $(ECO)/src
ECO_PATCH := eco/row_counts.patch
ECO_MODULE := qep_row_counts
eco_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')

# settings of every ECO layout stage
eco_layout = BUILD_DIR=$(RELEASE) ECO_DIR=$(ECO) ECO_RELEASED=$(ECO)/7_1_insert_released.txt

eco1: $(ECO)/8_final.gds eco1-synth
eco1-sources: $(ECO)/design.json

# patched copy of the sources
$(ECO_STAMPS)/sources.md5: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv) design.json scripts/eco_design.py
	$(stamp)

$(ECO)/design.json: $(ECO_STAMPS)/sources.md5
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb design.json $(ECO_SOURCES)/
	@patch -s -p1 -d $(ECO_SOURCES) < $(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SOURCES)"
	@python3 scripts/eco_design.py --sources $(ECO_SOURCES) --out $@

# the patched design synthesized whole, for the sign-off's equivalence
eco1-synth: $(ECO)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO) RTL_FILES="$(eco_rtl_files)" synth

# the new logic alone, which the ECO inserts
$(ECO_STAMPS)/logic.md5: $(ECO_STAMPS)/sources.md5 tools/eco_synth.tcl
	$(stamp)

$(ECO)/7_0_logic.v: $(ECO_STAMPS)/logic.md5 $(ECO)/design.json
	@$(call run_eco_synthesis,$(ECO_MODULE),$(ECO_SOURCES)/rtl/qep_pkg.sv $(ECO_SOURCES)/rtl/$(ECO_MODULE).sv)

# released nets that the new logic reads, with their polarity
$(ECO_STAMPS)/nets.md5: $(RELEASE)/6_final.v scripts/eco_nets.py
	$(stamp)

$(ECO)/7_0_nets.tcl: $(ECO_STAMPS)/nets.md5
	@python3 scripts/eco_nets.py --platform $(PLATFORM_DIR) --netlist $(RELEASE)/6_final.v --out $@

# insertion, placement of the new cells, clock leaves and scan
$(ECO_STAMPS)/insert.md5: $(RELEASE)/6_final.odb $(RELEASE)/4_cts_scan_chains.txt $(ECO)/7_0_logic.v \
		$(ECO)/7_0_nets.tcl $(SETUP) flow/eco_insert.tcl
	$(stamp)

$(ECO)/7_1_insert.odb $(ECO)/7_1_scan_chains.txt &: $(ECO_STAMPS)/insert.md5
	@$(eco_layout) $(call run_layout_logged,eco_insert,$(ECO)/eco_insert.log)

# repair of the new logic on global routes, and incremental routing
$(ECO_STAMPS)/route.md5: $(ECO)/7_1_insert.odb $(SETUP) flow/eco_route.tcl $(SDC_FILES)
	$(stamp)

$(ECO)/7_2_route.odb: $(ECO_STAMPS)/route.md5
	@$(eco_layout) $(call run_layout_logged,eco_route,$(ECO)/eco_route.log)

# timing ECO on extracted parasitics, one mode a session
$(ECO_STAMPS)/func.md5: $(ECO)/7_2_route.odb $(SETUP) flow/eco.tcl $(SDC_FILES)
	$(stamp)

$(ECO)/7_3_func.odb: $(ECO_STAMPS)/func.md5
	@$(eco_layout) ECO_MODE=func ECO_INPUT=$(ECO)/7_2_route.odb ECO_OUTPUT=$@ \
		$(call run_layout_logged,eco,$(ECO)/eco_func.log)

$(ECO_STAMPS)/shift.md5: $(ECO)/7_3_func.odb $(SETUP) flow/eco.tcl $(SDC_FILES)
	$(stamp)

$(ECO)/7_4_shift.odb: $(ECO_STAMPS)/shift.md5
	@$(eco_layout) ECO_MODE=shift ECO_INPUT=$(ECO)/7_3_func.odb ECO_OUTPUT=$@ \
		$(call run_layout_logged,eco,$(ECO)/eco_shift.log)

# fill, final views and timing, and the count of changes
$(ECO_STAMPS)/final.md5: $(ECO)/7_4_shift.odb $(SETUP) flow/eco_finish.tcl $(SDC_FILES)
	$(stamp)

$(ECO)/8_final.odb $(ECO)/8_final.def $(ECO)/8_final.v $(ECO)/8_final.spef &: $(ECO_STAMPS)/final.md5
	@$(eco_layout) $(call run_layout_logged,eco_finish,$(ECO)/eco_finish.log)
	@cat $(ECO)/8_final_changes.rpt

$(ECO_STAMPS)/gds.md5: $(ECO)/8_final.def scripts/gds.py
	$(stamp)

$(ECO)/8_final.gds: $(ECO_STAMPS)/gds.md5
	@$(PYTHON_EXE) scripts/gds.py --def $(ECO)/8_final.def --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram7_256x32|fakeregfile_64x64' \
		--out $@ 2>&1 | tee $(ECO)/gds.log

# hand-off views of the ECO layout
ECO_VIEWS = VIEWS_RUN=$(VIEWS_RUN_ECO1) VIEWS_DATABASE=$(ECO)/8_final.odb VIEWS_DEF=$(ECO)/8_final.def VIEWS_NETLIST=$(ECO)/8_final.v \
	VIEWS_SPEF=$(ECO)/8_final.spef VIEWS_GDS=$(ECO)/8_final.gds VIEWS_DIR=$(ECO)/views

eco1-views: $(ECO)/8_final.gds
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)

# the ECO's abstract and models into the project for a commit
eco1-views-copy: $(ECO)/8_final.gds
	@$(MAKE) --no-print-directory views-copy $(ECO_VIEWS)

# The own checks on the ECO layout: floorplan, bands and layers, scan shift
# through every chain with the new flops, four states on the netlist, and
# equivalence with the patched RTL
eco1-own-checks: $(ECO)/8_final.def $(ECO)/8_final.v eco1-synth
	python3 scripts/check_floorplan.py --def $(ECO)/8_final.def --floorplan-def $(RELEASE)/2_floorplan.def \
		--chains $(ECO)/7_1_scan_chains.txt
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO)/8_final.v SCAN_CHAINS=$(ECO)/7_1_scan_chains.txt \
		CHECKS=$(ECO)/checks
	$(MAKE) --no-print-directory xcheck-gates XCHECK_NETLIST=$(ECO)/8_final.v CHECKS=$(ECO)/checks
	$(MAKE) --no-print-directory BUILD=$(ECO) RTL_FILES="$(eco_rtl_files)" EQUIVALENCE_NETLIST=$(ECO)/8_final.v \
		EQUIVALENCE_DIR=$(BUILD_ROOT)/eco1/equivalence_8_final equivalence

# Speed grade 1.2 GHz: the release 1.1 sources, rtl/ with the row counts
# patch, laid out afresh by the flow of release 1.0 in a folder of its own,
# at a core_clk period of 827.3 ps and the chip's ring_clk period of
# 4000 ps, as in the releases. The testbench runs ring_clk at 4008 ps at
# every core period. 827.3 ps is the longest period up to 833 ps, in steps
# of 0.1 ps, at which its ring edges never meet its core edges on the 1 ps
# grid (scripts/bench_edges.py) and its framing run's sweep brackets the
# edge that sets the framing error (Mangaia-QEP specification, section
# Speed grade 1.2 GHz). Every setting that only the grade takes is switched
# on here, so that the releases build as before.
G1G2 := build/qep_1g2
G1G2_STAMPS := $(G1G2)/grade_stamps
G1G2_SOURCES := $(G1G2)/src
G1G2_CORE_PS := 827.3
G1G2_RING_PS := 4000
g1g2_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G1G2)/design.json"))["files"]))')

# the grade's settings for every stage, views and check
# Repair on the routed layout keeps 15 ps of setup slack in hand, for the
# difference between the flow's extraction and the sign-off's
G1G2_SWITCHES ?= QEP_ECO_SETUP_MARGIN=15
G1G2_SETTINGS = BUILD=$(G1G2) RTL_FILES="$(g1g2_rtl_files)" QEP_CORE_PERIOD_PS=$(G1G2_CORE_PS) \
	QEP_RING_PERIOD_PS=$(G1G2_RING_PS) $(G1G2_SWITCHES)

g1g2-sources: $(G1G2)/design.json

# The grade's periods in a file whose content the sources' stamp includes,
# so that a new period writes the design file again
G1G2_PERIODS := $(G1G2)/grade_periods.txt

.PHONY: g1g2-periods
$(G1G2_PERIODS): g1g2-periods
	@mkdir -p $(@D)
	@echo "core_clk $(G1G2_CORE_PS) ps, ring_clk $(G1G2_RING_PS) ps" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade 1g2: periods $$(cat $@)"; fi

# patched copy of the sources, and the design file at the grade's clocks
$(G1G2_STAMPS)/sources.md5: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv) design.json scripts/eco_design.py \
		scripts/bench_edges.py $(G1G2_PERIODS)
	$(stamp)

$(G1G2)/design.json: $(G1G2_STAMPS)/sources.md5
	@python3 scripts/bench_edges.py --core-ps $(G1G2_CORE_PS) --ring-ps $(G1G2_RING_PS)
	@rm -rf $(G1G2_SOURCES) && mkdir -p $(G1G2_SOURCES)
	@cp -r rtl tb design.json $(G1G2_SOURCES)/
	@patch -s -p1 -d $(G1G2_SOURCES) < $(ECO_PATCH)
	@echo "grade 1g2: $(ECO_PATCH) applied to a copy in $(G1G2_SOURCES)"
	@python3 scripts/eco_design.py --sources $(G1G2_SOURCES) --out $@ \
		--clock core_clk=$(G1G2_CORE_PS) --clock ring_clk=$(G1G2_RING_PS)
	@$(g1g2_faults)

# The planted faults of release 1.0 and of ECO 1, pointed at the grade's
# copy of the sources, each tried on it before the sign-off plants it
G1G2_FAULTS := $(G1G2)/faults
define g1g2_faults
rm -rf $(G1G2_FAULTS) && mkdir -p $(G1G2_FAULTS)
for fault in signoff/faults/*.patch; do \
	sed -E 's#^(---|\+\+\+) ([ab])/(build/eco1/src/)?rtl/#\1 \2/$(G1G2_SOURCES)/rtl/#' $$fault \
		> $(G1G2_FAULTS)/$$(basename $$fault); \
	if ! grep -q '^+++ b/$(G1G2_SOURCES)/rtl/' $(G1G2_FAULTS)/$$(basename $$fault) \
		|| grep -E '^(---|\+\+\+) ' $(G1G2_FAULTS)/$$(basename $$fault) | grep -vq '$(G1G2_SOURCES)/rtl/'; then \
		echo "grade 1g2: FAIL $$fault names a file outside the sources"; exit 1; fi; \
	patch -s -p4 --dry-run -d $(G1G2_SOURCES) < $(G1G2_FAULTS)/$$(basename $$fault) \
		|| { echo "grade 1g2: FAIL $$fault does not apply to the grade's sources"; exit 1; }; \
done
echo "grade 1g2: $$(ls $(G1G2_FAULTS) | wc -l) planted faults apply to the grade's sources"
endef

# The grade to GDS, and its stages for CI and for closure. Reach the
# grade's folder through these targets, which give its settings: a block
# target with BUILD=$(G1G2) alone sees other settings and rebuilds it.
g1g2: $(G1G2)/design.json
	@$(MAKE) --no-print-directory $(G1G2_SETTINGS) gds

g1g2-gpl g1g2-place g1g2-groute: g1g2-%: $(G1G2)/design.json
	@$(MAKE) --no-print-directory $(G1G2_SETTINGS) $*

# picture of the grade's routed layout
g1g2-picture: $(G1G2)/design.json
	@$(MAKE) --no-print-directory $(G1G2_SETTINGS) final-picture

# equivalence of the grade's stitched netlist of global placement
g1g2-equivalence-gpl: $(G1G2)/design.json
	@$(MAKE) --no-print-directory $(G1G2_SETTINGS) equivalence

# hand-off views of the grade, named after their own run
VIEWS_RUN_1G2 ?= g1g2-5
G1G2_VIEWS = VIEWS_DIR=$(G1G2)/views VIEWS_RUN=$(VIEWS_RUN_1G2) VIEWS_COMMITTED=views/1g2

g1g2-views: $(G1G2)/design.json
	@$(MAKE) --no-print-directory $(G1G2_SETTINGS) $(G1G2_VIEWS) views

g1g2-views-copy: $(G1G2)/design.json
	@$(MAKE) --no-print-directory $(G1G2_SETTINGS) $(G1G2_VIEWS) views-copy

# The own checks on the grade's layout: floorplan, bands and layers, scan
# shift through every chain, four states on the RTL and the netlist, the
# SLVT share, port-register clocks, bus slack, the ring tests, hold buffers,
# the views' bad cases and equivalence of the final netlist
g1g2-own-checks: $(G1G2)/design.json
	python3 scripts/check_floorplan.py --def $(G1G2)/6_final.def --floorplan-def $(G1G2)/2_floorplan.def \
		--chains $(G1G2)/4_cts_scan_chains.txt
	$(MAKE) --no-print-directory $(G1G2_SETTINGS) $(G1G2_VIEWS) own-checks

# Derivative B: the release 1.1 sources, rtl/ with the row counts patch,
# laid out afresh at 1.0 GHz in a 1.25:1 outline of the release's area,
# 200.448 um by 160.38 um, with spare cells (Mangaia-QEP specification,
# section Derivative B). Every setting that only B takes is switched on
# here, so that the releases and the grade build as before.
QEP_B := build/qep_b
QEP_B_STAMPS := $(QEP_B)/b_stamps
QEP_B_SOURCES := $(QEP_B)/src
qep_b_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(QEP_B)/design.json"))["files"]))')

# B's outline, macro and pin plan, spare cells, and the hold margins that
# its macro pins and its routed repairs take
QEP_B_SWITCHES ?= QEP_OUTLINE="200.448 160.380" QEP_FLOORPLAN=b QEP_SPARES=1 QEP_MACRO_HOLD_MARGIN=8 QEP_HOLD_MARGIN=12
QEP_B_SETTINGS = BUILD=$(QEP_B) RTL_FILES="$(qep_b_rtl_files)" $(QEP_B_SWITCHES)

.PHONY: b b-sources b-gpl b-place b-cts b-groute b-route b-picture b-gpl-picture b-equivalence-gpl b-early \
	b-views b-views-copy b-own-checks

b-sources: $(QEP_B)/design.json

# patched copy of the sources, made as for ECO 1
$(QEP_B_STAMPS)/sources.md5: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv) design.json scripts/eco_design.py
	$(stamp)

$(QEP_B)/design.json: $(QEP_B_STAMPS)/sources.md5
	@rm -rf $(QEP_B_SOURCES) && mkdir -p $(QEP_B_SOURCES)
	@cp -r rtl tb design.json $(QEP_B_SOURCES)/
	@patch -s -p1 -d $(QEP_B_SOURCES) < $(ECO_PATCH)
	@echo "derivative b: $(ECO_PATCH) applied to a copy in $(QEP_B_SOURCES)"
	@python3 scripts/eco_design.py --sources $(QEP_B_SOURCES) --out $@
	@$(qep_b_faults)

# The planted faults of release 1.0 and of ECO 1, pointed at B's copy of
# the sources, each tried on it before the sign-off plants it
QEP_B_FAULTS := $(QEP_B)/faults
define qep_b_faults
rm -rf $(QEP_B_FAULTS) && mkdir -p $(QEP_B_FAULTS)
for fault in signoff/faults/*.patch; do \
	sed -E 's#^(---|\+\+\+) ([ab])/(build/eco1/src/)?rtl/#\1 \2/$(QEP_B_SOURCES)/rtl/#' $$fault \
		> $(QEP_B_FAULTS)/$$(basename $$fault); \
	if ! grep -q '^+++ b/$(QEP_B_SOURCES)/rtl/' $(QEP_B_FAULTS)/$$(basename $$fault) \
		|| grep -E '^(---|\+\+\+) ' $(QEP_B_FAULTS)/$$(basename $$fault) | grep -vq '$(QEP_B_SOURCES)/rtl/'; then \
		echo "derivative b: FAIL $$fault names a file outside the sources"; exit 1; fi; \
	patch -s -p4 --dry-run -d $(QEP_B_SOURCES) < $(QEP_B_FAULTS)/$$(basename $$fault) \
		|| { echo "derivative b: FAIL $$fault does not apply to B's sources"; exit 1; }; \
done
echo "derivative b: $$(ls $(QEP_B_FAULTS) | wc -l) planted faults apply to B's sources"
endef

# B to GDS, and its stages for CI and for closure. Reach B's folder
# through these targets, which give its settings.
b: $(QEP_B)/design.json
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) gds

b-gpl b-place b-cts b-groute b-route: b-%: $(QEP_B)/design.json
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) $*

b-picture: $(QEP_B)/design.json
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) final-picture

# picture of B's global placement, for judging an arrangement
b-gpl-picture: $(QEP_B)/3_1_gpl.def scripts/picture.tcl
	@PICTURE_DEF=$< PICTURE=$(QEP_B)/3_1_gpl.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash \
		scripts/picture.tcl 2>&1 | tee $(QEP_B)/gpl_picture.log | sed -n '/^picture: /p'

# equivalence of B's stitched netlist of global placement, spares included
b-equivalence-gpl: $(QEP_B)/design.json
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) equivalence

# hand-off views of B, named after their own run
VIEWS_RUN_B ?= b-5
QEP_B_VIEWS = VIEWS_DIR=$(QEP_B)/views VIEWS_RUN=$(VIEWS_RUN_B) VIEWS_COMMITTED=views/b

b-views: $(QEP_B)/design.json
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) $(QEP_B_VIEWS) views

b-views-copy: $(QEP_B)/design.json
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) $(QEP_B_VIEWS) views-copy

# the sign-off's early check of B's constraints and taps on its placement
b-early: b-gpl
	signoff run signoff/qep_b.toml --early $(QEP_B)/3_1_gpl.def --out build/signoff/qep-b-early -j $(SIGNOFF_JOBS)

# ECO 2 on derivative B: a sticky wrap flag for each row count, read as
# bits 4 and 5 of the status word. The patch in eco/ changes a copy of B's
# patched sources, and B's sources and layout stay as they are.
QEP_B_ECO2 := build/qep_b_eco2
QEP_B_ECO2_STAMPS := $(QEP_B_ECO2)/eco2_stamps
QEP_B_ECO2_SOURCES := $(QEP_B_ECO2)/src
QEP_B_ECO2_PATCH := eco/wrap_flags.patch
qep_b_eco2_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(QEP_B_ECO2)/design.json"))["files"]))')

.PHONY: b-eco2-sources b-eco2-synth

b-eco2-sources: $(QEP_B_ECO2)/design.json

# B's patched copy with the wrap flags, from the inputs of B's copy
$(QEP_B_ECO2_STAMPS)/sources.md5: $(QEP_B)/design.json $(ECO_PATCH) $(QEP_B_ECO2_PATCH) $(wildcard rtl/*.sv tb/*.sv) \
		design.json scripts/eco_design.py $(wildcard signoff/faults/*.patch)
	$(stamp)

$(QEP_B_ECO2)/design.json: $(QEP_B_ECO2_STAMPS)/sources.md5
	@rm -rf $(QEP_B_ECO2_SOURCES) && mkdir -p $(QEP_B_ECO2_SOURCES)
	@cp -r $(QEP_B_SOURCES)/rtl $(QEP_B_SOURCES)/tb $(QEP_B_SOURCES)/design.json $(QEP_B_ECO2_SOURCES)/
	@patch -s -p1 -d $(QEP_B_ECO2_SOURCES) < $(QEP_B_ECO2_PATCH)
	@echo "derivative b eco 2: $(QEP_B_ECO2_PATCH) applied to a copy of $(QEP_B_SOURCES) in $(QEP_B_ECO2_SOURCES)"
	@python3 scripts/eco_design.py --sources $(QEP_B_ECO2_SOURCES) --out $@
	@$(qep_b_eco2_faults)

# B's planted faults, pointed at the ECO's copy of the sources, each tried
# on it before the sign-off plants it
QEP_B_ECO2_FAULTS := $(QEP_B_ECO2)/faults
define qep_b_eco2_faults
rm -rf $(QEP_B_ECO2_FAULTS) && mkdir -p $(QEP_B_ECO2_FAULTS)
for fault in signoff/faults/*.patch; do \
	sed -E 's#^(---|\+\+\+) ([ab])/(build/eco1/src/)?rtl/#\1 \2/$(QEP_B_ECO2_SOURCES)/rtl/#' $$fault \
		> $(QEP_B_ECO2_FAULTS)/$$(basename $$fault); \
	if ! grep -q '^+++ b/$(QEP_B_ECO2_SOURCES)/rtl/' $(QEP_B_ECO2_FAULTS)/$$(basename $$fault) \
		|| grep -E '^(---|\+\+\+) ' $(QEP_B_ECO2_FAULTS)/$$(basename $$fault) | grep -vq '$(QEP_B_ECO2_SOURCES)/rtl/'; then \
		echo "derivative b eco 2: FAIL $$fault names a file outside the sources"; exit 1; fi; \
	patch -s -p4 --dry-run -d $(QEP_B_ECO2_SOURCES) < $(QEP_B_ECO2_FAULTS)/$$(basename $$fault) \
		|| { echo "derivative b eco 2: FAIL $$fault does not apply to the ECO's sources"; exit 1; }; \
done
echo "derivative b eco 2: $$(ls $(QEP_B_ECO2_FAULTS) | wc -l) planted faults apply to the ECO's sources"
endef

# The patched design synthesized whole, for the sign-off's equivalence.
# Synthesis reads none of B's switches, which are given so that the
# folder's settings file holds those of B.
b-eco2-synth: $(QEP_B_ECO2)/design.json
	@$(MAKE) --no-print-directory BUILD=$(QEP_B_ECO2) RTL_FILES="$(qep_b_eco2_rtl_files)" $(QEP_B_SWITCHES) synth

# The bench's check of the wrap flags on a copy of the ECO's sources with
# each flag set where its count passes 2^8 - 1 and the model's wrap moved
# to 2^8 alike, so that the twelve runs judge flags that must be set as
# well as their clears. A wrap at 2^32 takes no less than 4.3 s of
# simulated time, which no bench run reaches.
WRAP_SCALED := $(QEP_B_ECO2)/wrap_scaled
wrap_scaled_files = $(shell python3 -c 'import json; d = json.load(open("$(QEP_B_ECO2_SOURCES)/design.json")); \
	print(" ".join(d["files"]))')

# Copy the ECO's sources to $(1) with the flags at 2^8 and, if $(2) is 1,
# the model's wrap at 2^8, and list the files to simulate
define wrap_scaled_copy
rm -rf $(1) && mkdir -p $(1)
cp -r $(QEP_B_ECO2_SOURCES)/rtl $(QEP_B_ECO2_SOURCES)/tb $(1)/
sed -i -f tests/cases/wrap_flags_at_2e8.sed $(1)/rtl/qep_row_counts.sv
if [ $$(grep -c "_count == 32'h0000_00FF" $(1)/rtl/qep_row_counts.sv) -ne 2 ]; then \
	echo "wrap flags: FAIL the flags of $(1) are not at 2^8"; exit 1; fi
if [ "$(2)" = 1 ]; then sed -i -f tests/cases/wrap_model_at_2e8.sed $(1)/tb/qep_model.sv; \
	grep -q "COUNT_WRAP = 64'h100;" $(1)/tb/qep_model.sv \
		|| { echo "wrap flags: FAIL the model's wrap of $(1) is not at 2^8"; exit 1; }; fi
printf '%s\n' $(abspath $(addprefix $(1)/,$(wrap_scaled_files)) $(SIMULATION_MODELS) $(1)/tb/qep_model.sv \
	$(1)/tb/qep_tb.sv) > $(1)/files.f
endef

.PHONY: wrap-flags-scaled wrap-flags-scaled-bad

wrap-flags-scaled: $(QEP_B_ECO2)/design.json
	@$(call wrap_scaled_copy,$(WRAP_SCALED),1)
	@python3 -c 'import json; print("\n".join(json.load(open("$(QEP_B_ECO2)/design.json"))["bench"]["plusargs"]))' \
		> $(WRAP_SCALED)/runs.txt
	@echo "wrap flags: $$(wc -l < $(WRAP_SCALED)/runs.txt) bench runs with the flags and the model's wrap at 2^8"
	@failed=0; set_reads=0; while read -r args; do \
		name=$$(echo "$$args" | tr -c 'a-z0-9\n' '_'); \
		( $(call run_bench,$(WRAP_SCALED),$$args,$$name) ); \
		judged=$$(sed -n 's/^\([0-9]*\) status reads checked for the wrap flags, \([0-9]*\) with .*/\1 \2/p' \
			$(WRAP_SCALED)/$$name.log); \
		if [ "$$(tail -1 $(WRAP_SCALED)/$$name.log)" = "BENCH PASS" ] && [ -n "$$judged" ]; then \
			echo "wrap flags: $$args passes, $${judged% *} status reads judged, $${judged#* } with a flag set"; \
			set_reads=$$((set_reads + $${judged#* })); \
		else \
			echo "wrap flags: FAIL $$args"; grep -m 3 'BENCH FAIL' $(WRAP_SCALED)/$$name.log; failed=1; \
		fi; \
	done < $(WRAP_SCALED)/runs.txt; \
	if [ $$set_reads -eq 0 ]; then echo "wrap flags: FAIL no status read had a flag that must be set"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "wrap flags: every run passes with the wrap at 2^8, $$set_reads reads with a flag set"

# the same with the model's wrap left at 2^32, which must fail on both flags
wrap-flags-scaled-bad: $(QEP_B_ECO2)/design.json
	@$(call wrap_scaled_copy,$(WRAP_SCALED)_bad,0)
	@echo "wrap flags: the reload run with the flags at 2^8 and the model's wrap at 2^32"
	@$(call run_bench,$(WRAP_SCALED)_bad,+test=reload,reload)
	@if [ "$$(tail -1 $(WRAP_SCALED)_bad/reload.log)" = "BENCH PASS" ]; then \
		echo "wrap flags: the run with flags the model does not expect passed"; exit 1; fi
	@grep -m 1 'rows issued wrapped 1, executed between cycles .*, expected 0' $(WRAP_SCALED)_bad/reload.log
	@grep -q 'rows kept wrapped 1, executed between cycles .*, expected 0' $(WRAP_SCALED)_bad/reload.log
	@echo "wrap flags: the run with flags the model does not expect fails as it must"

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
SIGNOFF_JOBS := 8

# Give SIGNOFF_ARGS=--record to write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

# Release 1.0 is built and signed off first, then ECO 1 on its routed
# layout, then the 1.2 GHz grade, derivative B and ECO 2 on B's routed
# layout. The released
# layouts are held to the hashes of their releases once all are built, and
# the grade and B are signed off last. Every sign-off and every set of own
# checks runs, and the first failure decides the exit code. Each level's
# views name their own run.
VIEWS_RUN_ECO1 ?= release-1.1

signoff:
	$(MAKE) clean
	$(MAKE) gds views
	signoff run signoff/qep.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); release=$$?; \
	$(MAKE) own-checks; release_checks=$$?; \
	$(MAKE) eco1 eco1-views; eco_build=$$?; \
	signoff run signoff/qep_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); eco=$$?; \
	$(MAKE) eco1-own-checks; eco_checks=$$?; \
	$(MAKE) g1g2 g1g2-views; grade_build=$$?; \
	$(MAKE) b b-views; b_build=$$?; \
	$(MAKE) b-eco2-sources b-eco2-synth b-eco2-layout b-eco2-views; eco2_build=$$?; \
	$(MAKE) check-released-layouts check-released-layouts-bad; layouts=$$?; \
	signoff run signoff/qep_1g2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); grade=$$?; \
	$(MAKE) g1g2-own-checks; grade_checks=$$?; \
	signoff run signoff/qep_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); b=$$?; \
	$(MAKE) b-own-checks; b_checks=$$?; \
	signoff run signoff/qep_b_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); eco2=$$?; \
	$(MAKE) b-eco2-own-checks; eco2_checks=$$?; \
	echo "signoff: release 1.0 $$release, own checks $$release_checks; ECO 1 build $$eco_build, sign-off $$eco," \
		"own checks $$eco_checks; released layouts $$layouts; grade 1g2 build $$grade_build, sign-off $$grade," \
		"own checks $$grade_checks; derivative B build $$b_build, sign-off $$b, own checks $$b_checks;" \
		"ECO 2 build $$eco2_build, sign-off $$eco2, own checks $$eco2_checks"; \
	for code in $$release $$release_checks $$eco_build $$eco $$eco_checks $$layouts $$grade_build $$grade \
		$$grade_checks $$b_build $$b $$b_checks $$eco2_build $$eco2 $$eco2_checks; do [ $$code -eq 0 ] || exit $$code; done

# The DEFs of release 1.0, of ECO 1, of the 1.2 GHz grade, of derivative
# B and, once released, of ECO 2 against those of their releases
RELEASED_LAYOUTS ?= runs/released_layouts.md5

.PHONY: check-released-layouts check-released-layouts-bad
check-released-layouts:
	@md5sum --check --strict $(RELEASED_LAYOUTS)
	@echo "released layouts: every layout of $(RELEASED_LAYOUTS) is byte-equal to its release"

# the same against a list in which the ECO's hash is off by one digit
check-released-layouts-bad:
	@mkdir -p $(BUILD)/checks
	@awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(RELEASED_LAYOUTS) \
		> $(BUILD)/checks/released_layouts_bad.md5
	@if md5sum --check --strict $(BUILD)/checks/released_layouts_bad.md5 > $(BUILD)/checks/released_layouts_bad.log 2>&1; \
		then echo "released layouts: a list with a wrong hash passed"; exit 1; fi
	@grep -qx 'build/eco1/8_final.def: FAILED' $(BUILD)/checks/released_layouts_bad.log
	@grep -qx 'build/qep/6_final.def: OK' $(BUILD)/checks/released_layouts_bad.log
	@grep -qx 'build/qep_1g2/6_final.def: OK' $(BUILD)/checks/released_layouts_bad.log
	@if grep -q '^[0-9a-f]*  build/qep_b/' $(RELEASED_LAYOUTS); then \
		grep -qx 'build/qep_b/6_final.def: OK' $(BUILD)/checks/released_layouts_bad.log; fi
	@if grep -q '^[0-9a-f]*  build/qep_b_eco2/' $(RELEASED_LAYOUTS); then \
		grep -qx 'build/qep_b_eco2/8_final.def: OK' $(BUILD)/checks/released_layouts_bad.log; fi
	@echo "released layouts: the list with a wrong hash fails as it must"

# The project's own checks beside the sign-off command, on the final layout
own-checks: $(BUILD)/6_final.def
	$(MAKE) check-layout scan-sim xcheck xcheck-gates check-vt check-port-clocks bus-plan ring-pair ring-node hold-buffers \
		check-views-lef-bad check-views-lib-bad check-views-sdc-bad EQUIVALENCE_NETLIST=$(BUILD)/6_final.v equivalence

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
	rm -rf $(BUILD) $(ECO) $(G1G2) $(QEP_B) $(QEP_B_ECO2)

# hand-off views

# Views of the final layout for the chip, each checked as it is written.
# Every input can be pointed elsewhere, for example at a copy of a run.
VIEWS_DATABASE ?= $(BUILD)/6_final.odb
VIEWS_DEF ?= $(BUILD)/6_final.def
VIEWS_NETLIST ?= $(BUILD)/6_final.v
VIEWS_SPEF ?= $(BUILD)/6_final.spef
VIEWS_GDS ?= $(BUILD)/6_final.gds
VIEWS_DIR ?= $(BUILD)/views
VIEWS_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_COMMITTED ?= views
STA ?= sta

# The views name the latest sign-off run of the run table unless told
VIEWS_RUN ?= $(or $(lastword $(shell sed -n 's/^\(signoff-[0-9]*\) .*/\1/p' runs/runs.rst)),unrecorded)

VIEWS_LEF := $(VIEWS_DIR)/qep.lef
VIEWS_METAL_LEF := $(VIEWS_DIR)/qep_metal.lef
VIEWS_CORNERS := ss ff
VIEWS_MODES := func shift
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/qep_$(corner).lib)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/qep_$(mode).sdc)
VIEWS_MODEL_SDC_DIR := $(VIEWS_DIR)/model_sdc

include tools/views.mk

.PHONY: views views-copy check-views-lef check-views-lef-bad check-views-lib check-views-lib-bad \
	check-views-sdc check-views-sdc-bad

views: check-views-lef check-views-lib check-views-sdc $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF)
	@echo "views: run $(VIEWS_RUN), written and checked in $(VIEWS_DIR)"
	@cat $(VIEWS_DIR)/*.time
	@echo "views: GDS $(VIEWS_GDS), netlist $(VIEWS_NETLIST), SPEF $(VIEWS_SPEF)"

# copy the abstract and the models into the project for a commit
views-copy: views
	@mkdir -p $(VIEWS_COMMITTED)
	@cp $(VIEWS_LEF) $(VIEWS_MODELS) $(VIEWS_COMMITTED)/
	@echo "views: $(notdir $(VIEWS_LEF) $(VIEWS_MODELS)) of run $(VIEWS_RUN) copied to $(VIEWS_COMMITTED)/"

# abstract, with the block's own metal for its check
$(VIEWS_LEF) $(VIEWS_METAL_LEF) &: $(VIEWS_DATABASE) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	@start=$$SECONDS; VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_LEF=$(VIEWS_LEF) VIEWS_METAL_LEF=$(VIEWS_METAL_LEF) \
		VIEWS_RUN=$(VIEWS_RUN) $(call run_views,views,views_lef) \
		&& echo "views: LEF abstract written in $$((SECONDS - start)) s" | tee $(VIEWS_LEF).time

# functional constraints without port drivers, for the models
$(VIEWS_MODEL_SDC_DIR)/$(notdir $(SDC_FUNC)): $(SDC_FILES)
	@mkdir -p $(@D)
	@for file in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@if grep -lE '^[[:space:]]*set_driving_cell' $(@D)/*.sdc; then echo "views: a port driver is left"; exit 1; fi
	@echo "views: model constraints written to $(@D) without the port drivers ($$(cat $(SDC_FILES) | grep -cE '^[[:space:]]*set_driving_cell') lines)"

# one timing model a corner, each in a session of its own
$(VIEWS_DIR)/qep_%.lib $(VIEWS_DIR)/qep_%_ports.rpt: $(VIEWS_DATABASE) $(VIEWS_SPEF) \
		$(VIEWS_MODEL_SDC_DIR)/$(notdir $(SDC_FUNC)) flow/views_model.tcl flow/checks.tcl
	@mkdir -p $(VIEWS_DIR)
	@start=$$SECONDS; VIEWS_CORNER=$$(echo $* | tr a-z A-Z) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF=$(VIEWS_SPEF) \
		VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC_DIR)/$(notdir $(SDC_FUNC)) VIEWS_MODEL=$(VIEWS_DIR)/qep_$*.lib \
		VIEWS_PORT_REPORT=$(VIEWS_DIR)/qep_$*_ports.rpt VIEWS_RUN=$(VIEWS_RUN) $(call run_views,views_model,views_model_$*) \
		&& echo "views: $* timing model written in $$((SECONDS - start)) s" | tee $(VIEWS_DIR)/qep_$*.lib.time

# one set of constraints a mode, from the final timing session
$(VIEWS_DIR)/qep_%.sdc: constraints/%.sdc $(VIEWS_DATABASE) $(VIEWS_SPEF) $(SDC_FILES) $(SETUP) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_DIR)
	@start=$$SECONDS; VIEWS_MODE_SDC=$< VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$@ \
		VIEWS_RUN=$(VIEWS_RUN) $(call run_views,views_sdc,views_sdc_$*) \
		&& echo "views: $* constraints written in $$((SECONDS - start)) s" | tee $@.time

# Abstract $(1) read back with the technology and held against the DEF,
# logged to $(VIEWS_DIR)/$(2).log
check_views_lef = VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CHECK_LEF=$(1) timeout $(VIEWS_TIMEOUT) \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_views_lef.tcl > $(VIEWS_DIR)/$(2)_readback.log 2>&1; \
	python3 scripts/check_views_lef.py --readback $(VIEWS_DIR)/$(2)_readback.log --def $(VIEWS_DEF) \
		--tech $(VIEWS_TECH_LEF) --metal $(VIEWS_METAL_LEF) 2>&1 | tee $(VIEWS_DIR)/$(2).log

check-views-lef: $(VIEWS_LEF) $(VIEWS_METAL_LEF) $(VIEWS_DEF)
	@start=$$SECONDS; $(call check_views_lef,$(VIEWS_LEF),check_lef) \
		&& echo "check lef: done in $$((SECONDS - start)) s"

# the same on a copy with a band closed, and on one with a pin off its edge
check-views-lef-bad: $(VIEWS_LEF) $(VIEWS_METAL_LEF) $(VIEWS_DEF)
	@mkdir -p $(VIEWS_DIR)/bad
	@for fault in band edge; do \
		python3 tests/cases/views_lef_faults.py --lef $(VIEWS_LEF) --fault $$fault --out $(VIEWS_DIR)/bad/qep_$$fault.lef \
			|| exit 1; \
		if $(call check_views_lef,$(VIEWS_DIR)/bad/qep_$$fault.lef,bad/check_lef_$$fault); then \
			echo "check lef: the abstract with the $$fault fault passed"; exit 1; fi; \
	done
	@grep -q 'FAIL M7 band .* is covered' $(VIEWS_DIR)/bad/check_lef_band.log
	@grep -q 'FAIL in_tvalid is on the east edge' $(VIEWS_DIR)/bad/check_lef_edge.log
	@echo "check lef: the abstracts with a closed band and with a pin off its edge fail as they must"

# Model $(1) read by the timer and held against its port report $(2),
# logged to $(VIEWS_DIR)/$(3).log
check_views_lib = { VIEWS_CHECK_LIB=$(1) timeout $(VIEWS_TIMEOUT) $(STA) -exit -no_init scripts/check_views_lib.tcl \
	| grep '^check model' && python3 scripts/check_views_lib.py --model $(1) --report $(2) --netlist $(VIEWS_NETLIST) \
	--sdc $(VIEWS_MODEL_SDC_DIR)/*.sdc; } 2>&1 | tee $(VIEWS_DIR)/$(3).log

check-views-lib: $(VIEWS_MODELS) $(VIEWS_NETLIST)
	@for corner in $(VIEWS_CORNERS); do \
		start=$$SECONDS; \
		$(call check_views_lib,$(VIEWS_DIR)/qep_$$corner.lib,$(VIEWS_DIR)/qep_$${corner}_ports.rpt,check_lib_$$corner) \
			|| exit 1; \
		echo "check model: $$corner done in $$((SECONDS - start)) s"; \
	done

# the same on a fast model whose clock-to-output arcs count a port driver
check-views-lib-bad: $(VIEWS_MODELS) $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS_DIR)/bad
	@python3 tests/cases/views_lib_driver_counted.py --model $(VIEWS_DIR)/qep_ff.lib --out $(VIEWS_DIR)/bad/qep_ff.lib
	@if $(call check_views_lib,$(VIEWS_DIR)/bad/qep_ff.lib,$(VIEWS_DIR)/qep_ff_ports.rpt,bad/check_lib_ff); then \
		echo "check model: the model with a counted driver passed"; exit 1; fi
	@grep -q 'FAIL in_tready: late clock-to-output' $(VIEWS_DIR)/bad/check_lib_ff.log
	@echo "check model: the model with a counted driver fails as it must"

# Constraints $(1) read into a fresh session on the final netlist, logged
# to $(VIEWS_DIR)/$(2).log
check_views_sdc = VIEWS_CHECK_SDC=$(1) VIEWS_NETLIST=$(VIEWS_NETLIST) timeout $(VIEWS_TIMEOUT) \
	$(STA) -exit -no_init scripts/check_views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/$(2).log | grep '^check sdc'

check-views-sdc: $(VIEWS_SDCS) $(VIEWS_NETLIST)
	@for mode in $(VIEWS_MODES); do \
		start=$$SECONDS; $(call check_views_sdc,$(VIEWS_DIR)/qep_$$mode.sdc,check_sdc_$$mode) || exit 1; \
		echo "check sdc: $$mode done in $$((SECONDS - start)) s"; \
	done

# the same on functional constraints of an older netlist that source a helper
check-views-sdc-bad: $(VIEWS_DIR)/qep_func.sdc $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS_DIR)/bad
	@sed -f tests/cases/views_sdc_stale.sed $< > $(VIEWS_DIR)/bad/qep_func.sdc
	@if [ $$(diff $< $(VIEWS_DIR)/bad/qep_func.sdc | grep -c '^>') -ne 2 ]; then \
		echo "check sdc: the planted faults did not both take"; exit 1; fi
	@if $(call check_views_sdc,$(VIEWS_DIR)/bad/qep_func.sdc,bad/check_sdc_func); then \
		echo "check sdc: the stale constraints passed"; exit 1; fi
	@grep -q 'FAIL reader: .* not found' $(VIEWS_DIR)/bad/check_sdc_func.log
	@grep -q 'FAIL line [0-9]* names a path: /opt/signoff/sdc.tcl' $(VIEWS_DIR)/bad/check_sdc_func.log
	@grep -q 'FAIL line [0-9]* sources a file' $(VIEWS_DIR)/bad/check_sdc_func.log
	@echo "check sdc: the stale constraints fail as they must"

# Integration notes and bus plan of one run, from its routed layout and the
# sign-off's folder of the same layout. Both are read where they lie, and
# nothing of the layout is rebuilt.
RUN ?=
RUN_LAYOUT ?= $(BUILD)
RUN_FINAL ?= 6_final
RUN_SIGNOFF ?= build/signoff/$(DESIGN)
RUN_COMMIT ?=
DOCS_SCRATCH ?= build/docs/$(or $(RUN),unnamed)
DOCS_OUT ?= doc/generated

# A layout with spare cells names its spare list, and one that must show
# north-south buses sets BUS_SPANS for the y ranges. The releases set neither.
RUN_SPARES ?=
BUS_SPANS ?=

.PHONY: integration-docs integration-docs-bad

integration-docs:
	@test -n "$(RUN)" || { echo "integration docs: name the run, as in make integration-docs RUN=signoff-4"; exit 1; }
	@mkdir -p $(DOCS_SCRATCH)
	@echo "integration docs: bus slack and port clocks of $(RUN_LAYOUT)/$(RUN_FINAL).odb"
	@$(MAKE) --no-print-directory bus-plan BUS_DATABASE=$(RUN_LAYOUT)/$(RUN_FINAL).odb BUS_SPANS=$(BUS_SPANS) \
		BUS_REPORT=$(DOCS_SCRATCH)/bus_slack.rpt CHECKS=$(DOCS_SCRATCH)
	@$(MAKE) --no-print-directory bus-plan BUS_LIST=scripts/ring_ports.tcl BUS_DATABASE=$(RUN_LAYOUT)/$(RUN_FINAL).odb \
		BUS_SPANS=$(BUS_SPANS) BUS_REPORT=$(DOCS_SCRATCH)/ring_slack.rpt CHECKS=$(DOCS_SCRATCH)/ring
	@$(MAKE) --no-print-directory check-port-clocks PORT_CLOCKS_DATABASE=$(RUN_LAYOUT)/$(RUN_FINAL).odb \
		PORT_CLOCKS_REPORT=$(DOCS_SCRATCH)/port_clocks.rpt CHECKS=$(DOCS_SCRATCH)
	@echo "integration docs: band and layer check of $(RUN_LAYOUT)/$(RUN_FINAL).def"
	@python3 scripts/check_floorplan.py --def $(RUN_LAYOUT)/$(RUN_FINAL).def --only bands,layers \
		> $(DOCS_SCRATCH)/bands.log 2>&1; tail -1 $(DOCS_SCRATCH)/bands.log
	@python3 scripts/integration_figures.py --run $(RUN) $(if $(RUN_COMMIT),--commit $(RUN_COMMIT)) \
		--layout $(RUN_LAYOUT) --final $(RUN_FINAL) --signoff $(RUN_SIGNOFF) --bus-report $(DOCS_SCRATCH)/bus_slack.rpt \
		--port-clocks $(DOCS_SCRATCH)/port_clocks.rpt --band-log $(DOCS_SCRATCH)/bands.log \
		--ring-report $(DOCS_SCRATCH)/ring_slack.rpt $(if $(RUN_SPARES),--spares $(RUN_SPARES)) --out $(DOCS_OUT)

# The generator must refuse a sign-off report of another layout, and one
# without its IR check
run_integration_figures = python3 scripts/integration_figures.py --run $(or $(RUN),unnamed) --commit planted \
	--layout $(RUN_LAYOUT) --final $(RUN_FINAL) --signoff $(DOCS_SCRATCH)/$(1) --bus-report /dev/null --port-clocks /dev/null \
	--band-log /dev/null --ring-report /dev/null --out $(DOCS_SCRATCH)/$(1)/generated > $(DOCS_SCRATCH)/$(1).log 2>&1

integration-docs-bad:
	@rm -rf $(DOCS_SCRATCH)/other_def $(DOCS_SCRATCH)/no_ir && mkdir -p $(DOCS_SCRATCH)/other_def $(DOCS_SCRATCH)/no_ir
	@python3 scripts/plant_report_fault.py --fault other-def $(RUN_SIGNOFF)/report.json $(DOCS_SCRATCH)/other_def/report.json
	@python3 scripts/plant_report_fault.py --fault no-ir $(RUN_SIGNOFF)/report.json $(DOCS_SCRATCH)/no_ir/report.json
	@if $(call run_integration_figures,other_def); then \
		echo "integration docs: a report of another layout passed"; exit 1; fi
	@grep -q 'FAIL the sign-off in .* judged another DEF' $(DOCS_SCRATCH)/other_def.log
	@if $(call run_integration_figures,no_ir); then \
		echo "integration docs: a report without its IR check passed"; exit 1; fi
	@grep -q 'FAIL the sign-off report has no ir check' $(DOCS_SCRATCH)/no_ir.log
	@echo "integration docs: both bad reports fail as they must"

# The testbench's clock edges at the grade's periods, and with core_clk at
# 832 ps, where a ring edge meets a core edge at 31.200 ns
.PHONY: bench-edges bench-edges-bad
bench-edges:
	@python3 scripts/bench_edges.py --core-ps $(G1G2_CORE_PS) --ring-ps $(G1G2_RING_PS)

bench-edges-bad:
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/bench_edges.py --core-ps 832 --ring-ps 4000 > $(BUILD)/checks/bench_edges_bad.log; then \
		echo "bench edges: the periods 832 and 4000 ps passed"; exit 1; fi
	@grep -q 'FAIL a ring edge meets a core edge at 31.200 ns' $(BUILD)/checks/bench_edges_bad.log
	@echo "bench edges: the periods 832 and 4000 ps fail as they must"

# Derivative B's own checks. They read B's layout where it lies, in
# B_LAYOUT, and write to B_CHECKS, so that both can be pointed at a copy.
# ECO 2 layout: the wrap flags mapped onto B's spare cells and wired in
# metal on B's routed layout, which make b rebuilds byte-equal to release
# 1.4. Only the new wiring is routed, on M2 to M5, and every other net
# keeps its wires (Mangaia-QEP specification, section ECO 2).
ECO2_STAMPS := $(QEP_B_ECO2)/layout_stamps
eco2_layout = BUILD_DIR=$(QEP_B) ECO_DIR=$(QEP_B_ECO2)

.PHONY: b-eco2 b-eco2-layout b-eco2-map b-eco2-map-checks

b-eco2:
	$(MAKE) --no-print-directory b
	$(MAKE) --no-print-directory b-eco2-layout

b-eco2-layout: $(QEP_B_ECO2)/8_final.gds $(QEP_B_ECO2)/8_final_timing_shift.txt
	@cat $(QEP_B_ECO2)/8_final_timing_func.txt $(QEP_B_ECO2)/8_final_timing_shift.txt

b-eco2-map: $(QEP_B_ECO2)/7_1_map.def

# released nets that the flags read, found in B's netlist by function
$(ECO2_STAMPS)/nets.md5: $(QEP_B)/6_final.v scripts/eco2_nets.py scripts/eco_nets.py
	$(stamp)

$(QEP_B_ECO2)/7_0_nets.tcl: $(ECO2_STAMPS)/nets.md5
	@python3 scripts/eco2_nets.py --platform $(PLATFORM_DIR) --netlist $(QEP_B)/6_final.v --out $@

# spares by kind, flop clock leaves, scan stitch, route classes
$(ECO2_STAMPS)/map.md5: $(QEP_B)/6_final.odb $(QEP_B)/4_cts_scan_chains.txt $(QEP_B_ECO2)/7_0_nets.tcl $(SETUP) \
		flow/eco2_map.tcl
	$(stamp)

$(QEP_B_ECO2)/7_1_map.def $(QEP_B_ECO2)/7_1_map.v $(QEP_B_ECO2)/7_1_scan_chains.txt \
		$(QEP_B_ECO2)/7_1_spares_used.tsv $(QEP_B_ECO2)/7_1_route.tcl $(QEP_B_ECO2)/7_1_registers.txt &: \
		$(ECO2_STAMPS)/map.md5
	@$(eco2_layout) $(call run_layout_logged,eco2_map,$(QEP_B_ECO2)/eco2_map.log)

# new wiring in a scratch session with every other net held
$(ECO2_STAMPS)/route.md5: $(QEP_B_ECO2)/7_1_map.def $(QEP_B_ECO2)/7_1_route.tcl $(SETUP) flow/eco2_route.tcl
	$(stamp)

$(QEP_B_ECO2)/7_2_scratch.def $(QEP_B_ECO2)/7_2_branches.txt &: $(ECO2_STAMPS)/route.md5
	@$(eco2_layout) $(call run_layout_logged,eco2_route,$(QEP_B_ECO2)/eco2_route.log)

$(ECO2_STAMPS)/splice.md5: $(QEP_B_ECO2)/7_1_map.def $(QEP_B_ECO2)/7_2_scratch.def $(QEP_B_ECO2)/7_2_branches.txt \
		scripts/eco2_splice.py
	$(stamp)

$(QEP_B_ECO2)/7_3_splice.def: $(ECO2_STAMPS)/splice.md5
	@python3 scripts/eco2_splice.py --map $(QEP_B_ECO2)/7_1_map.def --scratch $(QEP_B_ECO2)/7_2_scratch.def \
		--plan $(QEP_B_ECO2)/7_1_route.tcl --branches $(QEP_B_ECO2)/7_2_branches.txt --out $@

# final database, DEF, netlist, parasitics and timing, one mode a session
$(ECO2_STAMPS)/final.md5: $(QEP_B_ECO2)/7_3_splice.def $(QEP_B_ECO2)/7_1_spares_used.tsv $(SETUP) \
		flow/eco2_finish.tcl $(SDC_FILES)
	$(stamp)

$(QEP_B_ECO2)/8_final.def $(QEP_B_ECO2)/8_final.v $(QEP_B_ECO2)/8_final.spef \
		$(QEP_B_ECO2)/8_final_timing_func.txt &: $(ECO2_STAMPS)/final.md5
	@$(eco2_layout) ECO2_MODE=func $(call run_layout_logged,eco2_finish,$(QEP_B_ECO2)/eco2_finish_func.log)

$(QEP_B_ECO2)/8_final_timing_shift.txt: $(QEP_B_ECO2)/8_final_timing_func.txt
	@$(eco2_layout) ECO2_MODE=shift $(call run_layout_logged,eco2_finish,$(QEP_B_ECO2)/eco2_finish_shift.log)

$(ECO2_STAMPS)/gds.md5: $(QEP_B_ECO2)/8_final.def scripts/gds.py
	$(stamp)

$(QEP_B_ECO2)/8_final.gds: $(ECO2_STAMPS)/gds.md5
	@$(PYTHON_EXE) scripts/gds.py --def $(QEP_B_ECO2)/8_final.def --top $(DESIGN) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
		--allow-empty 'fakeram7_256x32|fakeregfile_64x64' --out $@ 2>&1 | tee $(QEP_B_ECO2)/gds.log

# Equivalence of an ECO 2 netlist with the patched RTL. The checker pairs
# registers by name, so its copy of the netlist gives the two used spare
# flops the names of the registers that they hold.
ECO2_EQUIVALENCE_NETLIST ?= $(QEP_B_ECO2)/8_final.v
ECO2_NAMED = $(QEP_B_ECO2)/checks/$(basename $(notdir $(ECO2_EQUIVALENCE_NETLIST)))_named.v

.PHONY: b-eco2-equivalence
b-eco2-equivalence: $(QEP_B_ECO2)/design.json
	@mkdir -p $(QEP_B_ECO2)/checks
	@python3 scripts/eco2_register_names.py --netlist $(ECO2_EQUIVALENCE_NETLIST) \
		--registers $(QEP_B_ECO2)/7_1_registers.txt --synth $(QEP_B_ECO2)/1_synth.v --out $(ECO2_NAMED)
	@$(MAKE) --no-print-directory BUILD=$(QEP_B_ECO2) RTL_FILES="$(qep_b_eco2_rtl_files)" $(QEP_B_SWITCHES) \
		EQUIVALENCE_NETLIST=$(ECO2_NAMED) equivalence

# The own checks on ECO 2's layout: floorplan, spares with the table of
# used spares, scan shift through every chain with the two stitched
# flops, four states on the netlist, the hold table, equivalence with the
# patched RTL, the flags' property check and the GDS comparison with B.
# Every part runs, and the command fails if any part fails.
B_ECO2_FINAL_FILES := 8_final.def 8_final.v 8_final.odb 8_final.gds 7_1_scan_chains.txt 7_1_spares_used.tsv \
	7_1_registers.txt 1_synth.v
B_ECO2_OWN_TARGETS := b-eco2-check-floorplan b-eco2-check-floorplan-bad check-spares-eco2 check-spares-eco2-bad \
	scan-sim-eco2 scan-chains-eco2-bad xcheck-gates-eco2 hold-buffers-eco2 b-eco2-equivalence \
	wrap-flags-proof wrap-flags-proof-bad check-gds-layers check-gds-layers-bad

.PHONY: b-eco2-own-checks xcheck-gates-eco2 hold-buffers-eco2
b-eco2-own-checks: $(QEP_B_ECO2)/design.json
	@for file in $(B_ECO2_FINAL_FILES); do \
		test -f $(QEP_B_ECO2)/$$file || { echo "eco2 own checks: FAIL $(QEP_B_ECO2)/$$file is missing"; exit 1; }; \
	done
	@failed=; \
	for target in $(B_ECO2_OWN_TARGETS); do \
		echo "eco2 own checks: $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2 own checks: FAIL$$failed"; exit 1; fi; \
	echo "eco2 own checks: every part passed"

xcheck-gates-eco2:
	@$(MAKE) --no-print-directory xcheck-gates XCHECK_NETLIST=$(QEP_B_ECO2)/8_final.v CHECKS=$(QEP_B_ECO2)/checks

hold-buffers-eco2:
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) hold-buffers HOLD_DATABASE=$(QEP_B_ECO2)/8_final.odb \
		HOLD_REPORT=$(QEP_B_ECO2)/hold_buffers.rpt CHECKS=$(QEP_B_ECO2)/checks

# tables of ECO 2's integration notes, from the run that the views name
.PHONY: b-eco2-notes
b-eco2-notes: $(QEP_B_ECO2)/8_final.def
	python3 scripts/eco2_notes.py --eco $(QEP_B_ECO2) --base $(QEP_B) --run $(VIEWS_RUN_B_ECO2) --out doc/generated/b_eco2

# picture of ECO 2's new wiring over B's, around the change
.PHONY: b-eco2-picture
b-eco2-picture: $(QEP_B_ECO2)/8_final.gds
	$(PYTHON_EXE) scripts/picture_eco2.py --before $(QEP_B)/6_final.gds --after $(QEP_B_ECO2)/8_final.gds \
		--area 105 0 165 60 --out $(QEP_B_ECO2)/eco2_picture.png

# hand-off views of ECO 2, named after their own run
VIEWS_RUN_B_ECO2 ?= eco2-1
QEP_B_ECO2_VIEWS = VIEWS_RUN=$(VIEWS_RUN_B_ECO2) VIEWS_DATABASE=$(QEP_B_ECO2)/8_final.odb \
	VIEWS_DEF=$(QEP_B_ECO2)/8_final.def VIEWS_NETLIST=$(QEP_B_ECO2)/8_final.v VIEWS_SPEF=$(QEP_B_ECO2)/8_final.spef \
	VIEWS_GDS=$(QEP_B_ECO2)/8_final.gds VIEWS_DIR=$(QEP_B_ECO2)/views VIEWS_COMMITTED=views/b_eco2

.PHONY: b-eco2-views b-eco2-views-copy

b-eco2-views: $(QEP_B_ECO2)/8_final.gds
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) $(QEP_B_ECO2_VIEWS) views

b-eco2-views-copy: $(QEP_B_ECO2)/8_final.gds
	@$(MAKE) --no-print-directory $(QEP_B_SETTINGS) $(QEP_B_ECO2_VIEWS) views-copy

# Checks of B's outline and spares read its final DEF once it exists.
B_LAYOUT ?= $(QEP_B)
B_CHECKS ?= $(QEP_B)/checks
B_DEF ?= $(call first_built,$(B_LAYOUT)/6_final.def $(B_LAYOUT)/3_1_gpl.def)
B_CHAINS ?= $(if $(findstring 6_final,$(B_DEF)),$(B_LAYOUT)/4_cts_scan_chains.txt,$(B_LAYOUT)/scan_chains.txt)
# B's outline (Mangaia-QEP specification, section Derivative B)
QEP_B_PLAN := --outline 200.448 160.380 --aspect 1.25 --max-width 201
RELEASE_GPL_DEF ?= $(RELEASE)/3_1_gpl.def

.PHONY: b-check-floorplan b-check-floorplan-bad check-spares check-spares-bad

# floorplan, macros, pins, bands, layers and scan at B's outline, with the
# utilization stated with the spares and the spare flops listed apart
b-check-floorplan:
	@mkdir -p $(B_CHECKS)
	python3 scripts/check_floorplan.py --def $(B_DEF) --floorplan-def $(B_LAYOUT)/2_floorplan.def \
		--chains $(B_CHAINS) $(QEP_B_PLAN) --spares 2>&1 | tee $(B_CHECKS)/floorplan.log

# B's plan held against the release's placement, which is too wide and
# has no spares, and B's layout with a chain list that holds a spare flop
b-check-floorplan-bad:
	@mkdir -p $(B_CHECKS)
	@if python3 scripts/check_floorplan.py --def $(RELEASE_GPL_DEF) --only utilization,outline,scan $(QEP_B_PLAN) \
		--spares > $(B_CHECKS)/floorplan_bad_release.log 2>&1; then \
		echo "b floorplan: the release's placement passed at B's outline"; exit 1; fi
	@grep -q 'FAIL aspect 2.500 is not 1.25 within 1%' $(B_CHECKS)/floorplan_bad_release.log
	@grep -q 'FAIL die width 283.500 um is over 201.000 um' $(B_CHECKS)/floorplan_bad_release.log
	@grep -q 'FAIL .*holds no spare cells' $(B_CHECKS)/floorplan_bad_release.log
	@grep -q 'FAIL the design holds no spare flop' $(B_CHECKS)/floorplan_bad_release.log
	@grep 'FAIL' $(B_CHECKS)/floorplan_bad_release.log
	@python3 tests/cases/scan_spare_listed.py --chains $(B_CHAINS) --chain 3 --spare spare_07_flop \
		--out $(B_CHECKS)/floorplan_spare_listed.txt
	@if python3 scripts/check_floorplan.py --def $(B_DEF) --only scan --chains $(B_CHECKS)/floorplan_spare_listed.txt \
		--spares > $(B_CHECKS)/floorplan_bad_spare.log 2>&1; then \
		echo "b floorplan: a chain list with a spare flop passed"; exit 1; fi
	@grep 'FAIL' $(B_CHECKS)/floorplan_bad_spare.log
	@grep -q 'FAIL chain 3 lists 1 spare flops, such as spare_07_flop' $(B_CHECKS)/floorplan_bad_spare.log
	@echo "b floorplan: the release's placement and the chain list with a spare flop fail as they must"

# Spare groups: complete, tied, open, clocked, out of the chains, about 1%
# of the logic cells and spread over the logic area, with their places
check-spares:
	@mkdir -p $(B_CHECKS)
	python3 scripts/check_spares.py --def $(B_DEF) --spares $(B_LAYOUT)/spares.txt \
		--logic-cells $(B_LAYOUT)/1_logic_cells.txt \
		--chains $(wildcard $(B_LAYOUT)/scan_chains.txt $(B_LAYOUT)/4_cts_scan_chains.txt) \
		--table $(B_CHECKS)/spares.csv 2>&1 | tee $(B_CHECKS)/spares.log

# the same on copies of the DEF with group 26 removed, moved into the
# south-east corner, and with its NAND output driving its inverter
run_spares_bad = python3 scripts/check_spares.py --def $(B_CHECKS)/spares_$(1).def --spares $(B_LAYOUT)/spares.txt \
	--logic-cells $(B_LAYOUT)/1_logic_cells.txt --chains $(B_CHAINS) > $(B_CHECKS)/spares_$(1).log 2>&1

check-spares-bad:
	@mkdir -p $(B_CHECKS)
	@for fault in removed corner connected; do \
		python3 tests/cases/spares_faults.py --def $(B_DEF) --fault $$fault --group spare_26 \
			--out $(B_CHECKS)/spares_$$fault.def || exit 1; \
		if $(call run_spares_bad,$$fault); then echo "spares: the DEF with group 26 $$fault passed"; exit 1; fi; \
		grep 'FAIL' $(B_CHECKS)/spares_$$fault.log; \
	done
	@grep -q 'FAIL group spare_26 of the list is not in the DEF' $(B_CHECKS)/spares_removed.log
	@grep -q 'FAIL no group stands at the grid point' $(B_CHECKS)/spares_removed.log
	@grep -q 'FAIL groups spare_05 and spare_26 are .* apart, under' $(B_CHECKS)/spares_corner.log
	@grep -q 'FAIL group spare_26 at .* is on no grid point' $(B_CHECKS)/spares_corner.log
	@grep -q 'FAIL spare_26_nand2 output Y is connected' $(B_CHECKS)/spares_connected.log
	@echo "spares: the DEFs with group 26 removed, in a corner and used fail as they must"

# The own checks on B's final layout, with B's settings: floorplan at B's
# outline and width with bands, layers and scan, the spares, scan shift with
# the spare flops apart, four states on the RTL and the netlist, the SLVT
# share, port-register clocks, bus slack, the ring tests on the RTL and on
# two chained instances of the final netlist, hold buffers, the views' bad
# cases and equivalence of the final netlist. Every part runs, and the
# command fails if any part fails.
B_FINAL_FILES := 2_floorplan.def 6_final.def 6_final.v 6_final.odb 4_cts_scan_chains.txt scan_chains.txt spares.txt \
	1_logic_cells.txt
B_OWN_TARGETS := scan-sim xcheck xcheck-gates check-vt check-port-clocks bus-plan ring-pair ring-pair-gates ring-node hold-buffers \
	check-views-lef-bad check-views-lib-bad check-views-sdc-bad equivalence

b-own-checks: $(QEP_B)/design.json
	@for file in $(B_FINAL_FILES); do \
		test -f $(QEP_B)/$$file || { echo "b own checks: FAIL $(QEP_B)/$$file is missing, so B is not built"; exit 1; }; \
	done
	@failed=; \
	$(MAKE) --no-print-directory b-check-floorplan B_DEF=$(QEP_B)/6_final.def || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory check-spares B_DEF=$(QEP_B)/6_final.def || failed="$$failed spares"; \
	for target in $(B_OWN_TARGETS); do \
		echo "b own checks: $$target"; \
		$(MAKE) --no-print-directory $(QEP_B_SETTINGS) $(QEP_B_VIEWS) SCAN_SPARES=1 \
			EQUIVALENCE_NETLIST=$(QEP_B)/6_final.v $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "b own checks: FAIL$$failed"; exit 1; fi; \
	echo "b own checks: every part passed"

# ECO 2 checks

# ECO 2 takes spare cells of B into use in metal alone. Its checks read the
# ECO's layout in B_ECO2, with the table of used spares and the chain list
# that its script writes, and B's spare list, counts and GDS in B_LAYOUT.
# Until the ECO exists, make b-eco2-case writes a test case, and
# B_ECO2=$(B_ECO2_CASE) points the checks at it.
B_ECO2 ?= build/qep_b_eco2
B_ECO2_DEF ?= $(B_ECO2)/8_final.def
B_ECO2_NETLIST ?= $(B_ECO2)/8_final.v
B_ECO2_USED ?= $(B_ECO2)/7_1_spares_used.tsv
B_ECO2_CHAINS ?= $(B_ECO2)/7_1_scan_chains.txt
B_ECO2_GDS ?= $(B_ECO2)/8_final.gds
B_ECO2_CHECKS ?= $(B_ECO2)/checks
B_ECO2_CASE := build/qep_b_eco2_case
B_ECO2_MASKS ?= V1 V2 V3 V4 M2 M3 M4 M5
LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyp

# The bad table lacks the first used flop, which the checks must then find
# used without a row
B_ECO2_BAD_USED := $(B_ECO2_CHECKS)/spares_used_bad.tsv
eco2_removed = $$(awk -F'\t' '$$2 == "flop" { print $$1; exit }' $(B_ECO2_USED))
define eco2_bad_table
mkdir -p $(B_ECO2_CHECKS)
test -n "$(eco2_removed)" || { echo "eco2: FAIL $(B_ECO2_USED) lists no used flop"; exit 1; }
awk -F'\t' 'NR == 1 || $$2 != "flop" || removed++' $(B_ECO2_USED) > $(B_ECO2_BAD_USED)
echo "eco2: $(B_ECO2_BAD_USED) is the table without $(eco2_removed)"
endef

.PHONY: b-eco2-case check-spares-eco2 check-spares-eco2-bad scan-sim-eco2 scan-chains-eco2-bad b-eco2-check-floorplan \
	b-eco2-check-floorplan-bad check-gds-layers check-gds-layers-bad

# test case on B's layout: spare_26_nor2 standing in for a NOR2 of the
# design, spare_26_flop cut into the nearest chain, and a GDS with one
# square on each planned mask
b-eco2-case:
	@python3 tests/cases/eco2_spares_used.py --def $(B_LAYOUT)/6_final.def --netlist $(B_LAYOUT)/6_final.v \
		--chains $(B_LAYOUT)/4_cts_scan_chains.txt --group spare_26 --out $(B_ECO2_CASE)
	@$(PYTHON_EXE) tests/cases/gds_shapes_added.py --gds $(B_LAYOUT)/6_final.gds --layer-map $(LAYER_MAP) \
		--layers $(B_ECO2_MASKS) --out $(B_ECO2_CASE)/8_final.gds

# spare groups of the ECO's layout, the used spares by their new
# connections, and the spares used and left by group
run_spares_eco2 = python3 scripts/check_spares.py --def $(B_ECO2_DEF) --spares $(B_LAYOUT)/spares.txt \
	--logic-cells $(B_LAYOUT)/1_logic_cells.txt --chains $(B_ECO2_CHAINS) --used $(1)

check-spares-eco2:
	@mkdir -p $(B_ECO2_CHECKS)
	@echo "eco2 spares: $(B_ECO2_DEF) with $(B_ECO2_USED)"
	@$(call run_spares_eco2,$(B_ECO2_USED)) --table $(B_ECO2_CHECKS)/spares.csv \
		--usage $(B_ECO2_CHECKS)/spares_used_left.csv 2>&1 | tee $(B_ECO2_CHECKS)/spares.log
	@echo "eco2 spares: passed, spares used and left in $(B_ECO2_CHECKS)/spares_used_left.csv"

check-spares-eco2-bad:
	@$(eco2_bad_table)
	@if $(call run_spares_eco2,$(B_ECO2_BAD_USED)) > $(B_ECO2_CHECKS)/spares_bad.log 2>&1; then \
		echo "eco2 spares: the table without $(eco2_removed) passed"; exit 1; fi
	@grep 'FAIL' $(B_ECO2_CHECKS)/spares_bad.log
	@grep -q "FAIL $(eco2_removed) output QN is connected" $(B_ECO2_CHECKS)/spares_bad.log
	@grep -q "FAIL $(eco2_removed) is in chain [0-9]* of $(B_ECO2_CHAINS)" $(B_ECO2_CHECKS)/spares_bad.log
	@echo "eco2 spares: the table without $(eco2_removed) fails as it must"

# scan shift through every chain of the ECO's netlist, with the used flops
scan-sim-eco2:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(B_ECO2_NETLIST) SCAN_CHAINS=$(B_ECO2_CHAINS) \
		SCAN_USED=$(B_ECO2_USED) SCAN_SPARES=1 CHECKS=$(B_ECO2_CHECKS)

scan-chains-eco2-bad:
	@$(eco2_bad_table)
	@if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(B_ECO2_NETLIST) SCAN_CHAINS=$(B_ECO2_CHAINS) \
		SCAN_USED=$(B_ECO2_BAD_USED) SCAN_SPARES=1 CHECKS=$(B_ECO2_CHECKS)/scan_bad > /dev/null 2>&1; then \
		echo "eco2 scan: the table without $(eco2_removed) passed"; exit 1; fi
	@grep 'FAIL' $(B_ECO2_CHECKS)/scan_bad/scan_sim.log
	@grep -q "FAIL spare flop $(eco2_removed) is listed in chain" $(B_ECO2_CHECKS)/scan_bad/scan_sim.log
	@echo "eco2 scan: the table without $(eco2_removed) fails as it must"

# floorplan, bands, layers and scan of the ECO's layout at B's outline
run_floorplan_eco2 = python3 scripts/check_floorplan.py --def $(B_ECO2_DEF) --chains $(B_ECO2_CHAINS) --spares --used $(1)

b-eco2-check-floorplan:
	@mkdir -p $(B_ECO2_CHECKS)
	@$(call run_floorplan_eco2,$(B_ECO2_USED)) --floorplan-def $(B_LAYOUT)/2_floorplan.def $(QEP_B_PLAN) 2>&1 \
		| tee $(B_ECO2_CHECKS)/floorplan.log

b-eco2-check-floorplan-bad:
	@$(eco2_bad_table)
	@if $(call run_floorplan_eco2,$(B_ECO2_BAD_USED)) --only scan > $(B_ECO2_CHECKS)/floorplan_bad.log 2>&1; then \
		echo "eco2 floorplan: the table without $(eco2_removed) passed"; exit 1; fi
	@grep 'FAIL' $(B_ECO2_CHECKS)/floorplan_bad.log
	@grep -q "FAIL chain [0-9]* lists 1 spare flops, such as $(eco2_removed)" $(B_ECO2_CHECKS)/floorplan_bad.log
	@echo "eco2 floorplan: the table without $(eco2_removed) fails as it must"

# Masks of the ECO: the layers on which its GDS differs from B's, held to
# the planned list and written to the report that the hand-off cites
check-gds-layers:
	@mkdir -p $(B_ECO2_CHECKS)
	@$(PYTHON_EXE) scripts/compare_gds_layers.py --before $(B_LAYOUT)/6_final.gds --after $(B_ECO2_GDS) \
		--layer-map $(LAYER_MAP) --expect $(B_ECO2_MASKS) --report $(B_ECO2_CHECKS)/gds_layers.rpt

# the same on a copy of B's GDS with squares on M2 and M7, and on B's GDS
# against itself
check-gds-layers-bad:
	@mkdir -p $(B_ECO2_CHECKS)
	@$(PYTHON_EXE) tests/cases/gds_shapes_added.py --gds $(B_LAYOUT)/6_final.gds --layer-map $(LAYER_MAP) \
		--layers M2 M7 --out $(B_ECO2_CHECKS)/gds_m2_m7.gds
	@if $(PYTHON_EXE) scripts/compare_gds_layers.py --before $(B_LAYOUT)/6_final.gds --after $(B_ECO2_CHECKS)/gds_m2_m7.gds \
		--layer-map $(LAYER_MAP) --expect $(B_ECO2_MASKS) --report $(B_ECO2_CHECKS)/gds_layers_m2_m7.rpt \
		> $(B_ECO2_CHECKS)/gds_layers_m2_m7.log 2>&1; then \
		echo "gds layers: the GDS with M7 added passed"; exit 1; fi
	@grep 'FAIL' $(B_ECO2_CHECKS)/gds_layers_m2_m7.log
	@grep -q 'FAIL M7 differs, which is not planned' $(B_ECO2_CHECKS)/gds_layers_m2_m7.log
	@if $(PYTHON_EXE) scripts/compare_gds_layers.py --before $(B_LAYOUT)/6_final.gds --after $(B_LAYOUT)/6_final.gds \
		--layer-map $(LAYER_MAP) --expect $(B_ECO2_MASKS) --report $(B_ECO2_CHECKS)/gds_layers_same.rpt \
		> $(B_ECO2_CHECKS)/gds_layers_same.log 2>&1; then \
		echo "gds layers: B's GDS against itself passed"; exit 1; fi
	@grep -c 'FAIL .* is planned and does not differ' $(B_ECO2_CHECKS)/gds_layers_same.log \
		| grep -qx '$(words $(B_ECO2_MASKS))'
	@grep -q 'masks that differ: none' $(B_ECO2_CHECKS)/gds_layers_same.log
	@echo "gds layers: the GDS with M7 added and B's GDS against itself fail as they must"

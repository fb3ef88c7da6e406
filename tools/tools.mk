# Tool command lines

SYNTH := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
EQUIVALENCE_INPUTS := tools/eqcheck.yaml tools/remove_ports.py

# Settings that only the layout tool takes, sourced by the flow's setup
export LAYOUT_HOOKS := tools/layout_hooks.tcl
SETUP += $(LAYOUT_HOOKS)

# Show the flow's own progress lines and the tools' errors while the full
# output goes to the log
progress = sed -u -n -e '/^[a-z][a-z ]*: /p' -e '/^ERROR\|^Error\|\[ERROR/p'

# synthesis, which also writes its inner stages for the equivalence check
run_synthesis = rm -rf $(BUILD)/1_synth_stages && $(SYNTH) tools/synth.tcl 2>&1 \
	| tee $(BUILD)/1_synth.log | $(progress)

# Layout stage $(1), from flow/$(1).tcl, logged to $(2). A constraint
# whose objects all go during the stage matches nothing from then on, so
# the stage fails.
run_layout_logged = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/$(1).tcl 2>&1 \
	| tee $(2) | $(progress) \
	&& if grep -q '^\[WARNING STA-[0-9]*\] .* is dropped:' $(2); then \
		grep '^\[WARNING STA-[0-9]*\] .* is dropped:' $(2) | cut -c1-200; \
		echo "$(1): constraints were dropped"; exit 1; fi

# Layout stage $(1) of the block, with its log named $(2) if given
run_layout = $(call run_layout_logged,$(1),$(BUILD)/$(or $(2),$(1)).log)

# synthesis of the ECO's new logic alone, module $(1) from files $(2)
run_eco_synthesis = BUILD_DIR=$(ECO) ECO_MODULE=$(1) ECO_RTL_FILES="$(2)" $(SYNTH) tools/eco_synth.tcl 2>&1 \
	| tee $(ECO)/7_0_logic.log | $(progress)

# Equivalence of $(EQUIVALENCE_NETLIST) with the RTL. The check refuses a
# path through a link and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below. The scan outputs are
# taken off both sides, and scan_en is held at 0 in the job.
EQUIVALENCE_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2[12]*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
comma := ,
space := $(subst ,, )

define prove_equivalence
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	@echo "equivalence: writing the reference"
	@$(SYNTH) ref --top $(DESIGN) --threads $(THREADS) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIVALENCE_DIR)/inputs/reference.findings \
		-o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	@cp -r $(BUILD)/1_synth_stages $(EQUIVALENCE_DIR)/inputs/stages
	@python3 tools/remove_ports.py scan_out < $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/inputs/netlist.v
	@sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
		tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: proving $(EQUIVALENCE_NETLIST) against the RTL"
	@start=$$SECONDS; cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee check.log | tail -2 \
		&& echo "equivalence: passed in $$((SECONDS - start)) s"
endef

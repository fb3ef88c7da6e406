# Project checks beside sign-off

SIMULATOR ?= poppy
CHECK_THREADS ?= 4
CHECKS ?= $(BUILD)/checks

# Stop any run that hangs, which counts as a failure
CHECK_TIMEOUT ?= 600

# The checks take what the flow has built and never start a layout stage,
# so each one fails when its input is missing. Each bad case passes only
# when its check fails for the planted fault.

first_built = $(firstword $(wildcard $(1)) $(lastword $(1)))

.PHONY: scan-sim scan-sim-bad scan-sim-clock-bad scan-sim-spares-bad xcheck xcheck-bad xcheck-gates xcheck-gates-bad check-vt check-vt-bad \
	check-port-clocks check-port-clocks-bad bus-plan bus-plan-bad

# Scan shift through every chain of a stitched netlist $(1), the final one
# once it exists, with the chain list $(2), logged to $(3). Chains invert at
# every flop, and the bench expects that. Each clock shifts its own chains
# while the other is held low. Spare flops are listed apart in the log, and
# SCAN_SPARES=1 makes their absence a failure. SCAN_USED names an ECO's
# table of used spares, whose flops stand in the chains.
SCAN_NETLIST ?= $(call first_built,$(BUILD)/6_final.v $(BUILD)/3_1_gpl.v)
SCAN_SPARES ?=
SCAN_USED ?=
# The clock tree stage orders the chains again by clock leaf, so a routed
# netlist takes that stage's list
SCAN_CHAINS ?= $(if $(findstring 6_final,$(SCAN_NETLIST)),$(BUILD)/4_cts_scan_chains.txt,$(BUILD)/scan_chains.txt)

run_scan_sim = mkdir -p $(CHECKS) && start=$$SECONDS \
	&& python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --netlist $(1) --out $(CHECKS)/cells.v \
		--file-list $(CHECKS)/cells.f \
	&& python3 scripts/scan_chains.py --chains $(2) --plusargs $(CHECKS)/scan_chains.f --netlist $(1) \
		$(if $(SCAN_SPARES),--expect-spares) $(if $(SCAN_USED),--used $(SCAN_USED)) | tee $(CHECKS)/$(3).log \
	&& echo "scan sim: simulating $(1)" \
	&& timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
		--build-threads $(CHECK_THREADS) --top scan_shift_tb -f $(CHECKS)/cells.f -f $(CHECKS)/scan_chains.f \
		$(1) tests/scan_shift_tb.sv 2>&1 | tee -a $(CHECKS)/$(3).log \
	&& grep -q '^SCAN PASS' $(CHECKS)/$(3).log \
	&& echo "scan sim: passed in $$((SECONDS - start)) s"

scan-sim:
	@$(call run_scan_sim,$(SCAN_NETLIST),$(SCAN_CHAINS),scan_sim)

# the same on a copy of the netlist in which chain 7 skips a flop
scan-sim-bad:
	@mkdir -p $(CHECKS)
	@python3 tests/cases/scan_link_skipped.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain 7 \
		--out $(CHECKS)/scan_link_skipped.v
	@if $(call run_scan_sim,$(CHECKS)/scan_link_skipped.v,$(SCAN_CHAINS),scan_sim_bad); then \
		echo "scan sim: a chain that skips a flop passed"; exit 1; fi
	@grep -Eq 'FAIL chain +7 is listed' $(CHECKS)/scan_sim_bad.log
	@echo "scan sim: the netlist with a skipped flop fails as it must"

# the same with a chain list in which chains 5, 7 and 15 name the other
# clock, as the list of the clock tree stage did in release 1.0. It is made
# from the correct list by swapping the clock names of those three chains.
scan-sim-clock-bad:
	@mkdir -p $(CHECKS)
	@python3 tests/cases/scan_clocks_swapped.py --chains $(SCAN_CHAINS) --swap 5,7,15 \
		--out $(CHECKS)/scan_clocks_swapped.txt
	@if $(call run_scan_sim,$(SCAN_NETLIST),$(CHECKS)/scan_clocks_swapped.txt,scan_sim_clock_bad); then \
		echo "scan sim: a chain list with the wrong clocks for chains 5, 7 and 15 passed"; exit 1; fi
	@for listed in 5:ring_clk 7:ring_clk 15:core_clk; do \
		grep -Eq "FAIL chain +$${listed%:*} is listed on $${listed#*:}, and its flops do not shift" \
			$(CHECKS)/scan_sim_clock_bad.log \
			|| { echo "scan sim: chain $${listed%:*} did not fail on $${listed#*:}"; exit 1; }; \
	done
	@grep -q '^SCAN FAIL 3 of 16 chains' $(CHECKS)/scan_sim_clock_bad.log \
		|| { echo "scan sim: chains other than 5, 7 and 15 failed too"; exit 1; }
	@echo "scan sim: the chain list with the wrong clocks fails as it must"

# the same with a chain list in which chain 3 takes the spare flop of group 7
scan-sim-spares-bad:
	@mkdir -p $(CHECKS)
	@python3 tests/cases/scan_spare_listed.py --chains $(SCAN_CHAINS) --chain 3 --spare spare_07_flop \
		--out $(CHECKS)/scan_spare_listed.txt
	@if $(call run_scan_sim,$(SCAN_NETLIST),$(CHECKS)/scan_spare_listed.txt,scan_sim_spares_bad); then \
		echo "scan sim: a chain list with a spare flop passed"; exit 1; fi
	@grep -q 'FAIL spare flop spare_07_flop is listed in chain 3' $(CHECKS)/scan_sim_spares_bad.log
	@echo "scan sim: the chain list with a spare flop fails as it must"

# Four-state run of the RTL $(1) from all X through both resets and some
# traffic, logged to $(2)
run_xcheck = mkdir -p $(CHECKS) && start=$$SECONDS \
	&& timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) \
		--build-threads $(CHECK_THREADS) --top xprop_tb models/*.v $(1) tests/xprop_tb.sv 2>&1 \
		| tee $(CHECKS)/$(2).log \
	&& grep -q '^XCHECK PASS' $(CHECKS)/$(2).log \
	&& echo "xcheck: passed in $$((SECONDS - start)) s"

xcheck:
	@$(call run_xcheck,$(RTL_FILES),xcheck)

# the same on a copy of the RTL without the reset of out_tlast
xcheck-bad:
	@python3 tests/cases/reset_removed.py --out $(CHECKS)/reset_removed
	@if $(call run_xcheck,-f $(CHECKS)/reset_removed/rtl.f,xcheck_bad); then \
		echo "xcheck: the RTL without the reset of out_tlast passed"; exit 1; fi
	@grep -q 'FAIL at .* out_tlast is unknown' $(CHECKS)/xcheck_bad.log
	@echo "xcheck: the RTL without the reset of out_tlast fails as it must"

# SLVT share of the final or placed design
VT_DESIGN ?= $(call first_built,$(BUILD)/6_final.def $(BUILD)/3_place.def $(BUILD)/3_1_gpl.def)

check-vt:
	@python3 scripts/check_vt.py $(VT_DESIGN)

check-vt-bad:
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_vt.py tests/cases/vt_slvt_heavy.def | tee $(CHECKS)/check_vt_bad.log; then \
		echo "check vt: a design with 30% SLVT passed"; exit 1; fi
	@grep -q 'FAIL SLVT is 30.0% of cells' $(CHECKS)/check_vt_bad.log
	@echo "check vt: the design with 30% SLVT fails as it must"

# Layout check $(1) on database $(2), reporting to $(3), in the layout tool
# with the thread count pinned
run_check = mkdir -p $(CHECKS) && CHECK_DATABASE=$(2) CHECK_REPORT=$(3) CHECK_SCRATCH=$(CHECKS) \
	THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) \
	scripts/$(1).tcl 2>&1 | tee $(CHECKS)/$(4).log | $(progress)

# Clock latency and skew at the port registers, for the documents. The
# sign-off judges this skew, so the check fails only when it cannot run.
PORT_CLOCKS_DATABASE ?= $(call first_built,$(BUILD)/6_final.odb $(BUILD)/4_cts.odb)
PORT_CLOCKS_REPORT ?= $(BUILD)/port_clocks.rpt

check-port-clocks:
	@$(call run_check,port_clocks,$(PORT_CLOCKS_DATABASE),$(PORT_CLOCKS_REPORT),port_clocks)

check-port-clocks-bad:
	@if $(call run_check,port_clocks,tests/cases/not_a_database.odb,$(CHECKS)/port_clocks_bad.rpt,port_clocks_bad); \
		then echo "port clocks: a file that is no database passed"; exit 1; fi
	@grep -q 'ORD-0054' $(CHECKS)/port_clocks_bad.log
	@echo "port clocks: the file that is no database fails as it must"

# Worst slack and layers of the long buses at the slow corner
BUS_DATABASE ?= $(call first_built,$(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb)
BUS_LIST ?= scripts/buses.tcl
BUS_REPORT ?= $(BUILD)/bus_slack.rpt
export BUS_LIST

bus-plan:
	@$(call run_check,bus_slack,$(BUS_DATABASE),$(BUS_REPORT),bus_slack)

# the same with a bus list that names a register the netlist lacks
bus-plan-bad: BUS_LIST = tests/cases/buses_unmatched.tcl
bus-plan-bad:
	@if $(call run_check,bus_slack,$(BUS_DATABASE),$(CHECKS)/bus_slack_bad.rpt,bus_slack_bad); then \
		echo "bus slack: a bus list with an unknown register passed"; exit 1; fi
	@grep -q 'row_station.* matches nothing' $(CHECKS)/bus_slack_bad.log
	@echo "bus slack: the bus list with an unknown register fails as it must"

# The same four-state run on a netlist $(1), with the kit's cell models and
# without timing, logged to $(2). Every clock gate of the netlist must be
# watched, and scan_out is only reported.
XCHECK_NETLIST ?= $(BUILD)/6_final.v

xcheck_gate_count = grep -cE '^ *ICGx[0-9]+\w* ' $(1) || { echo "xcheck: FAIL no clock gate in $(1)" >&2; false; }

run_xcheck_gates = mkdir -p $(CHECKS) && start=$$SECONDS \
	&& python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --netlist $(1) --out $(CHECKS)/xcheck_cells.v \
		--file-list $(CHECKS)/xcheck_cells.f \
	&& gates=$$($(call xcheck_gate_count,$(1))) \
	&& echo "xcheck: simulating $(1) with $$gates clock gates" \
	&& timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
		--build-threads $(CHECK_THREADS) --top xprop_tb -f $(CHECKS)/xcheck_cells.f $(1) tests/xprop_tb.sv \
		+netlist +clock_gates=$$gates 2>&1 | tee $(CHECKS)/$(2).log \
	&& grep -q '^XCHECK PASS' $(CHECKS)/$(2).log \
	&& echo "xcheck: passed in $$((SECONDS - start)) s"

xcheck-gates:
	@$(call run_xcheck_gates,$(XCHECK_NETLIST),xcheck_gates)

# the same on two copies of the netlist, one without the reset of
# out_tvalid and one without the reset term of the active-set clock gate
xcheck-gates-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --netlist $(XCHECK_NETLIST) \
		--out $(CHECKS)/xcheck_cells.v --file-list $(CHECKS)/xcheck_cells.f
	@python3 tests/cases/reset_cut.py --netlist $(XCHECK_NETLIST) --models $(CHECKS)/xcheck_cells.f \
		--register u_obuf.out_tvalid --out $(CHECKS)/reset_cut_valid.v
	@python3 tests/cases/reset_cut.py --netlist $(XCHECK_NETLIST) --models $(CHECKS)/xcheck_cells.f \
		--register u_cfg.u_active_gate.u_icg --out $(CHECKS)/reset_cut_gate.v
	@if $(call run_xcheck_gates,$(CHECKS)/reset_cut_valid.v,xcheck_gates_bad_valid); then \
		echo "xcheck: the netlist without the reset of out_tvalid passed"; exit 1; fi
	@grep -q 'FAIL at .* out_tvalid is unknown' $(CHECKS)/xcheck_gates_bad_valid.log
	@echo "xcheck: the netlist without the reset of out_tvalid fails as it must"
	@if $(call run_xcheck_gates,$(CHECKS)/reset_cut_gate.v,xcheck_gates_bad_gate); then \
		echo "xcheck: the netlist without the reset of the active-set clock gate passed"; exit 1; fi
	@grep -q 'FAIL at .* enable of clock gate .*u_cfg\.u_active_gate\.u_icg is unknown' \
		$(CHECKS)/xcheck_gates_bad_gate.log
	@echo "xcheck: the netlist without the reset of the active-set clock gate fails as it must"
# Hold buffers of a layout sorted by the endpoint each one protects
HOLD_DATABASE ?= $(call first_built,$(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/5_1_grt.odb $(BUILD)/4_cts.odb)
HOLD_REPORT ?= $(BUILD)/hold_buffers.rpt

.PHONY: hold-buffers hold-buffers-bad
hold-buffers:
	@$(call run_check,hold_buffers,$(HOLD_DATABASE),$(HOLD_REPORT),hold_buffers)

hold-buffers-bad:
	@if $(call run_check,hold_buffers,tests/cases/not_a_database.odb,$(CHECKS)/hold_buffers_bad.rpt,hold_buffers_bad); \
		then echo "hold buffers: a file that is no database passed"; exit 1; fi
	@grep -q 'ORD-0054' $(CHECKS)/hold_buffers_bad.log
	@echo "hold buffers: the file that is no database fails as it must"

# Diagnosis of hold at the fast corner of a routed layout: the same layout
# timed in one session with both corners or with the fast corner alone,
# with the parasitics and Liberty files given (scripts/hold_corners.tcl)
HOLD_DATABASE_FINAL ?= $(BUILD)/6_final.odb
HOLD_SESSION ?= both
HOLD_SPEF ?= $(BUILD)/6_final.spef
HOLD_LIBERTY ?=
HOLD_ENDPOINTS ?=
HOLD_CORNERS_REPORT ?= $(CHECKS)/hold_corners_$(HOLD_SESSION).txt

.PHONY: hold-corners port-cone-holds
hold-corners:
	@mkdir -p $(CHECKS)
	@CHECK_DATABASE=$(HOLD_DATABASE_FINAL) HOLD_SESSION=$(HOLD_SESSION) HOLD_SPEF=$(HOLD_SPEF) \
		HOLD_LIBERTY=$(HOLD_LIBERTY) HOLD_ENDPOINTS=$(HOLD_ENDPOINTS) HOLD_REPORT=$(HOLD_CORNERS_REPORT) \
		THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash \
		-threads $(CHECK_THREADS) scripts/hold_corners.tcl 2>&1 | tee $(CHECKS)/hold_corners.log | $(progress)

# Hold cells in the fan-out cone of one input port of a routed layout,
# with the flow's parasitics (scripts/port_cone_holds.tcl)
CONE_PORT ?= out_tready
CONE_REPORT ?= $(CHECKS)/port_cone_$(CONE_PORT).txt

port-cone-holds:
	@mkdir -p $(CHECKS)
	@CHECK_DATABASE=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef CONE_PORT=$(CONE_PORT) \
		THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash \
		-threads $(CHECK_THREADS) scripts/port_cone_holds.tcl 2>&1 | tee $(CHECKS)/port_cone.log | $(progress)
	@grep '^port cone: ' $(CHECKS)/port_cone.log > $(CONE_REPORT)

# Clock skew between the active configuration registers and the registers
# they drive, on a layout with its parasitics (scripts/active_set_skew.tcl)
SKEW_DATABASE ?= $(BUILD)/6_final.odb
SKEW_SPEF ?= $(BUILD)/6_final.spef

.PHONY: active-set-skew
active-set-skew:
	@mkdir -p $(CHECKS)
	@SKEW_DATABASE=$(SKEW_DATABASE) SKEW_SPEF=$(SKEW_SPEF) timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash \
		-threads $(CHECK_THREADS) scripts/active_set_skew.tcl 2>&1 | tee $(CHECKS)/active_set_skew.log | grep '^active set'

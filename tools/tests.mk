# Own simulation tests

SIMULATOR := poppy
SIMULATION_MODELS := $(sort $(wildcard models/*.v))

# two chained instances on one ring
RING_PAIR_DIR := $(BUILD)/ring_pair

ring-pair:
	@mkdir -p $(RING_PAIR_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES) $(SIMULATION_MODELS) tests/ring_pair_tb.sv) > $(RING_PAIR_DIR)/files.f
	@echo "ring pair: simulating two chained instances"
	@cd $(RING_PAIR_DIR) && $(SIMULATOR) sim -f files.f --top ring_pair_tb --seed 1 2>&1 | tee run.log | grep -E '^ring pair|passed|failed'

# the same test must fail on a node that takes a reply for a read
ring-pair-bad:
	@rm -rf $(RING_PAIR_DIR)_bad && mkdir -p $(RING_PAIR_DIR)_bad/rtl
	@cp $(RTL_FILES) $(RING_PAIR_DIR)_bad/rtl/
	@sed -i -f tests/cases/ring_node_reply_as_read.sed $(RING_PAIR_DIR)_bad/rtl/qep_ring_node.sv
	@if cmp -s rtl/qep_ring_node.sv $(RING_PAIR_DIR)_bad/rtl/qep_ring_node.sv; then \
		echo "ring pair: the bad input left the ring node unchanged"; exit 1; fi
	@printf '%s\n' $(addprefix rtl/,$(notdir $(RTL_FILES))) $(abspath $(SIMULATION_MODELS) tests/ring_pair_tb.sv) > $(RING_PAIR_DIR)_bad/files.f
	@echo "ring pair: simulating a node that takes a reply for a read"
	@cd $(RING_PAIR_DIR)_bad && ! $(SIMULATOR) sim -f files.f --top ring_pair_tb --seed 1 > run.log 2>&1
	@grep -q '^FAIL read of the first instance' $(RING_PAIR_DIR)_bad/run.log
	@echo "ring pair: the bad node fails as it must"

.PHONY: ring-pair ring-pair-bad

# a core reset against a read on its way, with the answer's synchronizer in
# step with the read pointer's and a ring edge late
RING_NODE_DIR := $(BUILD)/ring_node

ring-node:
	@mkdir -p $(RING_NODE_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES) $(SIMULATION_MODELS) tests/ring_node_tb.sv) > $(RING_NODE_DIR)/files.f
	@echo "ring node: simulating core resets against a read on its way"
	@cd $(RING_NODE_DIR) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f files.f --top ring_node_tb --seed 1 2>&1 \
		| tee run.log | grep -E '^ring node|^FAIL|passed|failed'

# The same test must fail on a node whose mark leaves out the outstanding
# read, only with the toggle late, and on one that sets the refused flag at
# every core reset. Run $(1) is the node with tests/cases/$(2).sed applied,
# and its log must hold $(3).
define run_ring_node_bad
@rm -rf $(RING_NODE_DIR)_$(1) && mkdir -p $(RING_NODE_DIR)_$(1)/rtl
@cp $(RTL_FILES) $(RING_NODE_DIR)_$(1)/rtl/
@sed -i -f tests/cases/$(2).sed $(RING_NODE_DIR)_$(1)/rtl/qep_ring_node.sv
@if cmp -s rtl/qep_ring_node.sv $(RING_NODE_DIR)_$(1)/rtl/qep_ring_node.sv; then \
	echo "ring node: tests/cases/$(2).sed left the ring node unchanged"; exit 1; fi
@printf '%s\n' $(addprefix rtl/,$(notdir $(RTL_FILES))) $(abspath $(SIMULATION_MODELS) tests/ring_node_tb.sv) \
	> $(RING_NODE_DIR)_$(1)/files.f
@echo "ring node: simulating the node of tests/cases/$(2).sed"
@cd $(RING_NODE_DIR)_$(1) && ! timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f files.f --top ring_node_tb --seed 1 > run.log 2>&1
@grep '$(3)' $(RING_NODE_DIR)_$(1)/run.log | head -4
@grep -q '$(3)' $(RING_NODE_DIR)_$(1)/run.log
endef

ring-node-bad:
	$(call run_ring_node_bad,unmarked,ring_node_mark_without_outstanding,^FAIL toggle late.*only the outstanding read marked it)
	@if grep -q '^FAIL in step' $(RING_NODE_DIR)_unmarked/run.log; then \
		echo "ring node: the unmarked node failed with the synchronizers in step, which no bench run shows"; exit 1; fi
	$(call run_ring_node_bad,flagged,ring_node_flag_every_reset,^FAIL .*though the answer was taken)
	@echo "ring node: both bad nodes fail as they must"

.PHONY: ring-node ring-node-bad

# The framing run with its sweep bounded to one try, which cannot bracket
# the edge that sets the framing error, must fail on that bound alone. The
# bench prints its verdict and exits 0 either way.
FRAMING_BOUND_DIR := $(BUILD)/framing_bound
FRAMING_BOUND_MESSAGE := framing sweep did not bracket the edge that sets the error within its bound, +framing_tries=1

framing-bound-bad:
	@mkdir -p $(FRAMING_BOUND_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES) $(SIMULATION_MODELS) tb/qep_model.sv tb/qep_tb.sv) > $(FRAMING_BOUND_DIR)/files.f
	@echo "framing bound: simulating the framing run at 1 ns with +framing_tries=1"
	@cd $(FRAMING_BOUND_DIR) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f files.f --top qep_tb --timescale 1ns/1ps \
		--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 +test=framing +period_ns=1 +framing_tries=1 \
		> run.log 2>&1
	@if grep -q '^BENCH PASS' $(FRAMING_BOUND_DIR)/run.log; then \
		echo "framing bound: the run with a bound of one try passed"; exit 1; fi
	@grep -F 'BENCH FAIL cycle' $(FRAMING_BOUND_DIR)/run.log
	@grep -qF '$(FRAMING_BOUND_MESSAGE)' $(FRAMING_BOUND_DIR)/run.log
	@grep -qx 'BENCH FAIL: 1 errors' $(FRAMING_BOUND_DIR)/run.log
	@echo "framing bound: the run with a bound of one try fails on its bound as it must"

.PHONY: framing-bound-bad

# One run of the bench with plusargs $(2) on the files that $(1)/files.f
# lists, at a core period of 1 ns, logged to $(1)/$(3).log. The bench
# prints its verdict and exits 0 either way.
run_bench = cd $(1) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f files.f --top qep_tb --timescale 1ns/1ps \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 $(2) +period_ns=1 > $(3).log 2>&1

# The same test on two chained instances of a netlist $(1), with the kit's
# cell models and without timing as in the scan shift, logged to $(2)
RING_PAIR_NETLIST ?= $(BUILD)/6_final.v
RING_PAIR_GATES_DIR ?= $(BUILD)/ring_pair_gates

run_ring_pair_gates = mkdir -p $(RING_PAIR_GATES_DIR) && start=$$SECONDS \
	&& python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --netlist $(1) \
		--out $(RING_PAIR_GATES_DIR)/cells.v --file-list $(RING_PAIR_GATES_DIR)/cells.f \
	&& echo "ring pair: simulating two chained instances of $(1)" \
	&& timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
		--build-threads $(CHECK_THREADS) --top ring_pair_tb --seed 1 -f $(RING_PAIR_GATES_DIR)/cells.f $(1) \
		tests/ring_pair_tb.sv 2>&1 | tee $(RING_PAIR_GATES_DIR)/$(2).log | grep -E '^ring pair|^FAIL|passed|failed' \
	&& grep -q '^1 passed, 0 failed' $(RING_PAIR_GATES_DIR)/$(2).log \
	&& echo "ring pair: passed in $$((SECONDS - start)) s"

ring-pair-gates:
	@$(call run_ring_pair_gates,$(RING_PAIR_NETLIST),run)

# the same on a copy of the netlist whose ring output valid is held low
ring-pair-gates-bad:
	@mkdir -p $(RING_PAIR_GATES_DIR)
	@python3 tests/cases/ring_valid_cut.py --netlist $(RING_PAIR_NETLIST) --out $(RING_PAIR_GATES_DIR)/ring_valid_cut.v
	@if $(call run_ring_pair_gates,$(RING_PAIR_GATES_DIR)/ring_valid_cut.v,run_bad); then \
		echo "ring pair: the netlist with ring_out_valid held low passed"; exit 1; fi
	@grep -q '^FAIL read of the first instance: 0 frames out, 2 expected' $(RING_PAIR_GATES_DIR)/run_bad.log
	@echo "ring pair: the netlist with ring_out_valid held low fails as it must"

.PHONY: ring-pair-gates ring-pair-gates-bad

# Read-to-buffer latency of every bench run in a sign-off output, with the
# offset between the ports and the macro pins checked on the RTL
LATENCY_DIR ?= $(BUILD)/latency
LATENCY_SIGNOFF ?= build/signoff/qep
LATENCY_RUN ?=
LATENCY_COMMIT ?=
LATENCY_REPORT ?= runs/latency.rst
LATENCY_THREADS ?= 4
LATENCY_TIMEOUT ?= 600
LATENCY_LOGS := bench coverage mutants/bench0 gatesim activity
LATENCY_CUT_LOG := bench/run.test=workload.log
LATENCY_MODEL ?= tb/qep_model.sv
LATENCY_DESIGN ?= design.json
LATENCY_GROUPS ?=

# offset check logged to $(1), with more arguments from the file $(2)
run_latency_offset = mkdir -p $(LATENCY_DIR) \
	&& printf '%s\n' $(abspath $(RTL_FILES) $(SIMULATION_MODELS) $(LATENCY_MODEL) tests/latency_offset_tb.sv) \
		> $(LATENCY_DIR)/files.f \
	&& echo "latency offset: simulating the RTL with tagged rows$(if $(2), and $(2))" \
	&& cd $(LATENCY_DIR) && timeout $(LATENCY_TIMEOUT) $(SIMULATOR) sim -f files.f $(if $(2),-f $(abspath $(2))) \
		--top latency_offset_tb --timescale 1ns/1ps --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) \
		--seed 1 2>&1 | tee $(1).log | grep -E '^OFFSET|FAIL'

latency-offset:
	@$(call run_latency_offset,offset)
	@grep -q '^OFFSET PASS' $(LATENCY_DIR)/offset.log

# the same check told to expect 4 cycles
latency-offset-bad:
	@if $(call run_latency_offset,offset_bad,tests/cases/latency_offset_wrong.f); then \
		echo "latency offset: the check told to expect 4 cycles passed"; exit 1; fi
	@grep -q 'less the macro interval 21 is 5, expected offset 4' $(LATENCY_DIR)/offset_bad.log
	@echo "latency offset: the check told to expect 4 cycles fails as it must"

latency-report: latency-offset latency-offset-bad
	@if [ -z "$(LATENCY_RUN)" ]; then echo "latency report: FAIL give the sign-off run's name in LATENCY_RUN"; exit 1; fi
	@python3 scripts/latency_report.py --signoff $(LATENCY_SIGNOFF) --run $(LATENCY_RUN) --design $(LATENCY_DESIGN) \
		$(if $(LATENCY_GROUPS),--groups $(LATENCY_GROUPS)) \
		$(if $(LATENCY_COMMIT),--commit $(LATENCY_COMMIT)) --offset-log $(LATENCY_DIR)/offset.log \
		--offset-bad-log $(LATENCY_DIR)/offset_bad.log --out $(LATENCY_REPORT)

# the same on a copy of the bench logs in which one log is cut off
latency-report-bad: latency-offset
	@rm -rf $(LATENCY_DIR)/signoff_bad && mkdir -p $(LATENCY_DIR)/signoff_bad
	@cd $(LATENCY_SIGNOFF) && find $(LATENCY_LOGS) -name '*.log' -print0 \
		| xargs -0 cp --parents -t $(abspath $(LATENCY_DIR))/signoff_bad
	@sed -i -f tests/cases/latency_log_truncated.sed '$(LATENCY_DIR)/signoff_bad/$(LATENCY_CUT_LOG)'
	@if cmp -s '$(LATENCY_SIGNOFF)/$(LATENCY_CUT_LOG)' '$(LATENCY_DIR)/signoff_bad/$(LATENCY_CUT_LOG)'; then \
		echo "latency report: the bad input left the log unchanged"; exit 1; fi
	@echo "latency report: reading the logs with $(LATENCY_CUT_LOG) cut off"
	@if python3 scripts/latency_report.py --signoff $(LATENCY_DIR)/signoff_bad --run bad --offset-log $(LATENCY_DIR)/offset.log \
		--out $(LATENCY_DIR)/latency_bad.rst > $(LATENCY_DIR)/report_bad.log 2>&1; then \
		echo "latency report: a cut-off log passed"; exit 1; fi
	@grep 'FAIL' $(LATENCY_DIR)/report_bad.log
	@grep -q "run.test=workload.log: ends before the bench's verdict" $(LATENCY_DIR)/report_bad.log
	@if grep 'FAIL .*\.log' $(LATENCY_DIR)/report_bad.log | grep -v -F '$(LATENCY_CUT_LOG)'; then \
		echo "latency report: other logs failed too"; exit 1; fi
	@test ! -e $(LATENCY_DIR)/latency_bad.rst
	@echo "latency report: the cut-off log fails as it must"

.PHONY: latency-offset latency-offset-bad latency-report latency-report-bad

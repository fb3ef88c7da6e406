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

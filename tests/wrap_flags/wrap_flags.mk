# Count wrap flags proof

# The patched row counts unit of ECO 2 on derivative B, written by
# b-eco2-sources
WRAP_FLAGS_RTL ?= build/qep_b_eco2/src/rtl
WRAP_FLAGS_DIR := build/wrap_flags
WRAP_FLAGS_TIMEOUT ?= 120
WRAP_FLAGS_UNIT := $(WRAP_FLAGS_RTL)/qep_row_counts.sv
WRAP_FLAGS_TEST := tests/wrap_flags/wrap_flags_proof.sv tests/wrap_flags/wrap_flags.sby tests/wrap_flags/check_proof.py

# The flag that ignores the clear fails exactly these rules
WRAP_FLAGS_CLEAR_RULES := issued_clear,issued_clear_wins,issued_next_form

.PHONY: wrap-flags-proof wrap-flags-proof-bad

# name the target that writes a missing source
$(WRAP_FLAGS_RTL)/%.sv:
	@echo "wrap flags: FAIL $@ is missing, make b-eco2-sources writes it"
	@exit 1

# Stage the unit $(2) with the package and the wrapper in folder $(1)
define wrap_flags_stage
rm -rf $(1) && mkdir -p $(1) \
	&& cp $(WRAP_FLAGS_RTL)/qep_pkg.sv tests/wrap_flags/wrap_flags_proof.sv tests/wrap_flags/wrap_flags.sby $(1)/ \
	&& cp $(2) $(1)/qep_row_counts.sv
endef

# covers that a clear at the first edge puts out of reach
WRAP_FLAGS_WRAP_COVERS := issued_wrap_reached kept_wrap_reached flags_read_after_wrap

# Run task $(2) of the folder $(1) in mode $(3), show its summary and judge
# it, with the labels $(4) expected to fail
define wrap_flags_run
echo "wrap flags: $(2) task in $(1)"; \
start=$$SECONDS; \
(cd $(1) && timeout $(WRAP_FLAGS_TIMEOUT) sby -f -d $(2) wrap_flags.sby $(2)) > $(1)/$(2).log 2>&1; \
code=$$?; \
sed -n -e 's/^SBY .*\] summary: *\(engine\|failed\|reached\)/wrap flags: \1/p' -e 's/^SBY .*\] DONE/wrap flags: done/p' \
	$(1)/$(2).log | awk '!seen[$$0]++'; \
echo "wrap flags: $(2) task took $$((SECONDS - start)) s, exit code $$code"; \
python3 tests/wrap_flags/check_proof.py --run $(1)/$(2) --mode $(3) --wrapper tests/wrap_flags/wrap_flags_proof.sv \
	--exit-code $$code $(if $(4),--expect-fail $(4))
endef

# every rule proved from any state, and every case the rules name reached
wrap-flags-proof: $(WRAP_FLAGS_UNIT) $(WRAP_FLAGS_RTL)/qep_pkg.sv $(WRAP_FLAGS_TEST)
	@$(call wrap_flags_stage,$(WRAP_FLAGS_DIR)/unit,$(WRAP_FLAGS_UNIT))
	@$(call wrap_flags_run,$(WRAP_FLAGS_DIR)/unit,proof,prove)
	@$(call wrap_flags_run,$(WRAP_FLAGS_DIR)/unit,reach,cover)
	@echo "wrap flags: the flags of $(WRAP_FLAGS_UNIT) keep every rule"

# The same proof on a copy whose issued flag ignores the clear, and the
# cover run on a wrapper that assumes a clear at the first edge, which puts
# every wrap out of reach of the cover run's three edges
wrap-flags-proof-bad: $(WRAP_FLAGS_UNIT) $(WRAP_FLAGS_RTL)/qep_pkg.sv $(WRAP_FLAGS_TEST) tests/wrap_flags/clear_ignored.sed \
		tests/wrap_flags/start_from_clear.sed
	@mkdir -p $(WRAP_FLAGS_DIR)
	@sed -f tests/wrap_flags/clear_ignored.sed $(WRAP_FLAGS_UNIT) > $(WRAP_FLAGS_DIR)/clear_ignored.sv
	@if [ "$$(diff $(WRAP_FLAGS_UNIT) $(WRAP_FLAGS_DIR)/clear_ignored.sv | grep -c '^[<>]')" -ne 4 ] \
		|| grep -q "issued_wrapped <= 1'b0" $(WRAP_FLAGS_DIR)/clear_ignored.sv; then \
		echo "wrap flags: FAIL the bad input did not take the clear out of the issued flag alone"; exit 1; fi
	@$(call wrap_flags_stage,$(WRAP_FLAGS_DIR)/clear_ignored,$(WRAP_FLAGS_DIR)/clear_ignored.sv)
	@$(call wrap_flags_run,$(WRAP_FLAGS_DIR)/clear_ignored,proof,prove,$(WRAP_FLAGS_CLEAR_RULES))
	@grep -q 'summary: *failed assertion wrap_flags_proof.issued_clear ' $(WRAP_FLAGS_DIR)/clear_ignored/proof.log
	@echo "wrap flags: the issued flag that ignores the clear fails the clear rules as it must"
	@$(call wrap_flags_stage,$(WRAP_FLAGS_DIR)/start_from_clear,$(WRAP_FLAGS_UNIT))
	@sed -i -f tests/wrap_flags/start_from_clear.sed $(WRAP_FLAGS_DIR)/start_from_clear/wrap_flags_proof.sv
	@if ! grep -q 'assume (clear)' $(WRAP_FLAGS_DIR)/start_from_clear/wrap_flags_proof.sv; then \
		echo "wrap flags: FAIL the bad input left the wrapper unchanged"; exit 1; fi
	@if { $(call wrap_flags_run,$(WRAP_FLAGS_DIR)/start_from_clear,reach,cover); } \
		> $(WRAP_FLAGS_DIR)/start_from_clear/verdict.log; then \
		cat $(WRAP_FLAGS_DIR)/start_from_clear/verdict.log; \
		echo "wrap flags: FAIL the covers passed from a cleared start"; exit 1; fi
	@cat $(WRAP_FLAGS_DIR)/start_from_clear/verdict.log
	@grep -q 'FAIL assumptions in the model: 1, where none may be' $(WRAP_FLAGS_DIR)/start_from_clear/verdict.log
	@for cover in $(WRAP_FLAGS_WRAP_COVERS); do \
		grep -q "FAIL $$cover is FAIL, expected PASS" $(WRAP_FLAGS_DIR)/start_from_clear/verdict.log \
			|| { echo "wrap flags: FAIL $$cover was reached from a cleared start"; exit 1; }; \
	done
	@echo "wrap flags: the wrapper that starts from a clear fails on its assumption and its unreached covers as it must"

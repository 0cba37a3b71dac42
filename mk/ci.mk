SIGNOFF_CONFIG = signoff/bcp_engine_handback_sram.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LOG = $(BUILD)/ci

# one line a step; the summary line is read by ci
define ci_step
	@mkdir -p $(CI_LOG)
	@echo "== $(1)"
	@if $(2) > $(CI_LOG)/$(1).log 2>&1; then \
		echo "$(1): passed" | tee -a $(CI_LOG)/summary.txt; \
	else \
		tail -n 40 $(CI_LOG)/$(1).log; \
		echo "$(1): FAILED" | tee -a $(CI_LOG)/summary.txt; \
	fi
endef

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	$(call ci_step,cells,$(MAKE) --no-print-directory test-cells)
	$(call ci_step,signoff_function,signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_function)
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-place)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence)
	$(call ci_step,netlist_simulations,$(MAKE) --no-print-directory scan-sim scan-sim-bad reset-sim reset-sim-bad \
		GATE_NETLIST=$(FLOW_DIR)/4_place_global.v)
	$(call ci_step,signoff_early,signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place_global.def \
		--out $(BUILD)/signoff/ci_early)
	@passed=$$(grep -c ': passed' $(CI_LOG)/summary.txt); failed=$$(grep -c ': FAILED' $(CI_LOG)/summary.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: ci

SIGNOFF_CONFIG = signoff/bcp_engine.toml
GRADE_CONFIG = signoff/bcp_engine_950.toml
CI_GRADE_CHECKS ?= lock,design,bench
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
	$(call ci_step,signoff_function_950,$(MAKE) --no-print-directory grade-design && \
		signoff run $(GRADE_CONFIG) --only $(CI_GRADE_CHECKS) --out $(BUILD)/signoff/ci_function_950)
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-place)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence)
	$(call ci_step,netlist_simulations,$(MAKE) --no-print-directory scan-sim scan-sim-bad reset-sim reset-sim-bad \
		GATE_NETLIST=$(FLOW_DIR)/4_place_global.v)
	$(call ci_step,signoff_early,signoff run $(GRADE_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early_950)
	@passed=$$(grep -c ': passed' $(CI_LOG)/summary.txt); failed=$$(grep -c ': FAILED' $(CI_LOG)/summary.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: ci

SIGNOFF_CONFIG = signoff/bcp_engine.toml
GRADE_CONFIG = signoff/bcp_engine_950.toml
COMPACT_CONFIG = signoff/bcp_engine_compact.toml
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
	$(call ci_step,flow_compact,$(MAKE) --no-print-directory ci-place OUTLINE=compact)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence OUTLINE=compact)
	$(call ci_step,netlist_simulations,$(MAKE) --no-print-directory scan-sim scan-sim-bad reset-sim reset-sim-bad \
		OUTLINE=compact GATE_NETLIST=$(FLOW_DIR_compact)/4_place_global.v)
	$(call ci_step,signoff_early_compact,signoff run $(COMPACT_CONFIG) --early $(FLOW_DIR_compact)/4_place_global.def \
		--out $(BUILD)/signoff/ci_early_compact)
	$(call ci_step,flow_standard,$(MAKE) --no-print-directory ci-place OUTLINE=standard)
	$(call ci_step,signoff_early_950,signoff run $(GRADE_CONFIG) --early $(FLOW_DIR_standard)/4_place_global.def \
		--out $(BUILD)/signoff/ci_early_950)
	@passed=$$(grep -c ': passed' $(CI_LOG)/summary.txt); failed=$$(grep -c ': FAILED' $(CI_LOG)/summary.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: ci

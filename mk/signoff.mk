# whole sign-off: the layout to gds, the sign-off command, then the project's own checks of the final design

FINAL_DEF = $(FLOW_DIR)/9_final.def
FINAL_NETLIST = $(FLOW_DIR)/9_final.v
SIGNOFF_OUT ?= $(BUILD)/signoff/bcp_engine
SIGNOFF_JOBS ?= 4
SIGNOFF_LOG = $(BUILD)/signoff_own

# $(call own_check,NAME,COMMAND): runs every check, and the summary decides
define own_check
	@mkdir -p $(SIGNOFF_LOG)
	@if $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1; then \
		echo "$(1): passed" | tee -a $(SIGNOFF_LOG)/summary.txt; \
	else \
		tail -n 20 $(SIGNOFF_LOG)/$(1).log; \
		echo "$(1): FAILED" | tee -a $(SIGNOFF_LOG)/summary.txt; \
	fi
endef

signoff: gds views
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	$(call own_check,signoff,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT))
	@grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SIGNOFF_LOG)/signoff.log | tail -60
	$(call own_check,audit,$(MAKE) --no-print-directory audit NETLIST=$(FINAL_NETLIST))
	$(call own_check,floorplan,$(CHECK_FLOORPLAN) $(FINAL_DEF))
	$(call own_check,scan_shift,$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(FINAL_NETLIST))
	$(call own_check,reset_four_state,$(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(FINAL_NETLIST))
	$(call own_check,equivalence_final,$(MAKE) --no-print-directory equivalence-final)
	@passed=$$(grep -c ': passed' $(SIGNOFF_LOG)/summary.txt); failed=$$(grep -c ': FAILED' $(SIGNOFF_LOG)/summary.txt); \
	echo "sign-off and own checks: $$passed passed, $$failed failed"; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/signoff.log || echo "not signed off: the command did not print SIGNOFF PASS"; \
	test $$failed -eq 0

# equivalence of the routed netlist with the rtl, as for the placed one in ci
equivalence-final: $(FLOW_DIR)/equivalence_final/pass

$(FLOW_DIR)/equivalence_final.stamp: $(FLOW_DIR)/9_final.odb $(RTL_FILES) flow/remove_ports.py FORCE
	$(stamp)

$(FLOW_DIR)/equivalence_final/pass: $(FLOW_DIR)/equivalence_final.stamp
	$(call check_equivalence,$(FINAL_NETLIST),$(FLOW_DIR)/equivalence_final)
	touch $@

# hand-off views: gds, lef, liberty at both corners, spef, netlist and sdc
VIEW_DIR = $(FLOW_DIR)/views
views: $(VIEW_DIR)/bcp_engine_slow.lib $(VIEW_DIR)/bcp_engine_fast.lib gds

# one session a corner, each with that corner's libraries alone
$(VIEW_DIR)/bcp_engine_slow.lib: private export VIEW_CORNER = slow
$(VIEW_DIR)/bcp_engine_fast.lib: private export VIEW_CORNER = fast
$(VIEW_DIR)/bcp_engine_fast.lib: private export LIB_FILES = $(FAST_LIB_VIEWS)

$(VIEW_DIR)/bcp_engine_%.lib: $(FLOW_DIR)/9_final.odb flow/views.tcl
	$(call layout,flow/views.tcl,$(FLOW_DIR)/logs/views_$*.log)

.PHONY: signoff equivalence-final views

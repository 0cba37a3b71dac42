# gate-level simulations of a netlist of the flow, in four states from the unknown state

GATE_NETLIST ?= $(FLOW_DIR)/5_place.v
GATES_DIR = $(BUILD)/gates
GATE_CELLS = $(GATES_DIR)/cells
GATE_TIMEOUT ?= 900
SCAN_WINDOW ?= 2048
RESET_CYCLES ?= 400
BAD_CHAIN ?= 5
BAD_RESET_FLOP ?= u_imp_out.out_valid$$_DFFE_PP_
KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
GATE_VTS = R L SL SRAM
SRAM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram_32x46.sv

# the kit has behavioural models of its RVT cells only, so the other vts get copies under their own suffix
$(GATE_CELLS)/stamp: $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(KIT_MODELS); do for vt in $(GATE_VTS); do \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(@D)/$$(basename $$model .v)_$$vt.v; done; done
	touch $@

define gate_netlist
	@test -f $(GATE_NETLIST) || { echo "no netlist $(GATE_NETLIST): run make place or set GATE_NETLIST"; exit 1; }
	@mkdir -p $(GATES_DIR)
endef

# $(call gate_files,BENCH,NETLIST,LIST)
define gate_files
	@{ echo $(1); ls $(GATE_CELLS)/*.v; printf '%s\n' $(SRAM_MODELS) $(2); } > $(3)
endef

# $(call gate_run,LIST,TOP,PLUSARGS,LOG,VERDICT): one shell line that passes on exit 0 with the verdict line
gate_run = start=$$(date +%s); \
	timeout $(GATE_TIMEOUT) $(call gate_sim,$(1),$(2),$(3)) > $(4) 2>&1; status=$$?; \
	echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, log $(4)"; \
	grep -E 'PASS|FAIL|rose' $(4); \
	test $$status -eq 0 && grep -qx '$(5) PASS' $(4)

# the chains as traced in the netlist given, which the bad run also takes as its expectation
define scan_chains
	$(PYTHON) scripts/scan_chains.py $(GATE_NETLIST) --chains $(SCAN_CHAINS) --spare '$(SPARE_PATTERN)' \
		--plusargs $(GATES_DIR)/chains.txt > $(GATES_DIR)/chains.log || { cat $(GATES_DIR)/chains.log; exit 1; }
	@tail -1 $(GATES_DIR)/chains.log
endef

scan-sim: $(GATE_CELLS)/stamp
	$(gate_netlist)
	$(call gate_files,tb/scan_tb.sv,$(GATE_NETLIST),$(GATES_DIR)/scan.f)
	$(scan_chains)
	@$(call gate_run,$(GATES_DIR)/scan.f,scan_tb,$$(cat $(GATES_DIR)/chains.txt) +window=$(SCAN_WINDOW),$(GATES_DIR)/scan.log,SCAN)

# one chain broken in a copy of the netlist: the simulation must refuse that chain and pass the others
scan-sim-bad: $(GATE_CELLS)/stamp
	$(gate_netlist)
	$(call gate_files,tb/scan_tb.sv,$(GATES_DIR)/scan_bad.v,$(GATES_DIR)/scan_bad.f)
	$(scan_chains)
	$(PYTHON) tests/cases/netlist_bad.py chain $(GATE_NETLIST) $(GATES_DIR)/scan_bad.v --chain $(BAD_CHAIN)
	@if $(PYTHON) scripts/scan_chains.py $(GATES_DIR)/scan_bad.v --chains $(SCAN_CHAINS) --spare '$(SPARE_PATTERN)' \
		> $(GATES_DIR)/chains_bad.log; then echo "scan-sim-bad: the trace passed a broken chain"; exit 1; fi
	@grep 'chain $(BAD_CHAIN): ' $(GATES_DIR)/chains_bad.log || { echo "scan-sim-bad: the trace missed chain $(BAD_CHAIN)"; exit 1; }
	$(PYTHON) tests/cases/spare_bad.py netlist $(GATE_NETLIST) $(GATES_DIR)/spare_bad.v
	@if $(PYTHON) scripts/scan_chains.py $(GATES_DIR)/spare_bad.v --chains $(SCAN_CHAINS) --spare '$(SPARE_PATTERN)' \
		> $(GATES_DIR)/chains_spare_bad.log; then echo "scan-sim-bad: the trace passed flops left off the chains"; exit 1; fi
	@for fault in 'eco_loose_reg (DFFHQNx1_ASAP7_75t_R) is neither' 'spare_live_dff0 is named as a spare' 'for example loose_tied_dff0'; do \
		grep -qF "$$fault" $(GATES_DIR)/chains_spare_bad.log || { echo "scan-sim-bad: the trace missed: $$fault"; exit 1; }; done
	@if grep -q spare_good_dff0 $(GATES_DIR)/chains_spare_bad.log; then \
		echo "scan-sim-bad: the trace refused the tied spare flop spare_good_dff0"; exit 1; fi
	@echo "scan-sim-bad: the trace refused each flop left off the chains but the tied spare"
	@if $(call gate_run,$(GATES_DIR)/scan_bad.f,scan_tb,$$(cat $(GATES_DIR)/chains.txt) +window=$(SCAN_WINDOW),$(GATES_DIR)/scan_bad.log,SCAN); then \
		echo "scan-sim-bad: the scan simulation passed a broken chain"; exit 1; fi
	@grep -q 'chain *$(BAD_CHAIN) FAIL' $(GATES_DIR)/scan_bad.log || { echo "scan-sim-bad: chain $(BAD_CHAIN) was not refused"; exit 1; }
	@test $$(grep -c 'chain *[0-9]* FAIL' $(GATES_DIR)/scan_bad.log) -eq 1 || { echo "scan-sim-bad: other chains failed too"; exit 1; }
	@echo "scan-sim-bad: the scan simulation refused chain $(BAD_CHAIN) alone, as it must"

reset-sim: $(GATE_CELLS)/stamp
	$(gate_netlist)
	$(call gate_files,tb/reset_tb.sv,$(GATE_NETLIST),$(GATES_DIR)/reset.f)
	@$(call gate_run,$(GATES_DIR)/reset.f,reset_tb,+cycles=$(RESET_CYCLES),$(GATES_DIR)/reset.log,RESET)

# the reset of imp_valid's register removed in a copy of the netlist: the simulation must see imp_valid unknown
reset-sim-bad: $(GATE_CELLS)/stamp
	$(gate_netlist)
	$(call gate_files,tb/reset_tb.sv,$(GATES_DIR)/reset_bad.v,$(GATES_DIR)/reset_bad.f)
	$(PYTHON) tests/cases/netlist_bad.py reset $(GATE_NETLIST) $(GATES_DIR)/reset_bad.v --flop '$(BAD_RESET_FLOP)' \
		$(foreach lib,$(CELL_LIBS),--lib $(lib))
	@if $(call gate_run,$(GATES_DIR)/reset_bad.f,reset_tb,+cycles=$(RESET_CYCLES),$(GATES_DIR)/reset_bad.log,RESET); then \
		echo "reset-sim-bad: the reset simulation passed a register without reset"; exit 1; fi
	@grep -q 'imp_valid FAIL: unknown' $(GATES_DIR)/reset_bad.log || { echo "reset-sim-bad: imp_valid was not refused"; exit 1; }
	@echo "reset-sim-bad: the reset simulation refused imp_valid, as it must"

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

# command lines of the synthesis, layout and equivalence tools

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck

# the layout tool's own settings for placement
export PLACE_HOOK := tools/place_global_hook.tcl

# its own repair on extracted parasitics after detailed routing
export ROUTED_REPAIR_HOOK := tools/routed_repair_hook.tcl

# its own netlist change and incremental routing on a routed design, for the layout ECO
export ECO_NETLIST_HOOK := tools/eco_netlist_hook.tcl
export ECO_ROUTE_HOOK := tools/eco_route_hook.tcl

# $(call synthesize,LOG)
define synthesize
	@mkdir -p $(dir $(1))
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@! grep 'SDC-002' $(1) || { echo "synthesis passed over constraint lines that it could not run"; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(1)
endef

# $(call layout,SCRIPT,LOG)
define layout
	@mkdir -p $(dir $(2))
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call check_equivalence,NETLIST,FOLDER): the netlist against the rtl in functional mode, scan held off and its
# outputs left out; the checker refuses linked paths and inputs in its own folder, so it runs in the real folder
# with its inputs one level below
define check_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS_TOOL) ref --top $(DESIGN_TOP) -G NUM_VARS=$(NUM_VARS) $(foreach dir,$(RTL_INCLUDES),-I $(dir)) \
		$(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out -o $(2)/in/reference.v \
		--findings $(2)/in/findings.txt $(RTL_FILES) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	$(PYTHON) flow/remove_ports.py $(1) $(2)/in/netlist.v scan_out
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(FLOW_DIR))/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: result.json"; } > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -3 $(2)/equivalence.log
endef
comma := ,

# four-state simulation of one bench run: $(call bench_sim,FILE_LIST,SEED,PLUSARGS)
bench_sim = poppy sim -f $(1) --top bcp_tb --seed $(2) $(3)

# four-state simulation of a netlist with untimed cell models: $(call gate_sim,FILE_LIST,TOP,PLUSARGS)
gate_sim = poppy sim -f $(1) --top $(2) -nospecify --threads $(THREADS) $(3)

# the tools that the flow and its checks call
check-tools:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL) poppy; do \
		command -v $$tool > /dev/null || { echo "check-tools: $$tool not found"; exit 1; }; done
.PHONY: check-tools

# $(call compare_syntheses,FOLDER): the two syntheses in FOLDER/in (old.v, new.v) compared register by register,
# each point swept once, and the points that differ or stay open listed in FOLDER/points.txt
define compare_syntheses
	@$(call netlist_job,$(1))
	@{ echo "search: points"; echo "max_reported_differences: 1000000"; } >> $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(EQUIVALENCE_TOOL) --config job.yaml > compare.log 2>&1; test $$? -le 2; } \
		|| { tail -30 compare.log; exit 1; }
	$(PYTHON) tools/eco_points.py $(1)/result.json $(1)/points.txt
endef

# $(call prove_netlists,FOLDER): the netlist FOLDER/in/new.v proved equal to FOLDER/in/old.v, register by register
define prove_netlists
	@$(call netlist_job,$(1))
	cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -1 $(1)/equivalence.log
endef

# $(call netlist_job,FOLDER): the job file of both, for two flat netlists with their registers paired by name
define netlist_job
{ echo "input_paths: ['in/old.v', 'in/new.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: result.json"; } > $(1)/job.yaml
endef

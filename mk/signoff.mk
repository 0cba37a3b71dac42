# whole sign-off: the layout to gds, the sign-off command, then the project's own checks of the final design

FINAL_DEF = $(FLOW_DIR)/9_final.def
FINAL_NETLIST = $(FLOW_DIR)/9_final.v
SIGNOFF_JOBS ?= 4
SIGNOFF_LOG ?= $(BUILD)/signoff_own

signoff: gds
	$(MAKE) --no-print-directory signoff-checks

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

# each outline's layout is judged by its own configuration, recorded
SIGNOFF_CONFIGS_sram := bcp_engine_handback_sram
SIGNOFF_CONFIGS = $(SIGNOFF_CONFIGS_$(OUTLINE))

define signoff_config
$(call own_check,signoff_$(1),signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$(1))
	@grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SIGNOFF_LOG)/signoff_$(1).log | tail -60

endef

signoff-checks: views
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	$(foreach config,$(SIGNOFF_CONFIGS),$(call signoff_config,$(config)))
	$(call own_check,audit,$(MAKE) --no-print-directory audit NETLIST=$(FINAL_NETLIST))
	$(call own_check,floorplan,$(CHECK_FLOORPLAN) $(FINAL_DEF))
	$(call own_check,scan_shift,$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(FINAL_NETLIST))
	$(call own_check,reset_four_state,$(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(FINAL_NETLIST))
	$(call own_check,equivalence_final,$(MAKE) --no-print-directory equivalence-final)
	$(call own_check,abstract,$(MAKE) --no-print-directory check-abstract)
	$(call own_check,abstract_bad,$(MAKE) --no-print-directory check-abstract-bad)
	$(call own_check,timing_model,$(MAKE) --no-print-directory timing-model)
	$(call own_check,timing_model_bad,$(MAKE) --no-print-directory test-timing-model)
	@passed=$$(grep -c ': passed' $(SIGNOFF_LOG)/summary.txt); failed=$$(grep -c ': FAILED' $(SIGNOFF_LOG)/summary.txt); \
	echo "sign-off and own checks: $$passed passed, $$failed failed"; \
	for config in $(SIGNOFF_CONFIGS); do grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/signoff_$$config.log \
		|| echo "$$config is not signed off: the command did not print SIGNOFF PASS"; done; \
	test $$failed -eq 0

# equivalence of the routed netlist with the rtl, as for the placed one in ci
equivalence-final: $(FLOW_DIR)/equivalence_final/pass

$(FLOW_DIR)/equivalence_final.stamp: $(FLOW_DIR)/9_final.odb $(RTL_FILES) flow/remove_ports.py FORCE
	$(stamp)

$(FLOW_DIR)/equivalence_final/pass: $(FLOW_DIR)/equivalence_final.stamp
	$(call check_equivalence,$(FINAL_NETLIST),$(FLOW_DIR)/equivalence_final)
	touch $@

# hand-off views: gds, abstract, a timing model and parasitics a corner, netlist, and constraints a mode and corner
VIEW_DIR = $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_LIBS_slow := $(LIB_FILES)
VIEW_LIBS_typical := $(TYPICAL_LIB_VIEWS)
VIEW_LIBS_fast := $(FAST_LIB_VIEWS)
MODEL_CHECK_DIR = $(FLOW_DIR)/model_check
MODEL_CHECK_CORNERS ?= slow fast

# the layout's own grade writes the timing models and parasitics, and each grade its functional constraints
OTHER_GRADES := $(filter-out $(GRADE),$(GRADES_$(OUTLINE)))

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/bcp_engine_$(corner).lib $(VIEW_DIR)/bcp_engine.shift.$(corner).sdc \
  $(foreach grade,$(OTHER_GRADES),$(VIEW_DIR)/bcp_engine_$(grade).func.$(corner).sdc)) $(VIEW_DIR)/bcp_engine.lef gds

# one session a corner, mode and grade, each with that corner's libraries alone
define corner_views
$(VIEW_DIR)/bcp_engine_$(1).lib $(VIEW_DIR)/bcp_engine.shift.$(1).sdc $(MODEL_CHECK_DIR)/block_$(1).txt \
  $(foreach grade,$(OTHER_GRADES),$(VIEW_DIR)/bcp_engine_$(grade).func.$(1).sdc): private export LIB_FILES = $(VIEW_LIBS_$(1))
$(VIEW_DIR)/bcp_engine_$(1).lib $(VIEW_DIR)/bcp_engine.shift.$(1).sdc $(MODEL_CHECK_DIR)/block_$(1).txt \
  $(MODEL_CHECK_DIR)/model_$(1).txt $(foreach grade,$(OTHER_GRADES),$(VIEW_DIR)/bcp_engine_$(grade).func.$(1).sdc): \
  private export VIEW_CORNER = $(1)
$(VIEW_DIR)/bcp_engine_$(1).lib: private export VIEW_MODE = func
$(VIEW_DIR)/bcp_engine_$(1).lib: private export VIEW_MODEL = 1
$(VIEW_DIR)/bcp_engine_$(1).lib: private export VIEW_GRADE = $(GRADE)
$(VIEW_DIR)/bcp_engine_$(1).lib: private export VIEW_SDC = $(FLOW_SDC)
$(VIEW_DIR)/bcp_engine.shift.$(1).sdc: private export VIEW_MODE = shift
$(VIEW_DIR)/bcp_engine.shift.$(1).sdc: private export VIEW_GRADE = $(GRADE)
$(VIEW_DIR)/bcp_engine.shift.$(1).sdc: private export VIEW_SDC = $(SHIFT_SDC)
$(MODEL_CHECK_DIR)/block_$(1).txt: private export PORT_TIMING_MODEL =
$(MODEL_CHECK_DIR)/block_$(1).txt: private export PORT_TIMING_TABLE = $(MODEL_CHECK_DIR)/block_$(1).txt
$(MODEL_CHECK_DIR)/model_$(1).txt: private export PORT_TIMING_MODEL = $(VIEW_DIR)/bcp_engine_$(1).lib
$(MODEL_CHECK_DIR)/model_$(1).txt: private export PORT_TIMING_TABLE = $(MODEL_CHECK_DIR)/model_$(1).txt
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# the functional constraints of another grade, on the same parasitics: $(call grade_views,GRADE,CORNER)
define grade_views
$(VIEW_DIR)/bcp_engine_$(1).func.$(2).sdc: private export VIEW_MODE = func
$(VIEW_DIR)/bcp_engine_$(1).func.$(2).sdc: private export VIEW_GRADE = $(1)
$(VIEW_DIR)/bcp_engine_$(1).func.$(2).sdc: private export VIEW_SDC = $(FLOW_SDC)
$(VIEW_DIR)/bcp_engine_$(1).func.$(2).sdc: private export BCP_CLK_PERIOD_PS = $(CLK_PERIOD_PS_$(1))
$(VIEW_DIR)/bcp_engine_$(1).func.$(2).sdc: $(VIEW_DIR)/bcp_engine_$(2).lib $(FLOW_SDC)
	$$(call layout,flow/views.tcl,$(FLOW_DIR)/logs/views_$(1)_$(2).log)
endef
$(foreach grade,$(OTHER_GRADES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call grade_views,$(grade),$(corner)))))

$(VIEW_DIR)/bcp_engine_slow.lib: private export VIEW_PHYSICAL = 1
$(VIEW_DIR)/bcp_engine_%.lib: $(FLOW_DIR)/9_final.odb flow/views.tcl $(FLOW_SDC)
	$(call layout,flow/views.tcl,$(FLOW_DIR)/logs/views_$*.log)

# the shift mode reads the parasitics of its corner's functional session
$(VIEW_DIR)/bcp_engine.shift.%.sdc: $(VIEW_DIR)/bcp_engine_%.lib $(SHIFT_SDC)
	$(call layout,flow/views.tcl,$(FLOW_DIR)/logs/views_shift_$*.log)

# the abstract with its obstructions and M8 shapes set, held to the floorplan and the gds before it is handed off
CHECK_ABSTRACT = $(GDS_PYTHON) scripts/check_abstract.py --def $(FINAL_DEF) --gds $(FLOW_DIR)/9_final.gds \
	--keepout $(KEEPOUT_SIZE)

$(VIEW_DIR)/bcp_engine.lef: $(VIEW_DIR)/bcp_engine_slow.lib $(FLOW_DIR)/9_final.gds flow/abstract_lef.py scripts/check_abstract.py
	$(PYTHON) flow/abstract_lef.py $(VIEW_DIR)/bcp_engine.written.lef $@.new $(DESIGN_TOP) $(KEEPOUT_SIZE) \
		$(VIEW_DIR)/bcp_engine.m8_shapes.txt
	$(CHECK_ABSTRACT) $@.new > $(FLOW_DIR)/logs/check_abstract.log || { cat $(FLOW_DIR)/logs/check_abstract.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/check_abstract.log
	mv $@.new $@

check-abstract: $(VIEW_DIR)/bcp_engine.lef
	$(CHECK_ABSTRACT) $<

# deliberate bad inputs that the check must refuse: release 1.5's form of the abstract, one with a strap on the
# wrong net, and the good abstract held to a 40 um keep-out, which the layout's cells and wires enter
ABSTRACT_FAULTS_closed = 'M3 obstructs' 'no single overlap shape' 'M8 shapes of the GDS' 'pin dec_valid on M5'
ABSTRACT_FAULTS_swapped = 'V8 cuts on the M8 of VSS'
ABSTRACT_FAULTS_wide = 'the GDS has .* of M1 in the keep-out' 'the GDS has .* of M7 in the keep-out'
ABSTRACT_CHECK_wide = --keepout 40

check-abstract-bad: $(VIEW_DIR)/bcp_engine.lef
	@for kind in closed swapped wide; do \
		bad=$(FLOW_DIR)/abstract_bad_$$kind.lef; log=$(FLOW_DIR)/logs/check_abstract_bad_$$kind.log; \
		$(PYTHON) tests/cases/abstract_bad.py $< $$bad $(KEEPOUT_SIZE) $$kind || exit 1; \
		case $$kind in \
			closed) faults="$(ABSTRACT_FAULTS_closed)"; options=;; \
			swapped) faults="$(ABSTRACT_FAULTS_swapped)"; options=;; \
			wide) faults="$(ABSTRACT_FAULTS_wide)"; options="$(ABSTRACT_CHECK_wide)";; \
		esac; \
		if $(CHECK_ABSTRACT) $$options $$bad > $$log 2>&1; then echo "the abstract check passed the bad input $$kind"; exit 1; fi; \
		eval "set -- $$faults"; for fault in "$$@"; do \
			grep -q "$$fault" $$log || { echo "the abstract check missed on $$kind: $$fault"; exit 1; }; done; \
		echo "bad input $$kind: refused for $$(grep -c '^FAIL' $$log) faults"; \
	done
	@echo "the abstract check refused every bad input for each planted fault"

# the timing model against the routed block's own timing of the same ports; a Liberty arc is looked up at the
# check's own slews and loads, so its error against the block stays within the kit's tables, and the tolerance
# of 10 ps or 5% of the delay inside the block covers that, as the hold margin and the derate already do
MODEL_TOLERANCE = --floor 10 --share 5

$(MODEL_CHECK_DIR)/block_%.txt: $(VIEW_DIR)/bcp_engine_%.lib flow/port_timing.tcl
	@mkdir -p $(@D)
	$(call layout,flow/port_timing.tcl,$(FLOW_DIR)/logs/model_check_block_$*.log)

$(MODEL_CHECK_DIR)/model_%.txt: $(VIEW_DIR)/bcp_engine_%.lib flow/port_timing.tcl
	@mkdir -p $(@D)
	$(call layout,flow/port_timing.tcl,$(FLOW_DIR)/logs/model_check_model_$*.log)

timing-model: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/block_$(corner).txt $(MODEL_CHECK_DIR)/model_$(corner).txt)
	$(PYTHON) scripts/check_timing_model.py $(MODEL_TOLERANCE) \
		$(foreach corner,$(MODEL_CHECK_CORNERS),--corner $(corner) $(MODEL_CHECK_DIR)/block_$(corner).txt \
		$(MODEL_CHECK_DIR)/model_$(corner).txt) > $(MODEL_CHECK_DIR)/result.txt; \
		status=$$?; cat $(MODEL_CHECK_DIR)/result.txt; exit $$status

# a copy of the slow model with the setup arc of dec_valid 50 ps later, which the check must refuse
MODEL_BAD_PIN = dec_valid

$(MODEL_CHECK_DIR)/bad/bcp_engine_slow.lib: $(VIEW_DIR)/bcp_engine_slow.lib tests/cases/timing_model_bad.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/timing_model_bad.py $< $@ $(MODEL_BAD_PIN) 50

$(MODEL_CHECK_DIR)/model_bad.txt: private export VIEW_CORNER = slow
$(MODEL_CHECK_DIR)/model_bad.txt: private export PORT_TIMING_MODEL = $(MODEL_CHECK_DIR)/bad/bcp_engine_slow.lib
$(MODEL_CHECK_DIR)/model_bad.txt: private export PORT_TIMING_TABLE = $@
$(MODEL_CHECK_DIR)/model_bad.txt: $(MODEL_CHECK_DIR)/bad/bcp_engine_slow.lib flow/port_timing.tcl
	$(call layout,flow/port_timing.tcl,$(FLOW_DIR)/logs/model_check_bad.log)

test-timing-model: $(MODEL_CHECK_DIR)/block_slow.txt $(MODEL_CHECK_DIR)/model_bad.txt
	@if $(PYTHON) scripts/check_timing_model.py $(MODEL_TOLERANCE) --corner slow $^ \
		> $(MODEL_CHECK_DIR)/bad.txt 2>&1; then cat $(MODEL_CHECK_DIR)/bad.txt; \
		echo "the timing model check passed a model with a moved arc"; exit 1; fi
	@grep "$(MODEL_BAD_PIN) setup" $(MODEL_CHECK_DIR)/bad.txt \
		|| { cat $(MODEL_CHECK_DIR)/bad.txt; echo "the timing model check failed for another reason"; exit 1; }
	@echo "the timing model check refused the model with the moved arc"

.PHONY: signoff signoff-checks equivalence-final views check-abstract check-abstract-bad timing-model test-timing-model

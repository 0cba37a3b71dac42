# the layout ECO: the RTL and bench with the patches of eco/ applied to a copy, and the routed layout changed by a script

ECO_DIR ?= $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON = $(ECO_SRC)/design.json

# the copy is made anew whenever a patch or a frozen file changes; the patched design description names
# the copy's files, so that the bench and the synthesis read them from the project's root
eco-src: $(ECO_SRC)/stamp

# the list of patches and their content, rewritten only when either changes, so that a copy made with other patches
# (ECO_PATCHES on make's command line) is never taken for this one
$(ECO_DIR)/patches.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_PATCHES)'; cat $(ECO_PATCHES) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/stamp: $(ECO_DIR)/patches.stamp $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) \
  design.json scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)
	touch $@

.PHONY: eco-src

# the layout ECO: the routed layout in ECO_BASE_DIR takes on the cones of the registers that the patched RTL
# changes, and the result stands in ECO_FLOW_DIR beside the copy's synthesis
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_BASE_DIR = $(BUILD)/flow
ECO_COMPARE_DIR = $(ECO_FLOW_DIR)/eco_compare
ECO_NETLIST = $(ECO_FLOW_DIR)/eco_netlist.v
ECO_LEF_OPTIONS = $(foreach lef,$(CELL_LEFS),--lef $(lef))

# a stage of the flow must never run in the ECO's folder, where it would place the patched netlist anew over the
# ECO's layout; targets that read the layout there are run with make -o $(ECO_FLOW_DIR)/final.stamp (eco-check)
ifeq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR)))
$(FLOW_DIR)/2_floorplan.odb: eco-guard

eco-guard:
	@echo "$(FLOW_DIR) holds the ECO's layout, which the flow's stages may not build again:"
	@echo "run the target with make -o $(FLOW_DIR)/final.stamp, or use make eco-check"
	@exit 1

# the routed netlist proved equal to the copy's synthesis register by register, and that synthesis to the patched
# RTL with its own hints. The proof of the routed netlist straight against the RTL has only the hints of the new
# synthesis, whose logic is a small part of the ECO's netlist, and ran out of its budget undecided
ECO_PROOF_DIR = $(FLOW_DIR)/equivalence_eco
ECO_BAD_REGISTER ?= g_bank[0].u_watch_bank.burst_slot[0]

eco-equivalence-steps: $(ECO_PROOF_DIR)/pass

$(FLOW_DIR)/equivalence_eco.stamp: $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/1_synth.v $(RTL_FILES) flow/remove_ports.py \
  scripts/eco_netlist.py FORCE
	$(stamp)

$(ECO_PROOF_DIR)/pass: $(FLOW_DIR)/equivalence_eco.stamp
	rm -rf $(ECO_PROOF_DIR) && mkdir -p $(ECO_PROOF_DIR)/layout/in
	$(PYTHON) scripts/eco_netlist.py rename --base $(FLOW_DIR)/9_final.v --new $(FLOW_DIR)/1_synth.v $(ECO_LEF_OPTIONS) \
		--out $(ECO_PROOF_DIR)/synthesis_named.v
	$(PYTHON) flow/remove_ports.py $(ECO_PROOF_DIR)/synthesis_named.v $(ECO_PROOF_DIR)/layout/in/old.v scan_out
	$(PYTHON) flow/remove_ports.py $(FLOW_DIR)/9_final.v $(ECO_PROOF_DIR)/layout/in/new.v scan_out
	$(call prove_netlists,$(ECO_PROOF_DIR)/layout)
	$(call check_equivalence,$(FLOW_DIR)/1_synth.v,$(ECO_PROOF_DIR)/synthesis)
	touch $@

# a copy of the routed netlist with one gate ahead of a changed register turned into another function, which the
# first step must refuse at that register
eco-equivalence-bad-steps: $(ECO_PROOF_DIR)/pass
	rm -rf $(ECO_PROOF_DIR)/bad && mkdir -p $(ECO_PROOF_DIR)/bad/in
	cp $(ECO_PROOF_DIR)/layout/in/old.v $(ECO_PROOF_DIR)/bad/in/old.v
	$(PYTHON) tests/cases/eco_netlist_bad.py $(ECO_PROOF_DIR)/layout/in/new.v $(ECO_PROOF_DIR)/bad/in/new.v \
		--register '$(ECO_BAD_REGISTER)'
	@$(call netlist_job,$(ECO_PROOF_DIR)/bad)
	@if cd "$$(realpath $(ECO_PROOF_DIR)/bad)" && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; then \
		echo "the ECO's proof passed a bad netlist"; exit 1; fi
	$(call compare_syntheses,$(ECO_PROOF_DIR)/bad)
	@grep -qF '$(ECO_BAD_REGISTER)' $(ECO_PROOF_DIR)/bad/points.txt \
		|| { echo "the ECO's proof refused the bad netlist for another reason"; exit 1; }
	@echo "the ECO's proof refused the bad netlist at $(ECO_BAD_REGISTER)"
else

eco:
	$(MAKE) --no-print-directory gds FLOW_DIR=$(ECO_BASE_DIR) DESIGN_JSON=design.json
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)
	$(MAKE) --no-print-directory eco-layout FLOW_DIR=$(ECO_BASE_DIR)
	$(MAKE) --no-print-directory -o $(ECO_FLOW_DIR)/final.stamp gds FLOW_DIR=$(ECO_FLOW_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)

eco-layout: $(ECO_FLOW_DIR)/9_final.odb

# the points of the copy's synthesis that differ from the base's, proved by the equivalence checker with the
# registers paired by name; a register that only one synthesis has is a free input of both copies
$(ECO_COMPARE_DIR)/points.txt: $(ECO_FLOW_DIR)/1_synth.v $(ECO_BASE_DIR)/1_synth.v scripts/eco_netlist.py tools/eco_points.py
	rm -rf $(ECO_COMPARE_DIR) && mkdir -p $(ECO_COMPARE_DIR)/in
	$(PYTHON) scripts/eco_netlist.py cut --old $(ECO_BASE_DIR)/1_synth.v --new $(ECO_FLOW_DIR)/1_synth.v \
		$(ECO_LEF_OPTIONS) --out-old $(ECO_COMPARE_DIR)/in/old.v --out-new $(ECO_COMPARE_DIR)/in/new.v \
		--free $(ECO_COMPARE_DIR)/free.txt
	$(call compare_syntheses,$(ECO_COMPARE_DIR))

# the target netlist: the base's routed netlist with those points' cones from the copy's synthesis
$(ECO_NETLIST): $(ECO_COMPARE_DIR)/points.txt $(ECO_BASE_DIR)/9_final.odb scripts/eco_netlist.py
	@mkdir -p $(ECO_FLOW_DIR)/reports
	$(PYTHON) scripts/eco_netlist.py --base $(ECO_BASE_DIR)/9_final.v --base-def $(ECO_BASE_DIR)/9_final.def \
		--old $(ECO_BASE_DIR)/1_synth.v --new $(ECO_FLOW_DIR)/1_synth.v --points $< $(ECO_LEF_OPTIONS) \
		--out $@.new --report $(ECO_FLOW_DIR)/reports/eco_netlist.rpt
	mv $@.new $@

ECO_STAGES := $(ECO_FLOW_DIR)/8_eco_place.odb $(ECO_FLOW_DIR)/8_eco_route.odb $(ECO_FLOW_DIR)/8_repair.odb \
  $(ECO_FLOW_DIR)/9_final.odb
$(ECO_STAGES): private override export FLOW_DIR = $(ECO_FLOW_DIR)
$(ECO_STAGES): private export FAST_LIB_FILES = $(FAST_LIB_VIEWS)
$(ECO_STAGES): private export ECO_BASE_DIR := $(ECO_BASE_DIR)
$(ECO_STAGES): private export ECO_NETLIST := $(ECO_NETLIST)

# netlist change, spare cells, legalization, incremental global routing and repair on its wires
$(ECO_FLOW_DIR)/eco_place.stamp: $(ECO_NETLIST) $(ECO_BASE_DIR)/9_final.odb $(FLOW_SDC) $(SHIFT_SDC) flow/common.tcl \
  flow/eco.tcl flow/spares.tcl $(ECO_NETLIST_HOOK) $(ECO_ROUTE_HOOK) FORCE
	$(stamp)

$(ECO_FLOW_DIR)/8_eco_place.odb: $(ECO_FLOW_DIR)/eco_place.stamp
	$(call layout,flow/eco.tcl,$(ECO_FLOW_DIR)/logs/8_eco_place.log)

# detailed routing of the nets left open
$(ECO_FLOW_DIR)/eco_route.stamp: $(ECO_FLOW_DIR)/8_eco_place.odb flow/common.tcl flow/eco_route.tcl FORCE
	$(stamp)

$(ECO_FLOW_DIR)/8_eco_route.odb: $(ECO_FLOW_DIR)/eco_route.stamp
	$(call layout,flow/eco_route.tcl,$(ECO_FLOW_DIR)/logs/8_eco_route.log)

# repair on extracted wires
$(ECO_FLOW_DIR)/eco_repair.stamp: $(ECO_FLOW_DIR)/8_eco_route.odb flow/common.tcl flow/eco_repair.tcl \
  $(ROUTED_REPAIR_HOOK) FORCE
	$(stamp)

$(ECO_FLOW_DIR)/8_repair.odb: $(ECO_FLOW_DIR)/eco_repair.stamp
	$(call layout,flow/eco_repair.tcl,$(ECO_FLOW_DIR)/logs/8_repair.log)

# fill, the final database, netlist and DEF, and timing on extracted wires, by the flow's own final stage
$(ECO_FLOW_DIR)/final.stamp: $(ECO_FLOW_DIR)/8_repair.odb $(FLOW_SDC) $(SHIFT_SDC) flow/common.tcl flow/finish.tcl FORCE
	$(stamp)

$(ECO_FLOW_DIR)/9_final.odb: $(ECO_FLOW_DIR)/final.stamp
	$(call layout,flow/finish.tcl,$(ECO_FLOW_DIR)/logs/9_final.log)

# the project's own checks on the ECO's layout, as make signoff runs them on the base
ECO_CHECK_LOG = $(ECO_DIR)/checks
ECO_ON_LAYOUT = $(MAKE) --no-print-directory -o $(ECO_FLOW_DIR)/final.stamp FLOW_DIR=$(ECO_FLOW_DIR) \
  DESIGN_JSON=$(ECO_DESIGN_JSON) GATE_NETLIST=$(ECO_FLOW_DIR)/9_final.v

eco-equivalence:
	$(ECO_ON_LAYOUT) eco-equivalence-steps

eco-check: SIGNOFF_LOG = $(ECO_CHECK_LOG)
eco-check:
	@rm -rf $(ECO_CHECK_LOG) && mkdir -p $(ECO_CHECK_LOG)
	$(call own_check,audit,$(ECO_ON_LAYOUT) audit NETLIST=$(ECO_FLOW_DIR)/9_final.v)
	$(call own_check,floorplan,$(CHECK_FLOORPLAN) $(ECO_FLOW_DIR)/9_final.def)
	$(call own_check,scan_shift,$(ECO_ON_LAYOUT) scan-sim)
	$(call own_check,reset_four_state,$(ECO_ON_LAYOUT) reset-sim)
	$(call own_check,equivalence_eco,$(ECO_ON_LAYOUT) eco-equivalence-steps)
	$(call own_check,equivalence_eco_bad,$(ECO_ON_LAYOUT) eco-equivalence-bad-steps)
	$(call own_check,abstract,$(ECO_ON_LAYOUT) check-abstract)
	$(call own_check,abstract_bad,$(ECO_ON_LAYOUT) check-abstract-bad)
	$(call own_check,timing_model,$(ECO_ON_LAYOUT) timing-model)
	$(call own_check,timing_model_bad,$(ECO_ON_LAYOUT) test-timing-model)
	@passed=$$(grep -c ': passed' $(ECO_CHECK_LOG)/summary.txt); failed=$$(grep -c ': FAILED' $(ECO_CHECK_LOG)/summary.txt); \
	echo "own checks on the ECO's layout: $$passed passed, $$failed failed"; test $$failed -eq 0

endif

.PHONY: eco eco-layout eco-check eco-guard eco-equivalence eco-equivalence-steps eco-equivalence-bad-steps

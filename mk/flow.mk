# layout flow of bcp_engine through placement

DESIGN_TOP := bcp_engine
DESIGN_JSON ?= design.json

# outline of the layout, with its own build folder, die, pin table, floorplan-check settings and grade: sram is
# the outline of the hand-back queues in sram, sized for 70% utilization at release 1.4's measured areas less
# the queues' flops (plan, section Hand-back queues in SRAM). releases 1.4 and earlier, with their standard and
# compact outlines, rebuild from their own commits
OUTLINE ?= sram
OUTLINES := sram
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE must be one of $(OUTLINES))
endif
FLOW_DIR_sram := $(BUILD)/sram/flow
FLOW_DIR = $(FLOW_DIR_$(OUTLINE))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# rtl from the design description; RTL_FILES stands in while it is missing
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
endif
RTL_FILES ?=
RTL_INCLUDES ?=
NUM_VARS ?= 640

# slow corner libraries and views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_32x46.lib
LIB_FILES := $(CELL_LIBS) $(MACRO_LIBS)

# fast corner, for hold from the clock tree on; the srams have one view for every corner
FAST_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FAST_LIB_VIEWS := $(FAST_CELL_LIBS) $(MACRO_LIBS)
# typical corner, for the hand-off views alone
TYPICAL_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TYPICAL_LIB_VIEWS := $(TYPICAL_CELL_LIBS) $(MACRO_LIBS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
FLOW_SDC ?= constraints/bcp_engine.func.sdc

# speed grade of the layout: the functional constraints take the core clock's period in ps from it
GRADE_sram := 850
GRADE = $(GRADE_$(OUTLINE))
GRADES := 850 950
GRADES_sram := 850
CLK_PERIOD_PS_850 := 1176.5
CLK_PERIOD_PS_950 := 1052.6
BCP_CLK_PERIOD_PS := $(CLK_PERIOD_PS_$(GRADE))
ifeq ($(BCP_CLK_PERIOD_PS),)
$(error GRADE must be one of $(GRADES))
endif
SHIFT_SDC ?= constraints/bcp_engine.shift.sdc
PYTHON_OPENROAD ?= openroad -python
PLACED_DEF := $(FLOW_DIR)/4_place_global.def

# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN
FLOW_DONT_USE := DFFHQx4_ASAP7_75t_*
DONT_USE_FILE := $(FLOW_DIR)/dont_use.txt

# floorplan
CORE_ASPECT ?= 1.4
CORE_MARGIN ?= 2.16
KEEPOUT_SIZE ?= 30
MACRO_HALO ?= 2
# for 70% at the expected 15,515 um2 of cells and 8,699 um2 of macros
CORE_UTILIZATION_sram := 70
DIE_SIZE_sram := 226.8 164.16
CORE_UTILIZATION = $(CORE_UTILIZATION_$(OUTLINE))
DIE_SIZE = $(DIE_SIZE_$(OUTLINE))

# pins in the edges and order of release 1.0, which the chip was built around (Layout flow document, section
# Floorplan); the outline's table is derived from the released one by make pin-table
RELEASED_PIN_TABLE := flow/pins.tsv
RELEASED_DIE := 253.584 181.44
PIN_TABLE_sram := flow/pins_sram.tsv
PIN_TABLE = $(PIN_TABLE_$(OUTLINE))

# M8 and M9 power straps, in pairs; the queue srams are placed under a pair
TOP_STRAP_PITCH ?= 21.6
TOP_STRAP_OFFSET ?= 4.0
TOP_STRAP_WIDTH ?= 1.6

# scan, with spare flops named by the pattern left off the chains while every input is tied
SCAN_CHAINS ?= 16
SPARE_PATTERN ?= spare_*

# placement
PLACE_DENSITY_sram := uniform
PLACE_DENSITY = $(PLACE_DENSITY_$(OUTLINE))

# spare cell tiles at most this many um on a side: 8 by 6 tiles
SPARE_PITCH_sram := 29
SPARE_PITCH = $(SPARE_PITCH_$(OUTLINE))

# global routing: the share of each layer's tracks kept for detailed routing and pin access
ROUTE_RESERVE_M2 ?= 0.5
ROUTE_RESERVE_M3 ?= 0.3
ROUTE_RESERVE_UPPER ?= 0.15
ROUTE_RESERVE_M6 ?= 0.05

# clock tree and repair; slew in ps at the register clock pins, hold margin in ps at the fast corner
CTS_MAX_SLEW ?= 50
HOLD_MARGIN ?= 10

export DESIGN_TOP FLOW_DIR PLATFORM_DIR THREADS NUM_VARS RTL_FILES RTL_INCLUDES LIB_FILES TECH_LEF CELL_LEFS
export DONT_USE_FILE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN KEEPOUT_SIZE MACRO_HALO DIE_SIZE
export TOP_STRAP_PITCH TOP_STRAP_OFFSET TOP_STRAP_WIDTH
export SCAN_CHAINS PLACE_DENSITY SPARE_PITCH SYNTH_UNITS CTS_MAX_SLEW HOLD_MARGIN PIN_TABLE GRADE BCP_CLK_PERIOD_PS
export ROUTE_RESERVE_M2 ROUTE_RESERVE_M3 ROUTE_RESERVE_UPPER ROUTE_RESERVE_M6
export SDC_FILE := $(FLOW_SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)
export SYNTH_LIBS := $(LIB_FILES)
export SYNTH_DIR := $(FLOW_DIR)

FLOW_SETTINGS = $(DESIGN_TOP) $(NUM_VARS) $(LIB_FILES) $(CELL_LEFS) $(CORE_UTILIZATION) $(CORE_ASPECT) \
  $(CORE_MARGIN) $(KEEPOUT_SIZE) $(MACRO_HALO) $(DIE_SIZE) $(SCAN_CHAINS) $(PLACE_DENSITY) $(SPARE_PITCH) \
  $(FAST_LIB_VIEWS) $(CTS_MAX_SLEW) $(HOLD_MARGIN) $(BCP_CLK_PERIOD_PS) $(ROUTE_RESERVE_M2) $(ROUTE_RESERVE_M3) \
  $(ROUTE_RESERVE_UPPER) $(ROUTE_RESERVE_M6) $(TOP_STRAP_PITCH) $(TOP_STRAP_OFFSET) $(TOP_STRAP_WIDTH)

# a stage is redone when the content of its inputs changes: its stamp is rewritten only then
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(FLOW_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn place_global place cts groute route repair final gds picture ci-flow check-floorplan check-floorplan-bad check-constraints-bad \
  bad-constraints-floorplan FORCE

$(DONT_USE_FILE): $(BUILD)/cells/dont_use.txt
	@mkdir -p $(@D)
	{ cat $<; printf '%s\n' '$(FLOW_DONT_USE)'; } > $@

# synthesis
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/synth.stamp: $(RTL_FILES) $(FLOW_SDC) $(DONT_USE_FILE) tools/synth.tcl FORCE
	@test -n "$(RTL_FILES)" || { echo "no rtl: $(DESIGN_JSON) is missing and RTL_FILES is empty"; exit 1; }
	$(stamp)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	$(call synthesize,$(FLOW_DIR)/logs/1_synth.log)

# floorplan, macros, pins, taps and scan flops
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v $(FLOW_SDC) $(PIN_TABLE) flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl FORCE
	$(stamp)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/logs/2_floorplan.log)

# power grid
pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb $(FLOW_SDC) flow/common.tcl flow/pdn.tcl FORCE
	$(stamp)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/logs/3_pdn.log)

# global placement and scan stitching
place_global: $(FLOW_DIR)/4_place_global.odb

$(FLOW_DIR)/place_global.stamp: $(FLOW_DIR)/3_pdn.odb $(FLOW_SDC) flow/common.tcl flow/place_global.tcl flow/scan_stitch.tcl \
  $(PLACE_HOOK) FORCE
	$(stamp)

$(FLOW_DIR)/4_place_global.odb: $(FLOW_DIR)/place_global.stamp
	$(call layout,flow/place_global.tcl,$(FLOW_DIR)/logs/4_place_global.log)

# repair and detailed placement
place: $(FLOW_DIR)/5_place.odb

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/4_place_global.odb $(FLOW_SDC) flow/common.tcl flow/place.tcl flow/spares.tcl FORCE
	$(stamp)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/place.stamp
	$(call layout,flow/place.tcl,$(FLOW_DIR)/logs/5_place.log)

# clock tree, with repair at both corners
cts: $(FLOW_DIR)/6_cts.odb

$(FLOW_DIR)/cts.stamp: $(SHIFT_SDC) $(FLOW_DIR)/5_place.odb $(FLOW_SDC) flow/common.tcl flow/cts.tcl FORCE
	$(stamp)

$(FLOW_DIR)/6_cts.odb: private export FAST_LIB_FILES = $(FAST_LIB_VIEWS)
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/logs/6_cts.log)

# global routing, with the gated branches balanced again and repair on its wires
groute: $(FLOW_DIR)/7_groute.odb

$(FLOW_DIR)/groute.stamp: $(SHIFT_SDC) $(FLOW_DIR)/6_cts.odb $(FLOW_SDC) flow/common.tcl flow/groute.tcl FORCE
	$(stamp)

$(FLOW_DIR)/7_groute.odb: private export FAST_LIB_FILES = $(FAST_LIB_VIEWS)
$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/groute.stamp
	$(call layout,flow/groute.tcl,$(FLOW_DIR)/logs/7_groute.log)

# detailed routing
route: $(FLOW_DIR)/7_route.odb

$(FLOW_DIR)/route.stamp: $(SHIFT_SDC) $(FLOW_DIR)/7_groute.odb $(FLOW_SDC) flow/common.tcl flow/route.tcl FORCE
	$(stamp)

$(FLOW_DIR)/7_route.odb: private export FAST_LIB_FILES = $(FAST_LIB_VIEWS)
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/route.stamp
	$(call layout,flow/route.tcl,$(FLOW_DIR)/logs/7_route.log)

# the last setup and hold repair, on extracted wires of the routed design
repair: $(FLOW_DIR)/8_repair.odb

$(FLOW_DIR)/repair.stamp: $(SHIFT_SDC) $(FLOW_DIR)/7_route.odb $(FLOW_SDC) flow/common.tcl flow/repair.tcl $(ROUTED_REPAIR_HOOK) FORCE
	$(stamp)

$(FLOW_DIR)/8_repair.odb: private export FAST_LIB_FILES = $(FAST_LIB_VIEWS)
$(FLOW_DIR)/8_repair.odb: $(FLOW_DIR)/repair.stamp
	$(call layout,flow/repair.tcl,$(FLOW_DIR)/logs/8_repair.log)

# filler cells, the final database, netlist and DEF, and timing on extracted wires
final: $(FLOW_DIR)/9_final.odb

$(FLOW_DIR)/final.stamp: $(SHIFT_SDC) $(FLOW_DIR)/8_repair.odb $(FLOW_SDC) flow/common.tcl flow/finish.tcl FORCE
	$(stamp)

$(FLOW_DIR)/9_final.odb: private export FAST_LIB_FILES = $(FAST_LIB_VIEWS)
$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/final.stamp
	$(call layout,flow/finish.tcl,$(FLOW_DIR)/logs/9_final.log)

# gds with the kit's cell layouts merged in
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON ?= $(PYTHON_EXE)

gds: $(FLOW_DIR)/9_final.gds

$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py $(FLOW_DIR)/9_final.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(CELL_LEFS) \
		-- $(CELL_GDS) > $(FLOW_DIR)/logs/gds.log 2>&1 || { cat $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -3 $(FLOW_DIR)/logs/gds.log

# pictures of the placement and of the final layout; the layout tool draws none, so the open one reads the DEF
picture: $(FLOW_DIR)/reports/5_place.png $(FLOW_DIR)/reports/9_final.png

$(FLOW_DIR)/reports/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit -log $(FLOW_DIR)/logs/picture_$*.log flow/picture.tcl > /dev/null

# floorplan and scan targets on the placed design. after rtl freeze the outline stays and a change may raise the
# utilization above 52%, up to a ceiling that leaves the placer room for the hold buffers, tree and repair
UTILIZATION_MAX_sram := 76
UTILIZATION_MAX = $(UTILIZATION_MAX_$(OUTLINE))
CHECK_FLOORPLAN = $(PYTHON_OPENROAD) scripts/check_floorplan.py --tech-lef $(TECH_LEF) \
  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --utilization $(CORE_UTILIZATION) --utilization-max $(UTILIZATION_MAX) \
  --die $(DIE_SIZE) --keepout $(KEEPOUT_SIZE) --halo $(MACRO_HALO) --chains $(SCAN_CHAINS) --pins $(PIN_TABLE) \
  --pin-order $(RELEASED_PIN_TABLE) --spare '$(SPARE_PATTERN)'

# the outline's pin table from the released one, by the two dies
pin-table:
	$(PYTHON) scripts/derive_pins.py $(RELEASED_PIN_TABLE) $(PIN_TABLE) --from-die $(RELEASED_DIE) \
		--to-die $(DIE_SIZE) --source-name $(RELEASED_PIN_TABLE)
.PHONY: pin-table

# the pin table anew from a layout's DEF: make freeze-pins FREEZE_DEF=... FREEZE_SOURCE='which layout'
freeze-pins:
	@test -n "$(FREEZE_DEF)" -a -n "$(FREEZE_SOURCE)" || { echo "give FREEZE_DEF and FREEZE_SOURCE"; exit 1; }
	$(PYTHON_OPENROAD) scripts/freeze_pins.py $(FREEZE_DEF) $(PIN_TABLE) --tech-lef $(TECH_LEF) \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --source "$(FREEZE_SOURCE)"
.PHONY: freeze-pins

check-floorplan: $(FLOW_DIR)/4_place_global.odb
	$(CHECK_FLOORPLAN) $(FLOW_DIR)/4_place_global.def

# a deliberate bad input that the check must refuse
check-floorplan-bad: $(FLOW_DIR)/4_place_global.odb
	$(PYTHON) tests/cases/floorplan_bad.py $(FLOW_DIR)/4_place_global.def $(FLOW_DIR)/floorplan_bad.def
	@if $(CHECK_FLOORPLAN) $(FLOW_DIR)/floorplan_bad.def > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@for fault in 'is turned MY' 'lies in the keep-out' 'chain 0 breaks' 'is not the frozen outline' 'pin dec_valid is not at its frozen place' \
		'pin imp_ready on the west edge is off the M4 tracks' 'less than 2 M4 tracks' 'south edge.s pins are not in the released order'; do \
		grep -q "$$fault" $(FLOW_DIR)/logs/check_floorplan_bad.log || { echo "the floorplan check missed: $$fault"; exit 1; }; done
	@echo "the floorplan check refused the bad floorplan for each planted fault"
	$(PYTHON) tests/cases/spare_bad.py def $(FLOW_DIR)/4_place_global.def $(FLOW_DIR)/floorplan_spare_bad.def
	@if $(CHECK_FLOORPLAN) $(FLOW_DIR)/floorplan_spare_bad.def > $(FLOW_DIR)/logs/check_floorplan_spare_bad.log 2>&1; then \
		echo "the floorplan check passed flops left off the chains"; exit 1; fi
	@for fault in 'flop eco_loose_reg is not a scan flop' 'flop spare_live_dff0 is named as a spare' 'such as loose_tied_dff0'; do \
		grep -q "$$fault" $(FLOW_DIR)/logs/check_floorplan_spare_bad.log || { echo "the floorplan check missed: $$fault"; exit 1; }; done
	@if grep -q spare_good_dff0 $(FLOW_DIR)/logs/check_floorplan_spare_bad.log; then \
		echo "the floorplan check refused the tied spare flop spare_good_dff0"; exit 1; fi
	@echo "the floorplan check refused each flop left off the chains but the tied spare"

# deliberate bad constraints that the floorplan stage must refuse
check-constraints-bad: $(FLOW_DIR)/1_synth.v $(DONT_USE_FILE)
	@mkdir -p $(FLOW_DIR)/bad_constraints
	@cp $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/bad_constraints/
	@for case in unmatched:warnings unconstrained:check_setup; do \
		name=$${case%%:*}; message=$${case#*:}; log=$(FLOW_DIR)/logs/constraints_$$name.log; \
		if $(MAKE) --no-print-directory FLOW_DIR=$(FLOW_DIR)/bad_constraints DONT_USE_FILE=$(DONT_USE_FILE) \
			FLOW_SDC=tests/cases/constraints_$$name.sdc \
			bad-constraints-floorplan > $$log 2>&1; then echo "the flow took tests/cases/constraints_$$name.sdc"; exit 1; fi; \
		grep -q "$$message" $$log || { echo "the flow refused tests/cases/constraints_$$name.sdc for another reason"; exit 1; }; \
		echo "the flow refused tests/cases/constraints_$$name.sdc, as it must"; done

bad-constraints-floorplan:
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/logs/2_floorplan.log)

ci-flow: ci-place equivalence

# the flow through global placement and its own checks
ci-place: $(FLOW_DIR)/4_place_global.odb check-floorplan check-floorplan-bad check-constraints-bad

equivalence: $(FLOW_DIR)/equivalence/pass
.PHONY: ci-place equivalence

# equivalence of the last netlist of the flow with the rtl
$(FLOW_DIR)/equivalence.stamp: $(FLOW_DIR)/4_place_global.odb $(RTL_FILES) flow/remove_ports.py FORCE
	$(stamp)

$(FLOW_DIR)/equivalence/pass: $(FLOW_DIR)/equivalence.stamp
	$(call check_equivalence,$(FLOW_DIR)/4_place_global.v,$(FLOW_DIR)/equivalence)
	touch $@

# cells and flops by unit, from a run that keeps the units apart
UNITS_DIR ?= $(BUILD)/units
UNITS := bcp_assign_table bcp_watch_bank bcp_clause_bank bcp_walker bcp_trail bcp_fetch_xbar bcp_relink_xbar \
  bcp_imp_out bcp_load bcp_regs bcp_apb

units: $(DONT_USE_FILE)
	@mkdir -p $(UNITS_DIR)
	$(MAKE) --no-print-directory FLOW_DIR=$(UNITS_DIR) SYNTH_UNITS="$(UNITS)" DONT_USE_FILE=$(DONT_USE_FILE) synth
	$(PYTHON) scripts/unit_table.py $(UNITS_DIR)/logs/1_synth.log

.PHONY: units

# the README's picture, a small copy of the placement's (Debian's imagemagick)
readme-picture: $(FLOW_DIR)/reports/9_final.png
	convert $< -resize 640x -colors 16 runs/layout.png
.PHONY: readme-picture

# a script of one's own on the flow's settings and both corners: make flow-script SCRIPT=FILE
flow-script: private export FAST_LIB_FILES = $(FAST_LIB_VIEWS)
flow-script:
	$(call layout,$(SCRIPT),$(FLOW_DIR)/logs/script.log)
.PHONY: flow-script

# clock arrival of the gated and ungated leaves by unit at SS and FF, one corner a session:
# make clock-arrivals ARRIVAL_STAGE=6_cts (default 9_final)
ARRIVAL_STAGE ?= 9_final
ARRIVAL_TABLE = $(FLOW_DIR)/reports/$(ARRIVAL_STAGE)_arrivals

clock-arrivals:
	$(MAKE) --no-print-directory clock-arrivals-corner ARRIVAL_CORNER=slow
	$(MAKE) --no-print-directory clock-arrivals-corner ARRIVAL_CORNER=fast LIB_FILES="$(FAST_LIB_VIEWS)"
	$(PYTHON) scripts/clock_arrivals.py --corner SS $(ARRIVAL_TABLE)_slow.tsv --corner FF $(ARRIVAL_TABLE)_fast.tsv \
		| tee $(ARRIVAL_TABLE).txt

clock-arrivals-corner: private export ARRIVAL_STAGE := $(ARRIVAL_STAGE)
clock-arrivals-corner: private export ARRIVAL_CORNER := $(ARRIVAL_CORNER)
clock-arrivals-corner:
	$(call layout,flow/clock_arrivals.tcl,$(FLOW_DIR)/logs/arrivals_$(ARRIVAL_STAGE)_$(ARRIVAL_CORNER).log)
.PHONY: clock-arrivals clock-arrivals-corner

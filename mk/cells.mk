CELLS_DIR = $(BUILD)/cells
CELLS_TEST_DIR = $(CELLS_DIR)/test
CELLS_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
AUDIT = $(PYTHON) scripts/audit_cells.py

# stack rule cases, checked in every vt (NAND3 and NOR3 lie outside the rule)
CELLS_STACKED = OAI31xp67 O2A1O1Ixp5 A2O1A1O1Ixp25 AOI211xp5 AOI211x1 OAI211xp5 AO221x1
CELLS_UNSTACKED = AO21x1 AO21x2 OAI21x1 OAI21xp5 AOI22x1 AOI22xp5 OA22x2 NAND3x1 NOR3x1
CELLS_VT = L R SL SRAM

# sequential cells go in SLVT only, xp33 cells in every vt
CELLS_MUST_GO = DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DHLx1_ASAP7_75t_SL ICGx1_ASAP7_75t_SL \
	DFFHQNV2Xx1_ASAP7_75t_SL INVxp33_ASAP7_75t_SL
CELLS_MUST_STAY = DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_SL \
	BUFx2_ASAP7_75t_SL XOR2xp5_ASAP7_75t_SL MAJx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R

# $(1) netlist, $(2) expected exit status, $(3) text expected in the report
define cells_expect
	@echo "audit $(1), expecting exit $(2)"
	@$(AUDIT) $(1) --approved $(CELLS_DIR) > $(CELLS_TEST_DIR)/audit.log 2>&1; status=$$?; \
	cat $(CELLS_TEST_DIR)/audit.log; \
	if [ $$status != $(2) ] || ! grep -q '$(3)' $(CELLS_TEST_DIR)/audit.log; then \
		echo "test-cells: $(1) gave exit $$status, expected $(2) with '$(3)'"; exit 1; \
	fi
endef

cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/dont_use.txt: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --out $(CELLS_DIR)

# the final routed netlist unless another is given
NETLIST ?= $(FLOW_DIR)/9_final.v
AUDIT_REPORT ?= $(FLOW_DIR)/reports/audit.txt

audit: cells
	$(AUDIT) $(NETLIST) --approved $(CELLS_DIR) --report $(AUDIT_REPORT)

test-cells: cells
	@rm -rf $(CELLS_TEST_DIR) && mkdir -p $(CELLS_TEST_DIR)

	$(call cells_expect,tests/cases/audit_good_netlist.v,0,audit PASS)
	$(call cells_expect,tests/cases/audit_bad_netlist.v,1,removed cell: u_sel (OAI31xp67_ASAP7_75t_R))
	$(call cells_expect,tests/cases/audit_bad_slvt.v,1,slvt_pct 44.44)
	$(call cells_expect,tests/cases/audit_bad_classes.v,1,xp33 drive  *1$$)
	$(call cells_expect,tests/cases/audit_bad_classes.v,1,three-high series stack  *1$$)
	$(call cells_expect,tests/cases/audit_bad_classes.v,1,SLVT flop, latch or clock gate  *1$$)
	$(call cells_expect,tests/cases/audit_bad_classes.v,1,removed_cells 3)
	$(call cells_expect,tests/cases/audit_bad_syntax.v,2,line 6: cannot read always)
	$(call cells_expect,$(CELLS_TEST_DIR)/missing.v,2,No such file)

	@for base in $(CELLS_STACKED); do for vt in $(CELLS_VT); do \
		grep -qx "$${base}_ASAP7_75t_$$vt" $(CELLS_DIR)/dont_use.txt \
			|| { echo "test-cells: $${base}_ASAP7_75t_$$vt should be removed"; exit 1; }; \
	done; done
	@for base in $(CELLS_UNSTACKED); do for vt in $(CELLS_VT); do \
		grep -qx "$${base}_ASAP7_75t_$$vt" $(CELLS_DIR)/approved.txt \
			|| { echo "test-cells: $${base}_ASAP7_75t_$$vt should be approved"; exit 1; }; \
	done; done
	@for cell in $(CELLS_MUST_GO); do grep -qx $$cell $(CELLS_DIR)/dont_use.txt \
		|| { echo "test-cells: $$cell should be removed"; exit 1; }; done
	@for cell in $(CELLS_MUST_STAY); do grep -qx $$cell $(CELLS_DIR)/approved.txt \
		|| { echo "test-cells: $$cell should be approved"; exit 1; }; done
	@echo "known cases: $(words $(CELLS_STACKED) $(CELLS_MUST_GO)) removed and \
	$(words $(CELLS_UNSTACKED) $(CELLS_MUST_STAY)) kept as expected"

# a TT corner that lacks the SS cells must stop the list
	@mkdir -p $(CELLS_TEST_DIR)/kit && cd $(CELLS_TEST_DIR)/kit \
		&& ln -sf $(CELLS_KIT)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz . \
		&& ln -sf $(CELLS_KIT)/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz . \
		&& ln -sf $(CELLS_KIT)/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
	@if $(PYTHON) scripts/cell_list.py --lib-dir $(CELLS_TEST_DIR)/kit --out $(CELLS_TEST_DIR)/list \
		> $(CELLS_TEST_DIR)/corner.log 2>&1; then \
		echo "test-cells: cell_list.py accepted a TT corner with other cells"; exit 1; fi
	@grep -q "AO RVT: TT differs from SS" $(CELLS_TEST_DIR)/corner.log \
		|| { cat $(CELLS_TEST_DIR)/corner.log; echo "test-cells: corner mismatch not reported"; exit 1; }
	@echo "corner check failed on a mismatched kit, as expected"
	@echo "test-cells: PASS"

.PHONY: cells audit test-cells

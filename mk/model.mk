MODEL_DIR = $(BUILD)/model
MURPHI_DIR = model/murphi
RUMUR ?= rumur
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300

MODELS = relink relink_within pipeline

# model name, fault number, then the text that the failing run must print
MODEL_FAULTS = \
	relink:2:fence.answered.with.a.unit \
	relink:3:fetched.row.does.not.hold,a.settled.clause.row \
	relink:4:hand-back.of.a.literal.that.is.not.false \
	relink:5:fence.answered.with.a.unit \
	relink_within:6:move.within.its.bank.met.no.space \
	pipeline:1:no.read-modify-write.is.lost,lists.end.and.reach.only.live.entries \
	pipeline:2:lists.end.and.reach.only.live.entries \
	pipeline:3:lists.end.and.reach.only.live.entries \
	pipeline:5:no.read-modify-write.is.lost \
	pipeline:6:the.bank.drains \
	pipeline:7:no.free.entry

# relink_within is the message model with WITHIN set: one clause with a second candidate, two entries a bank
MODEL_SOURCE_relink_within = relink
MODEL_WITHIN_relink_within = 1

RUMUR_FLAGS_relink =
RUMUR_FLAGS_relink_within =
RUMUR_FLAGS_pipeline = --deadlock-detection stuck

# $(1) model, $(2) fault number, $(3) output name
define model_build
	@sed -e 's/^  FAULT: 0;/  FAULT: $(2);/' -e 's/^  WITHIN: 0;/  WITHIN: $(or $(MODEL_WITHIN_$(1)),0);/' \
		$(MURPHI_DIR)/$(or $(MODEL_SOURCE_$(1)),$(1)).m > $(MODEL_DIR)/$(3).m
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$(1)) --output $(MODEL_DIR)/$(3).c $(MODEL_DIR)/$(3).m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$(3) $(MODEL_DIR)/$(3).c -lpthread
endef

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)

model: model-tool
	$(call model_build,relink,0,relink)
	$(call model_build,relink_within,0,relink_within)
	$(call model_build,pipeline,0,pipeline)
	@for name in $(MODELS); do \
		echo "model: checking $$name"; \
		timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
		grep -E 'states,|error' $(MODEL_DIR)/$$name.log | tail -3; \
		if [ $$status != 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
			echo "model: $$name failed (exit $$status), see $(MODEL_DIR)/$$name.log"; exit 1; \
		fi; \
	done
	@echo "model: every model passes"

model-faults: model-tool
	@for entry in $(MODEL_FAULTS); do \
		name=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; text=$$(echo "$${rest#*:}" | tr , "|"); \
		$(MAKE) --no-print-directory model-fault-build MODEL=$$name FAULT=$$fault || exit 1; \
		timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$${name}_fault$$fault > $(MODEL_DIR)/$${name}_fault$$fault.log 2>&1; status=$$?; \
		if [ $$status = 124 ]; then echo "model-faults: $$name fault $$fault timed out"; exit 1; fi; \
		if [ $$status = 0 ] || ! grep -q -E "$$text" $(MODEL_DIR)/$${name}_fault$$fault.log; then \
			echo "model-faults: $$name fault $$fault was not caught (exit $$status)"; exit 1; \
		fi; \
		echo "model-faults: $$name fault $$fault caught: $$(grep -m1 -E "$$text" $(MODEL_DIR)/$${name}_fault$$fault.log | sed 's/^[[:space:]]*//')"; \
	done

model-fault-build:
	$(call model_build,$(MODEL),$(FAULT),$(MODEL)_fault$(FAULT))

throughput:
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) model/bcp_cycles.py --recommendation $(MODEL_DIR)/recommendation.txt | tee $(MODEL_DIR)/bcp_cycles.log

.PHONY: model model-faults model-tool model-fault-build throughput

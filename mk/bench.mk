# testbench: memory images from the model, and every bench run of design.json

BENCH_JSON ?= design.json
BENCH_OUT = $(BUILD)/tb
BENCH_LIST = $(BENCH_OUT)/bench.f
BENCH_RUNS = $(BENCH_OUT)/runs.txt
BENCH_THREADS ?= 4
BENCH_RTL ?= rtl
BENCH_VERILATOR = --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	--x-assign unique -DBCP_PERF_PROBE

# the design's and the bench's files, the design's taken from BENCH_RTL, and one line of plusargs per run
define bench_lists
	@mkdir -p $(BENCH_OUT)
	@$(PYTHON) -c 'import json, os; d = json.load(open("$(BENCH_JSON)")); b = d["bench"]; \
	rtl = lambda f: "$(BENCH_RTL)/" + f[4:] if f.startswith("rtl/") else f; \
	lines = ["--timescale " + b.get("timescale", "1ns/1ps")] + ["-I" + i for i in d["inc"] + b["inc"]] + \
	[os.path.expandvars(rtl(f)) for f in d["files"]] + [os.path.expandvars(f) for f in b["files"]]; \
	open("$(BENCH_LIST)", "w").write("\n".join(lines) + "\n"); \
	open("$(BENCH_RUNS)", "w").write("\n".join(b["plusargs"]) + "\n")'
endef

# each run passes when its last line, the simulator's own "- " lines and the carry check's summary aside, is
# BENCH PASS
bench_last = grep -v -e '^- ' -e '^carry check: ' $(1) | tail -n 1

define bench_judge
	@pass=0; fail=0; \
	for log in $(BENCH_OUT)/$(1)_*.log; do \
		if [ "$$($(call bench_last,$$log))" = "BENCH PASS" ]; then pass=$$((pass + 1)); \
		else fail=$$((fail + 1)); echo "failed: $$log"; grep -m 1 "BENCH FAIL" $$log; fi; \
	done; \
	echo "$(1): $$pass passed, $$fail failed"; test $$fail -eq 0
endef

cases:
	$(PYTHON) model/bcp_model.py
	$(PYTHON) model/gen_cases.py --out tests/cases/bench --num-vars $(NUM_VARS)

# the carry check is built in here only, so the sign-off's bench of design.json stays as it is
bench:
	$(bench_lists)
	verilator $(BENCH_VERILATOR) -DBCP_CARRY_CHECK --top-module bcp_tb -f $(BENCH_LIST) tb/bcp_carry_check.sv \
		--Mdir $(BENCH_OUT)/obj -o bench > $(BENCH_OUT)/build.log 2>&1
	@rm -f $(BENCH_OUT)/verilator_*.log
	@n=0; while read -r args; do \
		n=$$((n + 1)); \
		$(BENCH_OUT)/obj/bench $$args +period_ns=1.1765 > $(BENCH_OUT)/verilator_$$n.log 2>&1; \
		echo "$$args: $$($(call bench_last,$(BENCH_OUT)/verilator_$$n.log))"; \
		grep -m 1 '^carry check: ' $(BENCH_OUT)/verilator_$$n.log | sed 's/^/  /'; \
	done < $(BENCH_RUNS)
	$(call bench_judge,verilator)

# bench_sim(LIST, SEED, PLUSARGS) is the simulator's command, set in tools/
bench-4state:
	$(bench_lists)
	@test -n "$(call bench_sim,x,1,y)" || { echo "bench_sim is not defined: see tools/"; exit 1; }
	@rm -f $(BENCH_OUT)/fourstate_*.log
	@n=0; while read -r args; do \
		n=$$((n + 1)); \
		$(call bench_sim,$(BENCH_LIST),$$n,$$args +period_ns=1.1765) > $(BENCH_OUT)/fourstate_$$n.log 2>&1; \
		echo "$$args: $$($(call bench_last,$(BENCH_OUT)/fourstate_$$n.log))"; \
	done < $(BENCH_RUNS)
	$(call bench_judge,fourstate)

.PHONY: cases bench bench-4state

# testbench: memory images from the model, and every bench run of design.json

BENCH_JSON ?= design.json
BENCH_OUT = $(BUILD)/tb
BENCH_LIST = $(BENCH_OUT)/bench.f
BENCH_RUNS = $(BENCH_OUT)/runs.txt
BENCH_THREADS ?= 4
BENCH_RTL ?= rtl
BENCH_EXTRA ?= tb/bench_extra_runs.txt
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

moves-cases:
	$(PYTHON) model/gen_handback_moves.py --out tests/cases/handback_moves --num-vars $(NUM_VARS)

# The carry check is built in here only, so the sign-off's bench of design.json stays as it is. The bench
# reads its images under tests/cases/bench of the folder it runs in, so each run of BENCH_EXTRA runs in a folder
# of its own where that path leads to the run's images.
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
	@n=0; grep -v -e '^#' -e '^ *$$' $(BENCH_EXTRA) | while read -r images args; do \
		n=$$((n + 1)); folder=$(BENCH_OUT)/extra_$$n; log=$(abspath $(BENCH_OUT))/verilator_extra_$$n.log; \
		rm -rf $$folder && mkdir -p $$folder/tests/cases && ln -s "$$(realpath $$images)" $$folder/tests/cases/bench; \
		(cd $$folder && $(abspath $(BENCH_OUT))/obj/bench $$args +period_ns=1.1765) > $$log 2>&1; \
		echo "$$args on $$images: $$($(call bench_last,$$log))"; \
		grep -m 1 '^carry check: ' $$log | sed 's/^/  /'; \
	done
	$(call bench_judge,verilator)
	@$(MAKE) --no-print-directory queue-bench
	@$(MAKE) --no-print-directory control-bench
	@$(MAKE) --no-print-directory depth-bench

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

# Every bench run traced at the engine's ports on the RTL of PORT_TRACE_BASE and on BENCH_RTL, each built with
# the working tree's bench, and the two traces of each run compared line by line. A line is one clk cycle.
PORT_TRACE_BASE ?= 4d527f9
PORT_TRACE_OUT = $(BUILD)/port_trace

# $(call port_trace_side,NAME,RTL_FOLDER); rtl files that the folder does not hold, such as units added since
# the base, are left out
define port_trace_side
	@rm -rf $(PORT_TRACE_OUT)/$(1) && mkdir -p $(PORT_TRACE_OUT)/$(1)
	@sed 's#^$(BENCH_RTL)/#$(2)/#' $(BENCH_LIST) | while read -r line; do \
		case "$$line" in $(2)/*) [ -f "$$line" ] || continue;; esac; echo "$$line"; \
	done > $(PORT_TRACE_OUT)/$(1)/bench.f
	verilator $(BENCH_VERILATOR) -DBCP_PORT_TRACE --top-module bcp_tb -f $(PORT_TRACE_OUT)/$(1)/bench.f \
		tb/bcp_port_trace.sv --Mdir $(PORT_TRACE_OUT)/$(1)/obj -o bench > $(PORT_TRACE_OUT)/$(1)/build.log 2>&1 \
		|| { tail -20 $(PORT_TRACE_OUT)/$(1)/build.log; exit 1; }
	@n=0; while read -r args; do \
		n=$$((n + 1)); \
		$(PORT_TRACE_OUT)/$(1)/obj/bench $$args +period_ns=1.1765 +port_trace=$(PORT_TRACE_OUT)/$(1)/trace_$$n.txt \
			> $(PORT_TRACE_OUT)/$(1)/run_$$n.log 2>&1; \
		echo "$(1) $$args: $$($(call bench_last,$(PORT_TRACE_OUT)/$(1)/run_$$n.log))"; \
	done < $(BENCH_RUNS)
endef

port-trace-compare:
	$(bench_lists)
	@rm -rf $(PORT_TRACE_OUT)/base_src && mkdir -p $(PORT_TRACE_OUT)/base_src
	git archive $(PORT_TRACE_BASE) rtl | tar -x -C $(PORT_TRACE_OUT)/base_src
	$(call port_trace_side,base,$(PORT_TRACE_OUT)/base_src/rtl)
	$(call port_trace_side,head,$(BENCH_RTL))
	@same=0; differ=0; n=0; while read -r args; do \
		n=$$((n + 1)); \
		base=$(PORT_TRACE_OUT)/base/trace_$$n.txt; head=$(PORT_TRACE_OUT)/head/trace_$$n.txt; \
		if [ ! -s $$base ] || [ ! -s $$head ]; then \
			differ=$$((differ + 1)); echo "$$args: a trace is missing or empty"; \
		elif cmp -s $$base $$head; then \
			same=$$((same + 1)); echo "$$args: $$(wc -l < $$base) cycles, identical"; \
		else \
			differ=$$((differ + 1)); \
			echo "$$args: base $$(wc -l < $$base) cycles, head $$(wc -l < $$head) cycles, $$(cmp $$base $$head 2>&1 | sed 's#.*/##')"; \
			line=$$(cmp $$base $$head 2>&1 | sed -n 's/.*differ: .*line \([0-9]*\).*/\1/p'); \
			if [ -n "$$line" ]; then \
				echo "  first differing cycle after reset: $$line"; \
				echo "  base $$(sed -n "$${line}p" $$base)"; \
				echo "  head $$(sed -n "$${line}p" $$head)"; \
			fi; \
		fi; \
	done < $(BENCH_RUNS); \
	echo "port-trace-compare: $$same runs identical, $$differ differ"; test $$differ -eq 0

.PHONY: cases moves-cases bench bench-4state port-trace-compare

# the hand-back queue's own testbench, run by make bench after the engine's runs
QUEUE_OUT = $(BUILD)/tb_queue
QUEUE_FILES = $(BENCH_RTL)/bcp_pkg.sv $(BENCH_RTL)/bcp_clock_gate.sv $(BENCH_RTL)/bcp_sram_32x46.sv \
	tb/models/fakeram_32x46.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	tb/bcp_handback_queue_tb.sv
QUEUE_BAD = tests/cases/handback_queue_one_front.patch tests/cases/handback_queue_push_behind_read.patch

# $(call queue_build,QUEUE_SV,FOLDER)
queue_build = mkdir -p $(2) && verilator $(BENCH_VERILATOR) --timescale 1ns/1ps --top-module bcp_handback_queue_tb \
	$(QUEUE_FILES) $(1) --Mdir $(2)/obj -o queue_bench > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

queue-bench:
	@$(call queue_build,$(BENCH_RTL)/bcp_handback_queue.sv,$(QUEUE_OUT)/rtl)
	@$(QUEUE_OUT)/rtl/obj/queue_bench > $(QUEUE_OUT)/rtl/run.log 2>&1; \
	grep -e '^case ' -e 'BENCH FAIL' $(QUEUE_OUT)/rtl/run.log | sed 's/^/  /'; \
	result="$$($(call bench_last,$(QUEUE_OUT)/rtl/run.log))"; \
	echo "handback queue: $$result"; test "$$result" = "BENCH PASS"

# each patch gives a faulty copy of the queue, which the queue's testbench must fail
queue-bad:
	@caught=0; for patch in $(QUEUE_BAD); do \
		name=$$(basename $$patch .patch); folder=$(QUEUE_OUT)/$$name; \
		rm -rf $$folder && mkdir -p $$folder; \
		patch -s -o $$folder/bcp_handback_queue.sv $(BENCH_RTL)/bcp_handback_queue.sv < $$patch || exit 1; \
		$(call queue_build,$$folder/bcp_handback_queue.sv,$$folder); \
		$$folder/obj/queue_bench > $$folder/run.log 2>&1; \
		if grep -q 'BENCH FAIL' $$folder/run.log; then \
			caught=$$((caught + 1)); echo "$$name: caught, $$(grep -m 1 'BENCH FAIL' $$folder/run.log)"; \
		else echo "$$name: not caught, $$($(call bench_last,$$folder/run.log))"; fi; \
	done; \
	echo "queue-bad: $$caught of $(words $(QUEUE_BAD)) caught"; test $$caught -eq $(words $(QUEUE_BAD))

.PHONY: queue-bench queue-bad

# the control testbench, a top of its own on the engine's file list, with one run a case
CONTROL_OUT = $(BUILD)/tb_control
CONTROL_TESTS = clear_error run_restart flush_after_assign

# $(call control_build,BENCH_F,FOLDER)
control_build = mkdir -p $(2) && verilator $(BENCH_VERILATOR) --top-module bcp_control_tb -f $(1) tb/bcp_control_tb.sv \
	--Mdir $(2)/obj -o control_bench > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

control-bench:
	$(bench_lists)
	@$(call control_build,$(BENCH_LIST),$(CONTROL_OUT)/rtl)
	@fail=0; for test in $(CONTROL_TESTS); do \
		log=$(CONTROL_OUT)/rtl/$$test.log; \
		$(CONTROL_OUT)/rtl/obj/control_bench +test=$$test > $$log 2>&1; \
		grep -e '^CASE ' -e '^  ' -e 'BENCH FAIL' $$log | sed 's/^/  /'; \
		result="$$($(call bench_last,$$log))"; \
		echo "control +test=$$test: $$result"; [ "$$result" = "BENCH PASS" ] || fail=$$((fail + 1)); \
	done; test $$fail -eq 0

# each case on a copy of the RTL with the fault of its patch, where it must fail
CONTROL_BAD = clear_error:tests/cases/ctrl_clear_clears_error.patch clear_error:tests/cases/ctrl_clear_clears_status.patch \
	run_restart:tests/cases/ctrl_run_keeps_fewest.patch flush_after_assign:tests/cases/flush_drops_assign_b.patch

control-bad:
	$(bench_lists)
	@caught=0; for pair in $(CONTROL_BAD); do \
		test=$${pair%%:*}; patch=$${pair#*:}; name=$$(basename $$patch .patch); folder=$(CONTROL_OUT)/$$name; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(BENCH_RTL) $$folder/rtl; \
		patch -s -p1 -d $$folder < $$patch || exit 1; \
		sed 's#^$(BENCH_RTL)/#'$$folder'/rtl/#' $(BENCH_LIST) > $$folder/bench.f; \
		$(call control_build,$$folder/bench.f,$$folder); \
		$$folder/obj/control_bench +test=$$test > $$folder/run.log 2>&1; \
		if grep -q 'BENCH FAIL' $$folder/run.log; then \
			caught=$$((caught + 1)); echo "$$name, +test=$$test: caught, $$(grep -m 1 'BENCH FAIL' $$folder/run.log)"; \
		else echo "$$name, +test=$$test: not caught, $$($(call bench_last,$$folder/run.log))"; fi; \
	done; \
	echo "control-bad: $$caught of $(words $(CONTROL_BAD)) caught"; test $$caught -eq $(words $(CONTROL_BAD))

.PHONY: control-bench control-bad

# the hand-back depth testbench, a top of its own with the queue depth probe built in
DEPTH_OUT = $(BUILD)/tb_depth
DEPTH_MIN ?= 6

depth-cases:
	$(PYTHON) model/gen_handback_depth.py --out tests/cases/handback_depth --num-vars $(NUM_VARS)

# $(call depth_build,BENCH_F,FOLDER)
depth_build = mkdir -p $(2) && verilator $(BENCH_VERILATOR) -DBCP_QUEUE_DEPTH --top-module bcp_handback_depth_tb \
	-f $(1) tb/bcp_handback_depth_tb.sv tb/bcp_queue_depth.sv --Mdir $(2)/obj -o depth_bench \
	> $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

depth-bench:
	$(bench_lists)
	@$(call depth_build,$(BENCH_LIST),$(DEPTH_OUT))
	@log=$(DEPTH_OUT)/run.log; \
	$(DEPTH_OUT)/obj/depth_bench +queue_depth_min=$(DEPTH_MIN) +period_ns=1.1765 > $$log 2>&1; \
	grep -e '^CASE ' -e '^  ' -e '^queue depth: ' -e 'BENCH FAIL' $$log | sed 's/^/  /'; \
	result="$$(grep -v '^queue depth: ' $$log | $(call bench_last,-))"; \
	echo "handback depth: $$result"; test "$$result" = "BENCH PASS"

# each patch gives a faulty copy of the RTL, on which the depth run must fail
DEPTH_BAD = tests/cases/handback_sram_clause_bit.patch

depth-bad:
	$(bench_lists)
	@caught=0; for patch in $(DEPTH_BAD); do \
		name=$$(basename $$patch .patch); folder=$(DEPTH_OUT)/$$name; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(BENCH_RTL) $$folder/rtl; \
		patch -s -p1 -d $$folder < $$patch || exit 1; \
		sed 's#^$(BENCH_RTL)/#'$$folder'/rtl/#' $(BENCH_LIST) > $$folder/bench.f; \
		$(call depth_build,$$folder/bench.f,$$folder); \
		$$folder/obj/depth_bench +queue_depth_min=$(DEPTH_MIN) +period_ns=1.1765 > $$folder/run.log 2>&1; \
		if grep -q 'BENCH FAIL' $$folder/run.log; then \
			caught=$$((caught + 1)); echo "$$name: caught, $$(grep -m 1 'BENCH FAIL' $$folder/run.log)"; \
		else echo "$$name: not caught, $$(grep -v '^queue depth: ' $$folder/run.log | $(call bench_last,-))"; fi; \
	done; \
	echo "depth-bad: $$caught of $(words $(DEPTH_BAD)) caught"; test $$caught -eq $(words $(DEPTH_BAD))

.PHONY: depth-cases depth-bench depth-bad

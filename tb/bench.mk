# Testbench of meshwork_thf under Verilator: make -f tb/bench.mk bench, or cases to regenerate tests/cases

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 3
BENCH_FLAGS ?=
BENCH_PERIOD_NS ?= 0.943
BENCH_RUNS ?= workload vectors backpressure malformed ring reset_core reset_ring reset_config reset_min flush

BENCH_TB := tb/meshwork_thf_tb.sv tb/thf_tb_agent.sv tb/thf_tb_ring.sv
BENCH_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv

# RTL files in the order that design.json gives them, then the cell models, each file once
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := $(shell python3 -c 'import sys; seen = []; [seen.append(f) for f in sys.argv[1:] if f not in seen]; print(" ".join(seen))' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB))

BENCH_BINARY := $(BENCH_DIR)/obj/Vmeshwork_thf_tb

# Verilator adds its own report lines, which start with "- ", after $finish
bench_verdict = grep -v '^- ' $(1) | tail -n 1

.PHONY: bench cases bench-build check-reset-sync

bench: $(BENCH_RUNS:%=$(BENCH_DIR)/%.log)
	@for run in $(BENCH_RUNS); do \
	  printf '%-14s %s\n' $$run "$$($(call bench_verdict,$(BENCH_DIR)/$$run.log))"; \
	done
	@for run in $(BENCH_RUNS); do \
	  test "$$($(call bench_verdict,$(BENCH_DIR)/$$run.log))" = "BENCH PASS" || { echo "bench: run $$run failed"; exit 1; }; \
	done

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL files (design.json)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(BENCH_FLAGS) \
	  --top-module meshwork_thf_tb -Mdir $(BENCH_DIR)/obj -o Vmeshwork_thf_tb $(BENCH_SOURCES)

# one log per run, and its wall time beside it
$(BENCH_DIR)/%.log: $(BENCH_BINARY) tests/cases/%_stream.hex
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1; \
	end=$$(date +%s.%N); \
	awk -v run=$* -v start=$$start -v end=$$end 'BEGIN { printf "%s %.2f s\n", run, end - start }' > $(BENCH_DIR)/$*.time; \
	cat $(BENCH_DIR)/$*.time

cases:
	python3 tests/gen_cases.py

# Reset synchronizers and port flop resets in a netlist. The damaged sample must be rejected for its
# port flop before the verdict on the netlist counts.
RESET_SYNC_NETLIST ?= build/meshwork_thf/1_synth.v

check-reset-sync:
	python3 tests/check_reset_sync.py tests/cases/reset_sync_good.v
	@output=$$(python3 tests/check_reset_sync.py tests/cases/reset_sync_damaged.v); status=$$?; echo "$$output"; \
	  test $$status -eq 1 && echo "$$output" | grep -q 'FAIL s_axis_tready: .*sync_stage1' || \
	  { echo "check-reset-sync: the damaged sample was not rejected"; exit 1; }
	python3 tests/check_reset_sync.py $(RESET_SYNC_NETLIST)

# Top-level testbench

ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build
TB_BUILD := $(BUILD)/tb
TB_THREADS ?= 8
TB_PERIOD_NS ?= 0.88888

TB_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
TB_MODELS := $(CELL_MODELS)
TB_FILES := model/stadel_ref_pkg.sv tb/stadel_tb_pkg.sv tb/tb_ring_master.sv tb/stadel_tb.sv
TB_RUNS := workload latency streams bank_balance errors credit arbitration ring resets credit_protocol
TB_BINARY := $(TB_BUILD)/obj/Vstadel_tb
TB_FOUR_STATE_LOG := $(TB_BUILD)/four_state/latency.log

.PHONY: sim sim-four-state sim-stream-phases

# Build the bench
$(TB_BINARY): $(TB_RTL_FILES) $(TB_MODELS) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module stadel_tb \
	  -Mdir $(TB_BUILD)/obj $(TB_RTL_FILES) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/build.log; exit 1; }

# Run every run; a run passes when its verdict is BENCH PASS and it printed no error
sim: $(TB_BINARY)
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  $(TB_BINARY) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s%N); \
	  ms=$$(( (end - start) / 1000000 )); total=$$(( total + ms )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/$$run.log | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH ERROR|%Error' $(TB_BUILD)/$$run.log; then \
	    verdict="BENCH FAIL"; failed=$$((failed + 1)); \
	  fi; \
	  figures=$$(grep -h '^FIGURE' $(TB_BUILD)/$$run.log | tr '\n' ' '); \
	  printf '%-14s %-10s %6d ms  %s\n' $$run "$$verdict" $$ms "$$figures"; \
	done; \
	echo "all runs $$total ms, $$failed failed"; \
	test $$failed -eq 0

# Run the latency run in four-state simulation; the simulator's command comes from the tools include
sim-four-state:
	$(if $(run_sim),,$(error the tools include defines no run_sim))
	mkdir -p $(TB_BUILD)/four_state
	$(call run_sim,$(TB_RTL_FILES) $(TB_MODELS) $(TB_FILES),stadel_tb,+test=latency +period_ns=$(TB_PERIOD_NS),$(TB_FOUR_STATE_LOG))
	@grep -E '^BENCH (PASS|FAIL)' $(TB_FOUR_STATE_LOG) | tail -1 | grep -q '^BENCH PASS' \
	  && echo "latency BENCH PASS (four-state)" || { tail -20 $(TB_FOUR_STATE_LOG); exit 1; }

# Measure receive streams from eight starting phases (outside the ten runs, about 160 us simulated)
sim-stream-phases: $(TB_BINARY)
	$(TB_BINARY) +test=stream_phases +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/stream_phases.log 2>&1; status=$$?; \
	grep -h '^FIGURE' $(TB_BUILD)/stream_phases.log; \
	grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/stream_phases.log | tail -1 | grep -q '^BENCH PASS' \
	  && ! grep -q -E 'BENCH ERROR|%Error' $(TB_BUILD)/stream_phases.log && test $$status -eq 0 \
	  || { echo "stream_phases: BENCH FAIL"; exit 1; }

# Stadel-LL build

ROOT := $(abspath .)
BUILD := $(ROOT)/build
SIGNOFF ?= signoff

# Simulation models of the memory and of the kit cells that the RTL instantiates
CELL_MODELS := $(wildcard tb/models/*.sv)

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
-include model/model.mk
-include tb/tb.mk
-include tb/netlist.mk

.PHONY: all lint ci ci-signoff early-top-synth signoff clean

all: ci

# Continuous integration: the sign-off command's source checks, the skew
# schedule as the flow reads it, the partition through global placement with
# its gates, equivalence of its placed netlist, and the early sign-off of both
# levels
ci: lint ci-signoff check-schedule-file ci-port equiv-port early-port early-top-synth
	@echo "ci: all checks passed"

# Lint every RTL file with the simulation models
# The assertions' 16-cycle start guard ($past of depth 16) trips the
# simulator's warning on $past depths over 10, which is about speed only.
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TICKCOUNT --top-module stadel_ll $(RTL_FILES) $(CELL_MODELS)

# Run the sign-off command's checks of the sources
# The mutant runs are independent, so this step takes every core of the machine.
CI_GROUPS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= $(shell nproc)
ci-signoff:
	$(SIGNOFF) run signoff/stadel_ll.toml -j $(SIGNOFF_JOBS) --only $(CI_GROUPS) --out $(BUILD)/signoff/ci_top
	$(SIGNOFF) run signoff/ll_port.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/ci_port

# Judge the top's constraints on its synthesized netlist
early-top-synth: $(TOP_DIR)/synth/stadel_ll.v
	$(SIGNOFF) run signoff/stadel_ll.toml -j $(THREADS) --early $(TOP_DIR)/synth/stadel_ll.v --out $(TOP_DIR)/early_synth

# Rebuild both levels to GDS and sign them off
# Every step runs even when one before it fails, so that each report is
# written, and the target fails if any of them did. The partition's whole
# run comes first, because the top's run judges the partition by it. The
# top's run is held to four jobs, since one whole run of it takes most of
# the machine's memory.
SIGNOFF_TOP_JOBS ?= 4
signoff: final-port views-port final-top views-top
	status=0; \
	$(MAKE) checks-port checks-top || status=1; \
	$(MAKE) netlist-checks || status=1; \
	$(SIGNOFF) run signoff/ll_port.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ll_port || status=1; \
	$(SIGNOFF) run signoff/stadel_ll.toml -j $(SIGNOFF_TOP_JOBS) --out $(BUILD)/signoff/stadel_ll || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

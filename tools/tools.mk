# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VIEW ?= openroad
EXTRACT ?= openroad
STREAM ?= klayout

TOOLS_DIR ?= $(ROOT)/tools
THREADS ?= 4

# Router checks that the layout scripts source by name
ROUTE_CHECK_HOOK ?= $(TOOLS_DIR)/hooks/route_checks.tcl
export ROUTE_CHECK_HOOK

# Timing repair on extracted routes that the routing script sources by name
ROUTED_REPAIR_HOOK ?= $(TOOLS_DIR)/hooks/routed_repair.tcl
export ROUTED_REPAIR_HOOK

# Clock tree build and block views that the layout scripts source by name
CLOCK_TREE_HOOK ?= $(TOOLS_DIR)/hooks/clock_tree.tcl
BLOCK_ABSTRACT_HOOK ?= $(TOOLS_DIR)/hooks/block_abstract.tcl
TIMING_MODEL_HOOK ?= $(TOOLS_DIR)/hooks/timing_model.tcl
export CLOCK_TREE_HOOK BLOCK_ABSTRACT_HOOK TIMING_MODEL_HOOK

# Folder that the constraints may source helpers from
SYNTH_SDC_DIR ?= /opt/signoff
export SYNTH_SDC_DIR

# Synthesize from SYNTH_* variables in the environment
# $(1): log file
run_synth = SYNTH_THREADS=$(THREADS) $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# Prove a layout netlist equal to its RTL
# $(1): work folder, $(2): top, $(3): netlist, $(4): synthesis stages,
# $(5): Vt flavours, $(6): clocks, $(7): inputs held (NAME=VALUE),
# $(8): reset inputs (NAME=LEVEL), $(9): outputs left out of both sides,
# $(10): RTL files
run_equiv = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
  $(TOOLS_DIR)/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" "$(8)" "$(9)" $(10)

# Run one layout script
# $(1): script, $(2): log file
run_pnr = $(PNR) -threads $(THREADS) -no_splash -log $(2) -exit $(1)

# Draw a layout picture
# $(1): script, $(2): log file
run_view = QT_QPA_PLATFORM=offscreen $(VIEW) -no_init -threads $(THREADS) -log $(2) -exit $(1)

# Extract a routed layout's parasitics
# $(1): script, $(2): log file
run_extract = $(EXTRACT) -no_init -threads $(THREADS) -log $(2) -exit $(1)

# Stream a layout to GDS
# $(1): script, $(2): log file, $(3): script variables (-rd NAME=VALUE)
run_stream = $(STREAM) -zz -r $(1) $(3) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# Run the four-state simulator
# $(1): sources, $(2): top, $(3): plusargs, $(4): log file,
# $(5): cache folder (the testbench's own when empty)
run_sim = $(SIM) sim $(1) --top $(2) --build-threads $(THREADS) --cache $(or $(5),$(TB_BUILD)/four_state/cache) $(3) > $(4) 2>&1

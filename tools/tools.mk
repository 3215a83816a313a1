# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VIEW ?= openroad

TOOLS_DIR ?= $(ROOT)/tools
THREADS ?= 4

# Router checks that the layout scripts source by name
ROUTE_CHECK_HOOK ?= $(TOOLS_DIR)/hooks/route_checks.tcl
export ROUTE_CHECK_HOOK

# Synthesize from SYNTH_* variables in the environment
# $(1): log file
run_synth = SYNTH_THREADS=$(THREADS) $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# Run one layout script
# $(1): script, $(2): log file
run_pnr = $(PNR) -threads $(THREADS) -no_splash -log $(2) -exit $(1)

# Draw a layout picture
# $(1): script, $(2): log file
run_view = QT_QPA_PLATFORM=offscreen $(VIEW) -no_init -threads $(THREADS) -log $(2) -exit $(1)

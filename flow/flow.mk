# Layout flow targets

FLOW_DIR ?= $(ROOT)/flow
BUILD_ROOT ?= $(ROOT)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Rotated bank probe
PROBE_DIR := $(BUILD_ROOT)/probe
PROBE_SCRIPTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/probe/sram_bank.sdc
PROBE_PICTURE := $(ROOT)/doc/images/probe_rotated_bank.png
probe_env = FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(PROBE_DIR)

.PHONY: probe probe-check probe-clean

probe: probe-check

$(PROBE_DIR)/sram_bank.v: $(ROOT)/rtl/top/sram_bank.sv $(FLOW_DIR)/probe/sram_bank.sdc $(TOOLS_DIR)/synth.tcl
	mkdir -p $(PROBE_DIR)
	SYNTH_TOP=sram_bank SYNTH_RTL="$(ROOT)/rtl/top/sram_bank.sv" \
	  SYNTH_SDC=$(FLOW_DIR)/probe/sram_bank.sdc SYNTH_NETLIST=$@ \
	  SYNTH_MACROS=fakeram7_256x256 $(call run_synth,$(PROBE_DIR)/synth.log)

$(PROBE_DIR)/1_floorplan.odb: $(PROBE_DIR)/sram_bank.v $(FLOW_DIR)/probe/floorplan.tcl $(PROBE_SCRIPTS)
	$(probe_env) $(call run_pnr,$(FLOW_DIR)/probe/floorplan.tcl,$(PROBE_DIR)/floorplan.log)

$(PROBE_DIR)/2_pins.odb: $(PROBE_DIR)/1_floorplan.odb $(FLOW_DIR)/probe/pins.tcl
	$(probe_env) $(call run_pnr,$(FLOW_DIR)/probe/pins.tcl,$(PROBE_DIR)/pins.log)

$(PROBE_DIR)/3_grid.odb: $(PROBE_DIR)/2_pins.odb $(FLOW_DIR)/probe/grid.tcl
	$(probe_env) $(call run_pnr,$(FLOW_DIR)/probe/grid.tcl,$(PROBE_DIR)/grid.log)

$(PROBE_DIR)/4_route.odb: $(PROBE_DIR)/3_grid.odb $(FLOW_DIR)/probe/route.tcl
	$(probe_env) $(call run_pnr,$(FLOW_DIR)/probe/route.tcl,$(PROBE_DIR)/route.log)

$(PROBE_PICTURE): $(PROBE_DIR)/4_route.odb $(FLOW_DIR)/probe/picture.tcl
	mkdir -p $(dir $@)
	$(probe_env) PICTURE=$@ $(call run_view,$(FLOW_DIR)/probe/picture.tcl,$(PROBE_DIR)/picture.log)

# The checks run on every call, so a failed gate never looks up to date.
probe-check: $(PROBE_DIR)/4_route.odb $(PROBE_PICTURE) $(FLOW_DIR)/probe/check.tcl $(ROUTE_CHECK_HOOK)
	$(probe_env) $(call run_pnr,$(FLOW_DIR)/probe/check.tcl,$(PROBE_DIR)/check.log)

probe-clean:
	rm -rf $(PROBE_DIR)

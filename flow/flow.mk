# Layout flow targets

FLOW_DIR ?= $(ROOT)/flow
BUILD_ROOT ?= $(ROOT)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Corners of the hand-off timing views and the library corner of each
VIEW_CORNERS := slow:SS typical:TT fast:FF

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

# Stadel-LL top
TOP_DIR := $(BUILD_ROOT)/stadel_ll
TOP_FLOW := $(FLOW_DIR)/stadel_ll
TOP_SDC := $(ROOT)/constraints/stadel_ll.func.sdc
TOP_PICTURE := $(ROOT)/doc/images/stadel_ll_placed.png
TOP_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
TOP_SYNTH_RTL := $(addprefix $(ROOT)/,$(filter-out rtl/port/%,$(TOP_RTL_FILES)))

# The partition is a black box at the top. Its port list is cut from its RTL,
# so that a body still being written cannot stop the top.
PARTITION_RTL := $(ROOT)/rtl/port/ll_port.sv
PARTITION_BOX := $(TOP_DIR)/ll_port_box.sv

# Place the top on the partition flow's abstract once it exists, and on a
# stand-in outline until then.
PARTITION_FLOW_LEF := $(BUILD_ROOT)/ll_port/views/ll_port.lef
PARTITION_STANDIN_LEF := $(TOP_DIR)/ll_port_standin.lef
PARTITION_LEF := $(if $(wildcard $(PARTITION_FLOW_LEF)),$(PARTITION_FLOW_LEF),$(PARTITION_STANDIN_LEF))

# Time the partitions by their view of each corner once the partition flow
# writes them
PARTITION_VIEWS := $(wildcard $(BUILD_ROOT)/ll_port/views/ll_port_slow.lib)
PARTITION_SLOW_LIB := $(PARTITION_VIEWS)
PARTITION_LIBS := $(if $(PARTITION_VIEWS),$(BUILD_ROOT)/ll_port/views/ll_port_CORNER.lib)

top_env = FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) \
  FLOW_BLOCK_LEFS="$(PARTITION_LEF)" FLOW_BLOCK_LIBS="$(PARTITION_LIBS)"
TOP_SCRIPTS := $(FLOW_DIR)/common.tcl $(TOP_FLOW)/config.tcl $(TOP_FLOW)/query.tcl $(TOP_SDC) \
  $(ROOT)/constraints/stadel_ll.budgets.tcl

.PHONY: synth-top floorplan-top pins-top grid-top scan-top place-top picture-top early-top
.PHONY: check-floorplan-top clean-top

synth-top: $(TOP_DIR)/synth/stadel_ll.v
floorplan-top: $(TOP_DIR)/1_floorplan.odb
pins-top: $(TOP_DIR)/2_pins.odb
grid-top: $(TOP_DIR)/3_grid.odb
scan-top: $(TOP_DIR)/3_scan.odb
place-top: $(TOP_DIR)/4_place.odb
picture-top: $(TOP_PICTURE)

$(PARTITION_BOX): $(PARTITION_RTL)
	mkdir -p $(dir $@)
	sed -n '/^module ll_port/,/^);/p' $< > $@
	echo endmodule >> $@
	grep -q '^);' $@ || { echo "no port list of ll_port in $<"; exit 1; }

$(TOP_DIR)/synth/stadel_ll.v: $(TOP_SYNTH_RTL) $(PARTITION_BOX) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_TOP=stadel_ll SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_RTL="$(TOP_SYNTH_RTL) $(PARTITION_BOX)" \
	  SYNTH_MACROS=fakeram7_256x256 SYNTH_BLACKBOXES=ll_port $(call run_synth,$(TOP_DIR)/synth/synth.log)

$(PARTITION_STANDIN_LEF): $(TOP_DIR)/synth/stadel_ll.v $(PARTITION_BOX) $(TOP_FLOW)/standin_abstract.tcl
	tclsh $(TOP_FLOW)/standin_abstract.tcl $(TOP_DIR)/synth/stadel_ll.v $(PARTITION_BOX) $@

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth/stadel_ll.v $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS)
	$(top_env) $(call run_pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/2_pins.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW)/pins.tcl
	$(top_env) $(call run_pnr,$(TOP_FLOW)/pins.tcl,$(TOP_DIR)/pins.log)

$(TOP_DIR)/3_grid.odb: $(TOP_DIR)/2_pins.odb $(TOP_FLOW)/grid.tcl
	$(top_env) $(call run_pnr,$(TOP_FLOW)/grid.tcl,$(TOP_DIR)/grid.log)

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_grid.odb $(FLOW_DIR)/scan_swap.tcl
	$(top_env) LEVEL_CONFIG=$(TOP_FLOW)/config.tcl SCAN_SDC=$(TOP_SDC) SCAN_INPUT=$< SCAN_OUTPUT=$@ \
	  $(call run_pnr,$(FLOW_DIR)/scan_swap.tcl,$(TOP_DIR)/scan.log)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_scan.odb $(TOP_FLOW)/place.tcl
	$(top_env) $(call run_pnr,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/place.log)

$(TOP_PICTURE): $(TOP_DIR)/4_place.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(dir $@)
	$(top_env) PICTURE=$@ $(call run_view,$(TOP_FLOW)/picture.tcl,$(TOP_DIR)/picture.log)

# Run the sign-off command's early groups on the netlist and on the placed DEF
# Both runs go ahead when the first fails, and the target fails if either does.
early-top: $(TOP_DIR)/synth/stadel_ll.v $(TOP_DIR)/4_stitch.odb
	status=0; \
	$(SIGNOFF) run signoff/stadel_ll.toml --early $(TOP_DIR)/synth/stadel_ll.v --out $(TOP_DIR)/early_synth || status=1; \
	$(SIGNOFF) run signoff/stadel_ll.toml --early $(TOP_DIR)/4_stitch.def --out $(TOP_DIR)/early_place || status=1; \
	exit $$status

# Hold the placed top to its floorplan and scan targets
check-floorplan-top: $(TOP_DIR)/4_stitch.odb $(PORT_CHAINS) $(FLOW_DIR)/check_floorplan.tcl $(TOP_FLOW)/targets.tcl $(TOP_FLOW)/config.tcl
	$(top_env) ROOT=$(ROOT) CHECK_DEF=$(TOP_DIR)/4_stitch.def CHECK_TARGETS=$(TOP_FLOW)/targets.tcl \
	  CHECK_PARTITION_CHAINS="ll_port $(PORT_CHAINS)" \
	  $(call run_pnr,$(FLOW_DIR)/check_floorplan.tcl,$(TOP_DIR)/check_floorplan.log)

# Clock tree, with setup and hold repaired at the slow and fast corners
TOP_REPAIR_CORNERS := SS FF
CLOCK_SCHEDULE := $(FLOW_DIR)/clock_schedule.csv
TOP_CTS_INPUT ?= $(TOP_DIR)/4_stitch.odb

.PHONY: cts-top route-top final-top

cts-top: $(TOP_DIR)/5_cts.odb
route-top: $(TOP_DIR)/6_route.odb
final-top: $(TOP_DIR)/final/stadel_ll.gds $(TOP_DIR)/final/stadel_ll.spef

$(TOP_DIR)/5_tree.odb: $(TOP_CTS_INPUT) $(TOP_FLOW)/cts.tcl $(CLOCK_SCHEDULE) $(CLOCK_TREE_HOOK) $(TOP_SCRIPTS)
	$(top_env) FLOW_CORNER="$(TOP_REPAIR_CORNERS)" CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  $(call run_pnr,$(TOP_FLOW)/cts.tcl,$(TOP_DIR)/cts.log)

# The CORE_CLK trunk is routed alone before any other net
$(TOP_DIR)/5_trunk.odb: $(TOP_DIR)/5_tree.odb $(TOP_FLOW)/trunk_route.tcl $(TOP_SCRIPTS)
	$(top_env) FLOW_CORNER="$(TOP_REPAIR_CORNERS)" STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  $(call run_pnr,$(TOP_FLOW)/trunk_route.tcl,$(TOP_DIR)/trunk.log)

# Hold repair at both corners in both modes
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_trunk.odb $(TOP_FLOW)/hold.tcl $(ROOT)/constraints/stadel_ll.shift.sdc $(TOP_SCRIPTS)
	$(top_env) FLOW_CORNER="$(TOP_REPAIR_CORNERS)" STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  SHIFT_SDC=$(ROOT)/constraints/stadel_ll.shift.sdc \
	  $(call run_pnr,$(TOP_FLOW)/hold.tcl,$(TOP_DIR)/hold.log)

# Global and detailed routing, repair on the extracted routes, antenna check
# and fill, at the slow and fast corners
$(TOP_DIR)/6_route.odb: $(TOP_DIR)/5_cts.odb $(FLOW_DIR)/route.tcl $(ROUTE_CHECK_HOOK) $(ROUTED_REPAIR_HOOK) $(TOP_SCRIPTS)
	$(top_env) FLOW_CORNER="$(TOP_REPAIR_CORNERS)" LEVEL_CONFIG=$(TOP_FLOW)/config.tcl STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  SHIFT_SDC=$(ROOT)/constraints/stadel_ll.shift.sdc \
	  $(call run_pnr,$(FLOW_DIR)/route.tcl,$(TOP_DIR)/route.log)

# Final layout, netlist and parasitics, with the partitions' GDS merged in
# The SRAM views carry no layout, so their cells stay empty in the GDS.
TOP_FINAL := $(TOP_DIR)/final
TOP_STREAM_LEFS = $(PORT_STREAM_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PARTITION_LEF)
TOP_STREAM_GDS = $(PORT_STREAM_GDS) $(BUILD_ROOT)/ll_port/final/ll_port.gds

# Repair on sign-off parasitics
# The routed layout is extracted as sign-off extracts it, and its last
# misses are repaired on those parasitics (eco.tcl). A second round on the
# first round's own extraction closes what the first round's estimated
# wires left, and a third round what the second left: on the layout of the
# request registers' schedule with the partitions' pins brought up the
# tree, the second round ended with hold met by 0.2 ps on its estimates and
# the final extraction read -0.6 ps on two ends at FF.
ECO_SCRIPTS := $(FLOW_DIR)/eco.tcl $(ROUTE_CHECK_HOOK) $(TOP_SCRIPTS) $(ROOT)/constraints/stadel_ll.shift.sdc
eco_env = $(top_env) FLOW_CORNER="$(TOP_REPAIR_CORNERS)" LEVEL_CONFIG=$(TOP_FLOW)/config.tcl \
  SHIFT_SDC=$(ROOT)/constraints/stadel_ll.shift.sdc

$(TOP_DIR)/6_route.spef: $(TOP_DIR)/6_route.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl
	$(top_env) EXTRACT_DEF=$(TOP_DIR)/6_route.def EXTRACT_SPEF=$@ $(call run_extract,$(FLOW_DIR)/extract.tcl,$(TOP_DIR)/extract_route.log)

$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/6_route.odb $(TOP_DIR)/6_route.spef $(ECO_SCRIPTS)
	$(eco_env) STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_SPEF=$(TOP_DIR)/6_route.spef \
	  $(call run_pnr,$(FLOW_DIR)/eco.tcl,$(TOP_DIR)/eco.log)

$(TOP_DIR)/7_eco.spef: $(TOP_DIR)/7_eco.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl
	$(top_env) EXTRACT_DEF=$(TOP_DIR)/7_eco.def EXTRACT_SPEF=$@ $(call run_extract,$(FLOW_DIR)/extract.tcl,$(TOP_DIR)/extract_eco.log)

$(TOP_DIR)/8_eco.odb: $(TOP_DIR)/7_eco.odb $(TOP_DIR)/7_eco.spef $(ECO_SCRIPTS)
	$(eco_env) STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_SPEF=$(TOP_DIR)/7_eco.spef \
	  $(call run_pnr,$(FLOW_DIR)/eco.tcl,$(TOP_DIR)/eco_2.log)

$(TOP_DIR)/8_eco.spef: $(TOP_DIR)/8_eco.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl
	$(top_env) EXTRACT_DEF=$(TOP_DIR)/8_eco.def EXTRACT_SPEF=$@ $(call run_extract,$(FLOW_DIR)/extract.tcl,$(TOP_DIR)/extract_eco_2.log)

$(TOP_DIR)/9_eco.odb: $(TOP_DIR)/8_eco.odb $(TOP_DIR)/8_eco.spef $(ECO_SCRIPTS)
	$(eco_env) STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_SPEF=$(TOP_DIR)/8_eco.spef \
	  $(call run_pnr,$(FLOW_DIR)/eco.tcl,$(TOP_DIR)/eco_3.log)

$(TOP_DIR)/9_eco.spef: $(TOP_DIR)/9_eco.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl
	$(top_env) EXTRACT_DEF=$(TOP_DIR)/9_eco.def EXTRACT_SPEF=$@ $(call run_extract,$(FLOW_DIR)/extract.tcl,$(TOP_DIR)/extract_eco_3.log)

# Clock schedule repair on sign-off parasitics (clock_eco.tcl): tap-net
# gates fed through buffers of their own, late partition clock pins moved
# up the tree, bank clocks and early capture leaves brought to their plan.
# A repair round (eco.tcl) on its extraction mends the hold that the moved
# clocks disturbed, and the threshold swaps (vt_trim.tcl) on that round's
# extraction close the narrow port windows without moving a cell or a wire.
$(TOP_DIR)/10_clock.odb: $(TOP_DIR)/9_eco.odb $(TOP_DIR)/9_eco.spef $(TOP_FLOW)/clock_eco.tcl $(CLOCK_SCHEDULE) $(ROUTE_CHECK_HOOK) $(TOP_SCRIPTS)
	$(eco_env) CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_SPEF=$(TOP_DIR)/9_eco.spef \
	  $(call run_pnr,$(TOP_FLOW)/clock_eco.tcl,$(TOP_DIR)/clock_eco.log)

$(TOP_DIR)/10_clock.spef: $(TOP_DIR)/10_clock.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl
	$(top_env) EXTRACT_DEF=$(TOP_DIR)/10_clock.def EXTRACT_SPEF=$@ $(call run_extract,$(FLOW_DIR)/extract.tcl,$(TOP_DIR)/extract_clock.log)

$(TOP_DIR)/11_eco.odb: $(TOP_DIR)/10_clock.odb $(TOP_DIR)/10_clock.spef $(ECO_SCRIPTS)
	$(eco_env) STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_SPEF=$(TOP_DIR)/10_clock.spef \
	  $(call run_pnr,$(FLOW_DIR)/eco.tcl,$(TOP_DIR)/eco_4.log)

$(TOP_DIR)/11_eco.spef: $(TOP_DIR)/11_eco.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl
	$(top_env) EXTRACT_DEF=$(TOP_DIR)/11_eco.def EXTRACT_SPEF=$@ $(call run_extract,$(FLOW_DIR)/extract.tcl,$(TOP_DIR)/extract_eco_4.log)

$(TOP_DIR)/12_trim.odb: $(TOP_DIR)/11_eco.odb $(TOP_DIR)/11_eco.spef $(TOP_FLOW)/vt_trim.tcl $(TOP_SCRIPTS) \
  $(ROOT)/constraints/stadel_ll.shift.sdc
	$(eco_env) STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_SPEF=$(TOP_DIR)/11_eco.spef \
	  $(call run_pnr,$(TOP_FLOW)/vt_trim.tcl,$(TOP_DIR)/vt_trim.log)

$(TOP_FINAL)/stadel_ll.def: $(TOP_DIR)/12_trim.odb $(FLOW_DIR)/final.tcl $(TOP_SCRIPTS)
	$(top_env) LEVEL_CONFIG=$(TOP_FLOW)/config.tcl STAGE_INPUT=$< \
	  $(call run_pnr,$(FLOW_DIR)/final.tcl,$(TOP_DIR)/final.log)

$(TOP_FINAL)/stadel_ll.odb $(TOP_FINAL)/stadel_ll.v: $(TOP_FINAL)/stadel_ll.def

# Parasitics of the final layout, extracted as the sign-off command extracts
# them (tools/README.rst says why this step runs in its own tool)
$(TOP_FINAL)/stadel_ll.spef: $(TOP_FINAL)/stadel_ll.def $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl
	$(top_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(call run_extract,$(FLOW_DIR)/extract.tcl,$(TOP_DIR)/extract.log)

$(TOP_FINAL)/stadel_ll.gds: $(TOP_FINAL)/stadel_ll.def $(BUILD_ROOT)/ll_port/final/ll_port.gds $(FLOW_DIR)/stream_gds.py
	$(call run_stream,$(FLOW_DIR)/stream_gds.py,$(TOP_DIR)/stream.log,-rd def_file=$< -rd gds_file=$@ \
	  -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_STREAM_LEFS)" \
	  -rd cell_gds_files="$(TOP_STREAM_GDS)" -rd allow_empty=fakeram7_256x256)
	tail -4 $(TOP_DIR)/stream.log

# Hand-off views of the top: abstract and one timing view per corner, each
# in a session of its own, from constraints without the driving cells
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/stadel_ll.views.sdc

.PHONY: views-top
views-top: $(TOP_VIEWS)/stadel_ll.lef $(foreach view,$(VIEW_CORNERS),$(TOP_VIEWS)/stadel_ll_$(firstword $(subst :, ,$(view))).lib)

$(TOP_VIEW_SDC): $(TOP_SDC) $(ROOT)/constraints/stadel_ll.budgets.tcl
	mkdir -p $(dir $@)
	grep -q '^set_driving_cell' $(TOP_SDC) || { echo "views: no set_driving_cell line in $(TOP_SDC)"; exit 1; }
	! grep -n '^set_driving_cell.*\\$$' $(TOP_SDC)
	sed '/^set_driving_cell/d' $(TOP_SDC) > $@
	cp $(ROOT)/constraints/stadel_ll.budgets.tcl $(dir $@)
	! grep -n 'set_driving_cell' $@

$(TOP_VIEWS)/stadel_ll.lef: $(TOP_FINAL)/stadel_ll.def $(FLOW_DIR)/abstract.tcl $(BLOCK_ABSTRACT_HOOK)
	$(top_env) LEVEL_CONFIG=$(TOP_FLOW)/config.tcl $(call run_pnr,$(FLOW_DIR)/abstract.tcl,$(TOP_DIR)/abstract.log)

$(TOP_VIEWS)/stadel_ll_%.lib: $(TOP_FINAL)/stadel_ll.def $(TOP_FINAL)/stadel_ll.spef $(TOP_VIEW_SDC) $(FLOW_DIR)/timing_view.tcl $(TIMING_MODEL_HOOK)
	$(top_env) LEVEL_CONFIG=$(TOP_FLOW)/config.tcl FLOW_CORNER=$(call view_corner,$*) VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC) \
	  $(call run_pnr,$(FLOW_DIR)/timing_view.tcl,$(TOP_DIR)/view_$*.log)

clean-top:
	rm -rf $(TOP_DIR)

# Port partition
PORT_DIR := $(BUILD_ROOT)/ll_port
PORT_FLOW := $(FLOW_DIR)/ll_port
PORT_SDC := $(ROOT)/constraints/ll_port.func.sdc
PORT_RTL := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/ll_port.json'))['files']))"))
PORT_PKG := $(ROOT)/rtl/common/stadel_pkg.sv
PORT_VT := RVT LVT SLVT
PORT_PICTURE := $(ROOT)/doc/images/ll_port_placed.png
PORT_CONSTRAINTS := $(PORT_SDC) $(ROOT)/constraints/ll_port.budgets.tcl
PORT_SCRIPTS := $(FLOW_DIR)/common.tcl $(PORT_FLOW)/config.tcl $(PORT_CONSTRAINTS)
PORT_DEPTHS := 16 32 64
port_env = ROOT=$(ROOT) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(PORT_DIR)

.PHONY: synth-port depth-port floorplan-port scan-port place-port report-port picture-port
.PHONY: gate-port ci-port equiv-port early-port check-floorplan-port clean-port
.PHONY: cts-port route-port final-port views-port picture-port-routed

synth-port: $(PORT_DIR)/synth/ll_port.v
floorplan-port: $(PORT_DIR)/1_floorplan.odb
scan-port: $(PORT_DIR)/2_scan.odb
place-port: $(PORT_DIR)/3_place.odb
report-port: $(PORT_DIR)/reports/place.rpt
picture-port: $(PORT_PICTURE)

$(PORT_DIR)/synth/ll_port.v: $(PORT_RTL) $(PORT_CONSTRAINTS) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_TOP=ll_port SYNTH_RTL="$(PORT_RTL)" SYNTH_SDC=$(PORT_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_VT="$(PORT_VT)" SYNTH_STAGES=$(PORT_DIR)/synth/stages \
	  $(call run_synth,$(PORT_DIR)/synth/synth.log)
	grep -A6 '^cells ' $(PORT_DIR)/synth/synth.log

# Synthesize at other arbitration table depths
# The package is copied with the depth changed, so the checked-in default
# stays as it is.
depth-port: $(foreach depth,$(PORT_DEPTHS),$(PORT_DIR)/depth$(depth)/ll_port.v)
	for depth in $(PORT_DEPTHS); do \
	  printf 'ARB_TABLE_DEPTH %s: ' $$depth; grep '^cells ' $(PORT_DIR)/depth$$depth/synth.log; \
	done

$(PORT_DIR)/depth%/ll_port.v: $(PORT_RTL) $(PORT_CONSTRAINTS) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(dir $@)
	sed 's/\(ARB_TABLE_DEPTH *= *\)[0-9][0-9]*/\1$*/' $(PORT_PKG) > $(dir $@)stadel_pkg.sv
	grep -q 'ARB_TABLE_DEPTH *= *$*;' $(dir $@)stadel_pkg.sv
	SYNTH_TOP=ll_port SYNTH_RTL="$(patsubst $(PORT_PKG),$(dir $@)stadel_pkg.sv,$(PORT_RTL))" \
	  SYNTH_SDC=$(PORT_SDC) SYNTH_NETLIST=$@ SYNTH_VT="$(PORT_VT)" \
	  $(call run_synth,$(dir $@)synth.log)

$(PORT_DIR)/1_floorplan.odb: $(PORT_DIR)/synth/ll_port.v $(PORT_FLOW)/floorplan.tcl $(PORT_FLOW)/grid.tcl $(PORT_SCRIPTS)
	mkdir -p $(PORT_DIR)/reports
	$(port_env) $(call run_pnr,$(PORT_FLOW)/floorplan.tcl,$(PORT_DIR)/floorplan.log)

$(PORT_DIR)/2_scan.odb: $(PORT_DIR)/1_floorplan.odb $(FLOW_DIR)/scan_swap.tcl $(PORT_SCRIPTS)
	$(port_env) LEVEL_CONFIG=$(PORT_FLOW)/config.tcl SCAN_SDC=$(PORT_SDC) SCAN_INPUT=$< SCAN_OUTPUT=$@ \
	  $(call run_pnr,$(FLOW_DIR)/scan_swap.tcl,$(PORT_DIR)/scan.log)

$(PORT_DIR)/3_place.odb: $(PORT_DIR)/2_scan.odb $(PORT_FLOW)/place.tcl $(PORT_SCRIPTS)
	$(port_env) $(call run_pnr,$(PORT_FLOW)/place.tcl,$(PORT_DIR)/place.log)

$(PORT_DIR)/3_place.def $(PORT_DIR)/3_place.v: $(PORT_DIR)/3_place.odb

$(PORT_DIR)/reports/place.rpt: $(PORT_DIR)/3_place.odb $(PORT_FLOW)/report.tcl
	$(port_env) $(call run_pnr,$(PORT_FLOW)/report.tcl,$(PORT_DIR)/report.log)

$(PORT_PICTURE): $(PORT_DIR)/3_place.def $(PORT_FLOW)/picture.tcl
	mkdir -p $(dir $@)
	$(port_env) PICTURE=$@ $(call run_view,$(PORT_FLOW)/picture.tcl,$(PORT_DIR)/picture.log)

# Clock tree, with setup and hold repaired at the slow and fast corners
# The reports run on every call, so a missed target never looks up to date.
PORT_REPAIR_CORNERS := SS FF

cts-port: $(PORT_DIR)/4_cts.odb
	for corner in $(PORT_REPAIR_CORNERS); do \
	  $(port_env) FLOW_CORNER=$$corner REPORT_STAGE=cts REPORT_DB=$(PORT_DIR)/4_cts.odb \
	    $(call run_pnr,$(PORT_FLOW)/timing_report.tcl,$(PORT_DIR)/report_cts_$$corner.log) || exit 1; \
	done

$(PORT_DIR)/4_cts.odb: $(PORT_DIR)/3_stitch.odb $(PORT_FLOW)/cts.tcl $(ROOT)/constraints/ll_port.shift.sdc $(CLOCK_TREE_HOOK) $(PORT_SCRIPTS)
	$(port_env) FLOW_CORNER="$(PORT_REPAIR_CORNERS)" STAGE_INPUT=$< \
	  $(call run_pnr,$(PORT_FLOW)/cts.tcl,$(PORT_DIR)/cts.log)

$(PORT_DIR)/4_cts.def: $(PORT_DIR)/4_cts.odb

# Global and detailed routing, repair on the extracted routes, antenna check
# and fill, at the slow and fast corners
route-port: $(PORT_DIR)/5_route.odb

$(PORT_DIR)/5_route.odb: $(PORT_DIR)/4_cts.odb $(FLOW_DIR)/route.tcl $(ROUTE_CHECK_HOOK) $(ROUTED_REPAIR_HOOK) $(PORT_SCRIPTS)
	$(port_env) FLOW_CORNER="$(PORT_REPAIR_CORNERS)" LEVEL_CONFIG=$(PORT_FLOW)/config.tcl STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  SHIFT_SDC=$(ROOT)/constraints/ll_port.shift.sdc \
	  $(call run_pnr,$(FLOW_DIR)/route.tcl,$(PORT_DIR)/route.log)

$(PORT_DIR)/5_route.def: $(PORT_DIR)/5_route.odb

# Final layout, netlist and parasitics, with the GDS streamed from the DEF
# The timing reports run on every call, on the extracted wires.
PORT_FINAL := $(PORT_DIR)/final
ASAP7_VT_TAGS := R L SL
PORT_STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(ASAP7_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
PORT_STREAM_GDS := $(foreach tag,$(ASAP7_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

final-port: $(PORT_FINAL)/ll_port.gds $(PORT_FINAL)/ll_port.v $(PORT_FINAL)/ll_port.spef
	for corner in $(PORT_REPAIR_CORNERS); do \
	  $(port_env) FLOW_CORNER=$$corner REPORT_STAGE=final REPORT_DB=$(PORT_FINAL)/ll_port.odb \
	    REPORT_SPEF=$(PORT_FINAL)/ll_port.spef \
	    $(call run_pnr,$(PORT_FLOW)/timing_report.tcl,$(PORT_DIR)/report_final_$$corner.log) || exit 1; \
	done

$(PORT_FINAL)/ll_port.def: $(PORT_DIR)/5_route.odb $(FLOW_DIR)/final.tcl $(PORT_SCRIPTS)
	$(port_env) LEVEL_CONFIG=$(PORT_FLOW)/config.tcl STAGE_INPUT=$< \
	  $(call run_pnr,$(FLOW_DIR)/final.tcl,$(PORT_DIR)/final.log)

$(PORT_FINAL)/ll_port.odb $(PORT_FINAL)/ll_port.v: $(PORT_FINAL)/ll_port.def

# Parasitics of the final layout, extracted as the sign-off command extracts
# them (tools/README.rst says why this step runs in its own tool)
$(PORT_FINAL)/ll_port.spef: $(PORT_FINAL)/ll_port.def $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl
	$(port_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(call run_extract,$(FLOW_DIR)/extract.tcl,$(PORT_DIR)/extract.log)

$(PORT_FINAL)/ll_port.gds: $(PORT_FINAL)/ll_port.def $(FLOW_DIR)/stream_gds.py
	$(call run_stream,$(FLOW_DIR)/stream_gds.py,$(PORT_DIR)/stream.log,-rd def_file=$< -rd gds_file=$@ \
	  -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(PORT_STREAM_LEFS)" \
	  -rd cell_gds_files="$(PORT_STREAM_GDS)")
	tail -4 $(PORT_DIR)/stream.log

# Abstract and one timing view per corner, each in a session of its own
# The views are written from a copy of the constraints without the driving
# cells, which the timing model would count into every arc.
PORT_VIEWS := $(PORT_DIR)/views
PORT_VIEW_SDC := $(PORT_VIEWS)/ll_port.views.sdc
view_corner = $(patsubst $(1):%,%,$(filter $(1):%,$(VIEW_CORNERS)))

views-port: $(PORT_VIEWS)/ll_port.lef $(foreach view,$(VIEW_CORNERS),$(PORT_VIEWS)/ll_port_$(firstword $(subst :, ,$(view))).lib)

$(PORT_VIEW_SDC): $(PORT_CONSTRAINTS)
	mkdir -p $(dir $@)
	grep -q '^set_driving_cell' $(PORT_SDC) || { echo "views: no set_driving_cell line in $(PORT_SDC)"; exit 1; }
	! grep -n '^set_driving_cell.*\\$$' $(PORT_SDC)
	sed '/^set_driving_cell/d' $(PORT_SDC) > $@
	cp $(ROOT)/constraints/ll_port.budgets.tcl $(dir $@)
	! grep -n 'set_driving_cell' $@

$(PORT_VIEWS)/ll_port.lef: $(PORT_FINAL)/ll_port.def $(FLOW_DIR)/abstract.tcl $(BLOCK_ABSTRACT_HOOK)
	$(port_env) LEVEL_CONFIG=$(PORT_FLOW)/config.tcl $(call run_pnr,$(FLOW_DIR)/abstract.tcl,$(PORT_DIR)/abstract.log)

$(PORT_VIEWS)/ll_port_%.lib: $(PORT_FINAL)/ll_port.def $(PORT_FINAL)/ll_port.spef $(PORT_VIEW_SDC) $(FLOW_DIR)/timing_view.tcl $(TIMING_MODEL_HOOK)
	$(port_env) LEVEL_CONFIG=$(PORT_FLOW)/config.tcl FLOW_CORNER=$(call view_corner,$*) VIEW_CORNER=$* VIEW_SDC=$(PORT_VIEW_SDC) \
	  $(call run_pnr,$(FLOW_DIR)/timing_view.tcl,$(PORT_DIR)/view_$*.log)

# Picture of the routed top
TOP_ROUTED_PICTURE := $(ROOT)/doc/images/stadel_ll_routed.png

.PHONY: picture-top-routed
picture-top-routed: $(TOP_ROUTED_PICTURE)

$(TOP_ROUTED_PICTURE): $(TOP_FINAL)/stadel_ll.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(dir $@)
	$(top_env) PICTURE=$@ PICTURE_DEF=$< $(call run_view,$(TOP_FLOW)/picture.tcl,$(TOP_DIR)/picture_routed.log)

# Picture of the routed partition
PORT_ROUTED_PICTURE := $(ROOT)/doc/images/ll_port_routed.png

picture-port-routed: $(PORT_ROUTED_PICTURE)

$(PORT_ROUTED_PICTURE): $(PORT_FINAL)/ll_port.def $(PORT_FLOW)/picture.tcl
	mkdir -p $(dir $@)
	$(port_env) PICTURE=$@ PICTURE_DEF=$< $(call run_view,$(PORT_FLOW)/picture.tcl,$(PORT_DIR)/picture_routed.log)

# The gate runs on every call, so a failed gate never looks up to date.
gate-port: $(PORT_DIR)/3_stitch.odb $(PORT_FLOW)/gate.tcl $(PORT_SCRIPTS)
	$(port_env) $(call run_pnr,$(PORT_FLOW)/gate.tcl,$(PORT_DIR)/gate.log)

ci-port: gate-port check-floorplan-port check-chains-bad

equiv-port: $(PORT_DIR)/3_stitch.v $(PORT_DIR)/synth/ll_port.v
	$(call run_equiv,$(PORT_DIR)/equiv,ll_port,$(PORT_DIR)/3_stitch.v,$(PORT_DIR)/synth/stages,$(PORT_VT),CORE_CLK RX_CLK RING_CLK,scan_en=0,core_rst_n=0 ring_rst_n=0 RX_RST_N=0,scan_out,$(PORT_RTL))

early-port: $(PORT_DIR)/3_stitch.def
	$(SIGNOFF) run signoff/ll_port.toml -j $(THREADS) --early $(PORT_DIR)/3_stitch.def --out $(PORT_DIR)/early

check-floorplan-port: $(PORT_DIR)/3_stitch.def $(FLOW_DIR)/check_floorplan.tcl $(PORT_FLOW)/targets.tcl $(PORT_SCRIPTS)
	$(port_env) CHECK_DEF=$(PORT_DIR)/3_stitch.def CHECK_TARGETS=$(PORT_FLOW)/targets.tcl \
	  $(call run_pnr,$(FLOW_DIR)/check_floorplan.tcl,$(PORT_DIR)/check_floorplan.log)

clean-port:
	rm -rf $(PORT_DIR)/synth $(PORT_DIR)/depth* $(PORT_DIR)/[0-9]_* $(PORT_DIR)/reports $(PORT_DIR)/equiv $(PORT_DIR)/early $(PORT_DIR)/*.log
	rm -rf $(PORT_FINAL) $(PORT_VIEWS)

# Scan chain stitching of both levels
include $(FLOW_DIR)/scan.mk

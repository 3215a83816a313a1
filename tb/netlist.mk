# Netlist scan shift and four-state reset simulations

NETLIST_SIM_DIR ?= $(BUILD)/netlist
PORT_NETLIST ?= $(BUILD_ROOT)/ll_port/final/ll_port.v
TOP_NETLIST ?= $(BUILD_ROOT)/stadel_ll/final/stadel_ll.v
PORT_CHAIN_REPORT ?= $(BUILD_ROOT)/ll_port/reports/scan_chains.txt
TOP_CHAIN_REPORT ?= $(BUILD_ROOT)/stadel_ll/reports/scan_chains.txt
PORT_UNSTITCHED_NETLIST ?= $(BUILD_ROOT)/ll_port/3_place.v
NETLIST_SIM_TIMEOUT ?= 900

NETLIST_TB := $(ROOT)/tb
NETLIST_CACHE := $(NETLIST_SIM_DIR)/cache
NETLIST_MODEL_DIR := $(NETLIST_SIM_DIR)/models
NETLIST_MODELS := $(NETLIST_MODEL_DIR)/cells.v $(NETLIST_MODEL_DIR)/clock_gates.sv \
  $(NETLIST_MODEL_DIR)/physical_cells.v $(NETLIST_TB)/models/ICGx2_ASAP7_75t_R.sv \
  $(NETLIST_TB)/models/fakeram7_256x256.sv
NETLIST_TIMEOUT = timeout --kill-after=30 $(NETLIST_SIM_TIMEOUT)

.PHONY: netlist-models netlist-checks scan-shift-port scan-shift-top scan-shift-bad
.PHONY: xcheck-port xcheck-top xcheck-bad

netlist-models: $(NETLIST_MODEL_DIR)/cells.v

netlist-checks: scan-shift-port scan-shift-top xcheck-port xcheck-top

# Write the cell models from the kit's Liberty
$(NETLIST_MODEL_DIR)/cells.v: $(NETLIST_TB)/netlist/cell_models.tcl $(NETLIST_TB)/models/ICGx2_ASAP7_75t_R.sv
	mkdir -p $(NETLIST_MODEL_DIR)
	MODELS_DIR=$(NETLIST_MODEL_DIR) TMPDIR=/tmp yosys -q -c $< > $(NETLIST_MODEL_DIR)/models.log 2>&1 \
	  || { tail -20 $(NETLIST_MODEL_DIR)/models.log; exit 1; }
	tail -4 $(NETLIST_MODEL_DIR)/models.log

$(NETLIST_MODEL_DIR)/clock_gates.sv $(NETLIST_MODEL_DIR)/physical_cells.v: $(NETLIST_MODEL_DIR)/cells.v

# Write a level's harness into a fresh work folder
# $(1): work folder, $(2): module, $(3): netlist of the module
netlist_harness = rm -rf $(1) && mkdir -p $(1) && tclsh $(NETLIST_TB)/netlist/harness.tcl $(3) $(2) $(1)

# Shift pseudo-random bits through every chain and write the trace
# $(1): work folder, $(2): netlists, the level's own first, $(3): more plusargs
scan_shift_run = echo "scan: simulating $(firstword $(2))" && \
  $(NETLIST_TIMEOUT) $(call run_sim,$(NETLIST_MODELS) $(2) $(1)/netlist_harness_pkg.sv $(1)/netlist_harness.sv \
    $(NETLIST_TB)/scan/scan_shift_tb.sv,scan_shift_tb,+cycles=$$(cat $(1)/cycles) +trace=$(1)/trace.txt $(3),$(1)/sim.log,$(NETLIST_CACHE)) \
  && grep -q '^scan: trace written' $(1)/sim.log \
  || { tail -20 $(1)/sim.log; echo "scan: the simulation failed or ran past $(NETLIST_SIM_TIMEOUT) s"; exit 1; }

# Compare the trace with the chain report
# $(1): work folder, $(2): chain report
scan_shift_check = tclsh $(NETLIST_TB)/scan/scan_chains.tcl check $(2) $(basename $(2)).order $(1)/trace.txt \
  > $(1)/check.log 2>&1; status=$$?; cat $(1)/check.log; exit $$status

# Run the four-state reset check
# $(1): work folder, $(2): netlists, the level's own first
xcheck_run = echo "xcheck: simulating $(firstword $(2))"; \
  $(NETLIST_TIMEOUT) $(call run_sim,$(NETLIST_MODELS) $(2) $(1)/netlist_harness_pkg.sv $(1)/netlist_harness.sv \
    $(NETLIST_TB)/xcheck/xcheck_tb.sv,xcheck_tb,,$(1)/sim.log,$(NETLIST_CACHE)); status=$$?; \
  test $$status -ne 124 -a $$status -ne 137 || echo "xcheck: the simulation ran past $(NETLIST_SIM_TIMEOUT) s"; \
  grep -v ' at [0-9.]* ns, ' $(1)/sim.log | grep -E '^(xcheck|XCHECK|ERROR|%Error)'; \
  test $$status -eq 0 && grep -q '^XCHECK PASS' $(1)/sim.log

# Scan shift of the partition
SCAN_PORT_DIR := $(NETLIST_SIM_DIR)/ll_port/scan

scan-shift-port: $(NETLIST_MODELS)
	$(call netlist_harness,$(SCAN_PORT_DIR),ll_port,$(PORT_NETLIST))
	tclsh $(NETLIST_TB)/scan/scan_chains.tcl plan $(PORT_CHAIN_REPORT) $(basename $(PORT_CHAIN_REPORT)).order \
	  $(SCAN_PORT_DIR)/cycles
	$(call scan_shift_run,$(SCAN_PORT_DIR),$(PORT_NETLIST))
	$(call scan_shift_check,$(SCAN_PORT_DIR),$(PORT_CHAIN_REPORT))

# Scan shift of the top with its eight partitions
SCAN_TOP_DIR := $(NETLIST_SIM_DIR)/stadel_ll/scan

scan-shift-top: $(NETLIST_MODELS)
	$(call netlist_harness,$(SCAN_TOP_DIR),stadel_ll,$(TOP_NETLIST))
	tclsh $(NETLIST_TB)/scan/scan_chains.tcl plan $(TOP_CHAIN_REPORT) $(basename $(TOP_CHAIN_REPORT)).order \
	  $(SCAN_TOP_DIR)/cycles
	$(call scan_shift_run,$(SCAN_TOP_DIR),$(TOP_NETLIST) $(PORT_NETLIST))
	$(call scan_shift_check,$(SCAN_TOP_DIR),$(TOP_CHAIN_REPORT))

# Show that the scan shift check rejects bad inputs
# Each case must fail for its own reason: the unstitched partition, one
# chain broken in the middle, a chain reported one flop short (report and
# order still agree), one cycle that captures the toggling functional
# inputs, a report line that cannot be parsed and a missing report. The target passes only when every case is rejected.
SCAN_BAD_DIR := $(NETLIST_SIM_DIR)/ll_port/scan_bad
SCAN_BAD_CHAIN := 7
SCAN_BAD_CAPTURE := 40

scan-shift-bad: $(NETLIST_MODELS)
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	@echo "scan-shift-bad: unstitched partition $(PORT_UNSTITCHED_NETLIST)"
	$(call netlist_harness,$(SCAN_BAD_DIR)/unstitched,ll_port,$(PORT_UNSTITCHED_NETLIST))
	tclsh $(NETLIST_TB)/scan/scan_chains.tcl plan $(PORT_CHAIN_REPORT) $(basename $(PORT_CHAIN_REPORT)).order \
	  $(SCAN_BAD_DIR)/unstitched/cycles
	$(call scan_shift_run,$(SCAN_BAD_DIR)/unstitched,$(PORT_UNSTITCHED_NETLIST))
	! ( $(call scan_shift_check,$(SCAN_BAD_DIR)/unstitched,$(PORT_CHAIN_REPORT)) ) > /dev/null
	grep -q '^0 passed, [1-9][0-9]* failed$$' $(SCAN_BAD_DIR)/unstitched/check.log
	tail -3 $(SCAN_BAD_DIR)/unstitched/check.log

	@echo "scan-shift-bad: chain $(SCAN_BAD_CHAIN) broken in the middle"
	$(call netlist_harness,$(SCAN_BAD_DIR)/broken,ll_port,$(PORT_NETLIST))
	tclsh $(NETLIST_TB)/scan/scan_chains.tcl break $(PORT_NETLIST) $(basename $(PORT_CHAIN_REPORT)).order \
	  $(SCAN_BAD_CHAIN) $(SCAN_BAD_DIR)/broken/ll_port.v
	tclsh $(NETLIST_TB)/scan/scan_chains.tcl plan $(PORT_CHAIN_REPORT) $(basename $(PORT_CHAIN_REPORT)).order \
	  $(SCAN_BAD_DIR)/broken/cycles
	$(call scan_shift_run,$(SCAN_BAD_DIR)/broken,$(SCAN_BAD_DIR)/broken/ll_port.v)
	! ( $(call scan_shift_check,$(SCAN_BAD_DIR)/broken,$(PORT_CHAIN_REPORT)) ) > /dev/null
	grep -E '^$(SCAN_BAD_CHAIN) .* fail: ' $(SCAN_BAD_DIR)/broken/check.log
	grep -q ' passed, 1 failed$$' $(SCAN_BAD_DIR)/broken/check.log

	@echo "scan-shift-bad: chain $(SCAN_BAD_CHAIN) reported one flop short"
	$(call netlist_harness,$(SCAN_BAD_DIR)/short,ll_port,$(PORT_NETLIST))
	tclsh $(NETLIST_TB)/scan/scan_chains.tcl misreport $(PORT_CHAIN_REPORT) $(basename $(PORT_CHAIN_REPORT)).order \
	  $(SCAN_BAD_CHAIN) $(SCAN_BAD_DIR)/short/scan_chains.txt $(SCAN_BAD_DIR)/short/scan_chains.order
	tclsh $(NETLIST_TB)/scan/scan_chains.tcl plan $(SCAN_BAD_DIR)/short/scan_chains.txt \
	  $(SCAN_BAD_DIR)/short/scan_chains.order $(SCAN_BAD_DIR)/short/cycles
	$(call scan_shift_run,$(SCAN_BAD_DIR)/short,$(PORT_NETLIST))
	! ( $(call scan_shift_check,$(SCAN_BAD_DIR)/short,$(SCAN_BAD_DIR)/short/scan_chains.txt) ) > /dev/null
	grep -E '^$(SCAN_BAD_CHAIN) .* fail: longer than reported' $(SCAN_BAD_DIR)/short/check.log
	grep -q ' passed, 1 failed$$' $(SCAN_BAD_DIR)/short/check.log

	@echo "scan-shift-bad: scan_en low for one cycle while the functional inputs toggle"
	$(call netlist_harness,$(SCAN_BAD_DIR)/capture,ll_port,$(PORT_NETLIST))
	tclsh $(NETLIST_TB)/scan/scan_chains.tcl plan $(PORT_CHAIN_REPORT) $(basename $(PORT_CHAIN_REPORT)).order \
	  $(SCAN_BAD_DIR)/capture/cycles
	$(call scan_shift_run,$(SCAN_BAD_DIR)/capture,$(PORT_NETLIST),+capture_cycle=$(SCAN_BAD_CAPTURE))
	! ( $(call scan_shift_check,$(SCAN_BAD_DIR)/capture,$(PORT_CHAIN_REPORT)) ) > /dev/null
	grep -q ' passed, [1-9][0-9]* failed$$' $(SCAN_BAD_DIR)/capture/check.log
	tail -3 $(SCAN_BAD_DIR)/capture/check.log

	@echo "scan-shift-bad: report line that cannot be parsed"
	sed '0,/^[0-9]/s/^\([0-9][0-9]* [^ ]* [^ ]* [^ ]*\) [0-9][0-9]*/\1 many/' $(PORT_CHAIN_REPORT) \
	  > $(SCAN_BAD_DIR)/unparsed.txt
	cp $(basename $(PORT_CHAIN_REPORT)).order $(SCAN_BAD_DIR)/unparsed.order
	! tclsh $(NETLIST_TB)/scan/scan_chains.tcl plan $(SCAN_BAD_DIR)/unparsed.txt $(SCAN_BAD_DIR)/unparsed.order \
	  $(SCAN_BAD_DIR)/unparsed.cycles 2> $(SCAN_BAD_DIR)/unparsed.log
	grep 'cannot be parsed' $(SCAN_BAD_DIR)/unparsed.log

	@echo "scan-shift-bad: missing report"
	! tclsh $(NETLIST_TB)/scan/scan_chains.tcl plan $(SCAN_BAD_DIR)/none.txt $(SCAN_BAD_DIR)/none.order \
	  $(SCAN_BAD_DIR)/none.cycles 2> $(SCAN_BAD_DIR)/none.log
	grep 'cannot read' $(SCAN_BAD_DIR)/none.log
	@echo "scan-shift-bad: every bad input rejected"

# Four-state reset check of the partition
XCHECK_PORT_DIR := $(NETLIST_SIM_DIR)/ll_port/xcheck

xcheck-port: $(NETLIST_MODELS)
	$(call netlist_harness,$(XCHECK_PORT_DIR),ll_port,$(PORT_NETLIST))
	$(call xcheck_run,$(XCHECK_PORT_DIR),$(PORT_NETLIST))

# Four-state reset check of the top with its eight partitions
XCHECK_TOP_DIR := $(NETLIST_SIM_DIR)/stadel_ll/xcheck

xcheck-top: $(NETLIST_MODELS)
	$(call netlist_harness,$(XCHECK_TOP_DIR),stadel_ll,$(TOP_NETLIST))
	$(call xcheck_run,$(XCHECK_TOP_DIR),$(TOP_NETLIST) $(PORT_NETLIST))

# Show that the four-state check rejects registers left without reset
# The registers behind pcs_tx_valid (core clock) and ring_out_frame (ring
# clock) take their own output on D. The target passes only when the check
# fails and names both outputs.
XCHECK_BAD_DIR := $(NETLIST_SIM_DIR)/ll_port/xcheck_bad

xcheck-bad: $(NETLIST_MODELS)
	$(call netlist_harness,$(XCHECK_BAD_DIR),ll_port,$(PORT_NETLIST))
	tclsh $(NETLIST_TB)/xcheck/drop_reset.tcl $(PORT_NETLIST) pcs_tx_valid $(XCHECK_BAD_DIR)/step.v
	tclsh $(NETLIST_TB)/xcheck/drop_reset.tcl $(XCHECK_BAD_DIR)/step.v ring_out_frame $(XCHECK_BAD_DIR)/ll_port.v
	! ( $(call xcheck_run,$(XCHECK_BAD_DIR),$(XCHECK_BAD_DIR)/ll_port.v) )
	grep -q '^xcheck: pcs_tx_valid unknown in ' $(XCHECK_BAD_DIR)/sim.log
	grep -q '^xcheck: ring_out_frame unknown in ' $(XCHECK_BAD_DIR)/sim.log
	@echo "xcheck-bad: both registers without reset rejected"

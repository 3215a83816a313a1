# Sign-off checks of the project's own

CHECKS_DIR := $(ROOT)/checks
CHECKS_BUILD ?= $(BUILD_ROOT)

# Partition inputs
PORT_CHECK_DB ?= $(PORT_DIR)/final/ll_port.odb
PORT_CHECK_NETLIST ?= $(PORT_DIR)/final/ll_port.v
PORT_CHECK_SPEF ?= $(PORT_DIR)/final/ll_port.spef
PORT_CHECK_HOLD_LIST ?= $(PORT_DIR)/reports/hold_buffers.txt
PORT_CHECKS := $(CHECKS_BUILD)/ll_port/checks

# Top inputs
# The top's flat timing takes the partition's netlist and parasitics for
# every copy.
TOP_CHECK_DB ?= $(TOP_DIR)/final/stadel_ll.odb
TOP_CHECK_NETLIST ?= $(TOP_DIR)/final/stadel_ll.v
TOP_CHECK_SPEF ?= $(TOP_DIR)/final/stadel_ll.spef
TOP_CHECK_HOLD_LIST ?=
TOP_CHECKS := $(CHECKS_BUILD)/stadel_ll/checks

check_env = ROOT=$(ROOT) FLOW_DIR=$(FLOW_DIR) CHECK_SCHEDULE=$(CLOCK_SCHEDULE)
port_check_env = $(check_env) CHECK_LEVEL=ll_port CHECK_RESULTS=$(PORT_CHECKS) \
  CHECK_DB=$(PORT_CHECK_DB) CHECK_NETLIST=$(PORT_CHECK_NETLIST) CHECK_SPEF=$(PORT_CHECK_SPEF) \
  CHECK_HOLD_LIST=$(PORT_CHECK_HOLD_LIST)
top_check_env = $(check_env) CHECK_LEVEL=stadel_ll CHECK_RESULTS=$(TOP_CHECKS) \
  CHECK_DB=$(TOP_CHECK_DB) CHECK_NETLIST=$(TOP_CHECK_NETLIST) CHECK_SPEF=$(TOP_CHECK_SPEF) \
  CHECK_HOLD_LIST=$(TOP_CHECK_HOLD_LIST) \
  CHECK_PARTITION_NETLIST=$(PORT_CHECK_NETLIST) CHECK_PARTITION_SPEF=$(PORT_CHECK_SPEF)

# Clock checks run at the slow corner, layout checks read the database
CLOCK_CHECKS := insertion skew schedule
LAYOUT_CHECKS := cells floorplan
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# Run one check script
# $(1): environment, $(2): script, $(3): results folder
run_check = mkdir -p $(3) && $(1) $(call run_pnr,$(CHECKS_DIR)/$(2).tcl,$(3)/$(2).log)

# Print the verdict line of each result file
# $(1): results folder
show_checks = for result in $(1)/*.txt; do printf '%s: %s\n' "$$(basename $$result .txt)" "$$(tail -n1 $$result)"; done

# Time the top flat in one session for each mode and corner, since a session
# with several corners mixes their clock latencies
run_flat_checks = for mode in $(FLAT_MODES); do \
    for corner in $(FLAT_CORNERS); do \
      mkdir -p $(TOP_CHECKS); \
      FLOW_CORNER=$$corner CHECK_MODE=$$mode $(top_check_env) \
        $(call run_pnr,$(CHECKS_DIR)/flat_timing.tcl,$(TOP_CHECKS)/flat_$${mode}_$$corner.log) || status=1; \
    done; \
  done

BAD_SCHEDULE_HEADER := level,group,pins,offset_ps,means,reason

.PHONY: checks-port checks-top checks-top-flat checks-bad check-schedule-file

# Read the skew schedule as every stage of the flow reads it, then show the
# check rejecting a row whose reason holds a comma, bare and quoted. It needs
# no layout, so continuous integration runs it.
SCHEDULE_FILE_BAD := $(CHECKS_BUILD)/schedule_file_bad
schedule_file_env = $(check_env) CHECK_LEVEL=stadel_ll
check-schedule-file:
	$(call run_check,$(schedule_file_env) CHECK_RESULTS=$(CHECKS_BUILD)/schedule_file,schedule_file,$(CHECKS_BUILD)/schedule_file)
	mkdir -p $(SCHEDULE_FILE_BAD)
	printf '%s\nll_port,gate,u_tx_data.u_gate.u_icg/CLK,-20,clock tree,early, for hold\n' $(BAD_SCHEDULE_HEADER) > $(SCHEDULE_FILE_BAD)/comma.csv
	$(call expect_failure,schedule_file_comma,schedule_file,$(schedule_file_env) CHECK_SCHEDULE=$(SCHEDULE_FILE_BAD)/comma.csv,has 7 fields)
	printf '%s\nll_port,gate,u_tx_data.u_gate.u_icg/CLK,-20,clock tree,"early, for hold"\n' $(BAD_SCHEDULE_HEADER) > $(SCHEDULE_FILE_BAD)/quoted.csv
	$(call expect_failure,schedule_file_quoted,schedule_file,$(schedule_file_env) CHECK_SCHEDULE=$(SCHEDULE_FILE_BAD)/quoted.csv,split)

# Every check runs, and the target fails if any of them does
checks-port:
	status=0; \
	for check in $(CLOCK_CHECKS) $(LAYOUT_CHECKS); do \
	  $(call run_check,FLOW_CORNER=SS $(port_check_env),$$check,$(PORT_CHECKS)) || status=1; \
	done; \
	$(call show_checks,$(PORT_CHECKS)); \
	exit $$status

checks-top:
	status=0; \
	for check in $(CLOCK_CHECKS) $(LAYOUT_CHECKS); do \
	  $(call run_check,FLOW_CORNER=SS $(top_check_env),$$check,$(TOP_CHECKS)) || status=1; \
	done; \
	$(run_flat_checks); \
	$(call show_checks,$(TOP_CHECKS)); \
	exit $$status

checks-top-flat:
	status=0; \
	$(run_flat_checks); \
	exit $$status

# Show each check failing on a bad input
# Each case passes only when the check exits with an error and its result
# file fails for the expected reason, so a crash elsewhere does not count.
# The cases run on the partition's inputs, and the channel case on a placed
# or routed top, which has macros.
CHECKS_BAD := $(CHECKS_BUILD)/checks_bad
BAD_TOP_DB ?= $(TOP_DIR)/4_place.odb

# $(1): case, $(2): check script, $(3): environment, $(4): pattern that the FAIL line must match
expect_failure = rm -rf $(CHECKS_BAD)/$(1); mkdir -p $(CHECKS_BAD)/$(1); \
  if $(3) CHECK_RESULTS=$(CHECKS_BAD)/$(1) $(call run_pnr,$(CHECKS_DIR)/$(2).tcl,$(CHECKS_BAD)/$(1)/$(2).log) > /dev/null; then \
    echo "bad: $(1): $(2) passed a bad input"; exit 1; \
  fi; \
  result=$$(ls $(CHECKS_BAD)/$(1)/*.txt); \
  grep -q '^FAIL.*$(4)' $$result || { echo "bad: $(1): $(2) did not fail on '$(4)'"; tail -n1 $$result; exit 1; }; \
  echo "bad: $(1): rejected, $$(tail -n1 $$result)"

bad_port_env = FLOW_CORNER=SS $(port_check_env)

checks-bad:
	mkdir -p $(CHECKS_BAD)
	printf 'clock_insertion_limit {CORE_CLK 150}\n' > $(CHECKS_BAD)/insertion.limits
	$(call expect_failure,insertion_limit,insertion,CHECK_TIGHTEN=$(CHECKS_BAD)/insertion.limits $(bad_port_env),insertion_CORE_CLK)
	$(call expect_failure,insertion_spef,insertion,$(bad_port_env) CHECK_SPEF=$(CHECKS_BAD)/missing.spef,cannot read .*missing.spef)
	printf 'clock_skew_limit {CORE_CLK 5}\n' > $(CHECKS_BAD)/skew.limits
	$(call expect_failure,skew_limit,skew,CHECK_TIGHTEN=$(CHECKS_BAD)/skew.limits $(bad_port_env),skew_CORE_CLK)
	printf '%s\nll_port,tx_data_gate,u_tx_data.u_gate.u_icg/CLK,0,clock tree,on time\n' $(BAD_SCHEDULE_HEADER) > $(CHECKS_BAD)/offset.csv
	$(call expect_failure,schedule_offset,schedule,$(bad_port_env) CHECK_SCHEDULE=$(CHECKS_BAD)/offset.csv,offset_tx_data_gate)
	printf '%s\nll_port,nothing,u_no_such_unit*/CLK,-20,clock tree,early\n' $(BAD_SCHEDULE_HEADER) > $(CHECKS_BAD)/unmatched.csv
	$(call expect_failure,schedule_unmatched,schedule,$(bad_port_env) CHECK_SCHEDULE=$(CHECKS_BAD)/unmatched.csv,matches no clock sink)
	printf '%s\nll_port,gate,u_tx_data.u_gate.u_icg/CLK,early,clock tree,early\n' $(BAD_SCHEDULE_HEADER) > $(CHECKS_BAD)/malformed.csv
	$(call expect_failure,schedule_malformed,schedule,$(bad_port_env) CHECK_SCHEDULE=$(CHECKS_BAD)/malformed.csv,no number)
	printf 'hold_buffer_limit_pct 0.1\nslvt_limit_pct 1.0\n' > $(CHECKS_BAD)/cells.limits
	$(call expect_failure,cells_limit,cells,CHECK_TIGHTEN=$(CHECKS_BAD)/cells.limits $(bad_port_env),slvt. hold_buffers)
	printf 'utilization_below 0.0\nutilization_above 0.0\n' > $(CHECKS_BAD)/utilization.limits
	$(call expect_failure,utilization_band,floorplan,CHECK_TIGHTEN=$(CHECKS_BAD)/utilization.limits $(bad_port_env),utilization)
	printf 'channel_max_um 1.0\n' > $(CHECKS_BAD)/channels.limits
	$(call expect_failure,channel_width,floorplan,CHECK_TIGHTEN=$(CHECKS_BAD)/channels.limits FLOW_CORNER=SS $(top_check_env) CHECK_DB=$(BAD_TOP_DB),channels)
	printf 'setup_slack_min_ps 100\n' > $(CHECKS_BAD)/slack.limits
	$(call expect_failure,flat_slack,flat_timing,CHECK_TIGHTEN=$(CHECKS_BAD)/slack.limits CHECK_MODE=func $(bad_port_env),setup)
	$(call expect_failure,flat_spef,flat_timing,CHECK_MODE=func $(top_check_env) FLOW_CORNER=SS CHECK_PARTITION_SPEF=$(CHECKS_BAD)/missing.spef,cannot read .*missing.spef)
	$(call expect_failure,flat_netlist,flat_timing,CHECK_MODE=func $(top_check_env) FLOW_CORNER=SS CHECK_NETLIST=$(CHECKS_BAD)/missing.v,cannot read .*missing.v)
	@echo "bad: every check rejected its bad input"

# Credit-protocol models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(if $(BUILD),$(BUILD),build)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16

MODEL_RUNS := credit_link credit_pipeline_outbound credit_pipeline_inbound
MODEL_BASES := $(patsubst %,$(MODEL_BUILD)/%.m,$(MODEL_RUNS))

# Each mutant writes one wrong rule into a model and must be caught by the named check.
# Mutants of a liveness property drop the covers, because an unmet cover ends
# the run before liveness is checked.
MODEL_DROP_COVERS := /^-- Scenarios/,/^-- Check progress/{/^-- Check progress/!d}

# Mutants of an overflow assertion drop the invariants, which fail first.
MODEL_DROP_INVARIANTS := /^-- Check safety/,/^-- Scenarios/{/^-- Scenarios/!d}

MUTANT_link_send_rule_unsigned_BASE := credit_link
MUTANT_link_send_rule_unsigned_EDIT := s/distance(credit_limit\[v\], (fctbs\[v\] + waiting\[v\]) % MODULUS) <= WINDOW/credit_limit[v] >= fctbs[v] + waiting[v]/
MUTANT_link_send_rule_unsigned_EXPECT := liveness property "every waiting packet is sent" violated

MUTANT_link_fccl_one_extra_BASE := credit_link
MUTANT_link_fccl_one_extra_EDIT := s/return (abr\[v\] + free_blocks\[v\]) % MODULUS;/return (abr[v] + free_blocks[v] + 1) % MODULUS;/
MUTANT_link_fccl_one_extra_EXPECT := invariant "credit covered by free blocks" failed

MUTANT_link_overflow_unguarded_BASE := credit_link
MUTANT_link_overflow_unguarded_EDIT := s/return (abr\[v\] + free_blocks\[v\]) % MODULUS;/return (abr[v] + free_blocks[v] + 1) % MODULUS;/; $(MODEL_DROP_INVARIANTS)
MUTANT_link_overflow_unguarded_EXPECT := buffer overflow

MUTANT_link_fctbs_one_ahead_BASE := credit_link
MUTANT_link_fctbs_one_ahead_EDIT := s/forward.items\[forward.count\].fctbs := fctbs\[v\];/forward.items[forward.count].fctbs := (fctbs[v] + 1) % MODULUS;/
MUTANT_link_fctbs_one_ahead_EXPECT := ABR out of step with FCTBS

MUTANT_link_reader_takes_newest_BASE := credit_link
MUTANT_link_reader_takes_newest_EDIT := /rule "read block"/,/^end;/s/packets\[0\]/packets[region[v].count - 1]/g
MUTANT_link_reader_takes_newest_EXPECT := packet left out of order

MUTANT_link_abr_not_counted_BASE := credit_link
MUTANT_link_abr_not_counted_EDIT := s/abr\[message.vl\] := (abr\[message.vl\] + message.blocks) % MODULUS;/abr[message.vl] := abr[message.vl];/
MUTANT_link_abr_not_counted_EXPECT := invariant "blocks in flight match FCTBS minus ABR" failed

MUTANT_link_return_lost_BASE := credit_link
MUTANT_link_return_lost_EDIT := s/free_blocks\[v\] := free_blocks\[v\] + 1;/free_blocks[v] := free_blocks[v];/
MUTANT_link_return_lost_EXPECT := invariant "buffer accounting" failed

MUTANT_link_fccl_short_when_empty_BASE := credit_link
MUTANT_link_fccl_short_when_empty_EDIT := s/return (abr\[v\] + free_blocks\[v\]) % MODULUS;/return (abr[v] + free_blocks[v] - (free_blocks[v] = REGION_BLOCKS ? 1 : 0)) % MODULUS;/; $(MODEL_DROP_COVERS)
MUTANT_link_fccl_short_when_empty_EXPECT := liveness property "full credit comes back" violated

MUTANT_link_no_fccl_BASE := credit_link
MUTANT_link_no_fccl_EDIT := /rule "send flow control from B"/,/==>/s/reverse.count < REVERSE_DEPTH/false \& reverse.count < REVERSE_DEPTH/
MUTANT_link_no_fccl_EXPECT := cover "region full with a packet waiting" not hit

MUTANT_pipeline_fctbs_from_charge_BASE := credit_pipeline_outbound
MUTANT_pipeline_fctbs_from_charge_EDIT := s/push(outbound, FLOW, 1, sent, flow_fccl);/push(outbound, FLOW, 1, fctbs, flow_fccl);/
MUTANT_pipeline_fctbs_from_charge_EXPECT := far-end ABR out of step with FCTBS

MUTANT_pipeline_check_against_wire_BASE := credit_pipeline_outbound
MUTANT_pipeline_check_against_wire_EDIT := s/fits(credit_limit, fctbs, request)/fits(credit_limit, sent, request)/
MUTANT_pipeline_check_against_wire_EXPECT := invariant "far-end credit covered by far-end free blocks" failed

MUTANT_pipeline_far_overflow_unguarded_BASE := credit_pipeline_outbound
MUTANT_pipeline_far_overflow_unguarded_EDIT := s/fits(credit_limit, fctbs, request)/fits(credit_limit, sent, request)/; $(MODEL_DROP_INVARIANTS)
MUTANT_pipeline_far_overflow_unguarded_EXPECT := far-end buffer overflow

MUTANT_pipeline_cl_write_drops_charge_BASE := credit_pipeline_outbound
MUTANT_pipeline_cl_write_drops_charge_EDIT := s/^      fctbs := (fctbs + request) % MODULUS;/      if !rx_stage2.flow then fctbs := (fctbs + request) % MODULUS; end;/
MUTANT_pipeline_cl_write_drops_charge_EXPECT := invariant "far-end credit covered by far-end free blocks" failed

MUTANT_pipeline_no_two_block_grant_BASE := credit_pipeline_outbound
MUTANT_pipeline_no_two_block_grant_EDIT := s/fits(credit_limit, fctbs, request);/fits(credit_limit, fctbs, request) \& request = 1;/; $(MODEL_DROP_COVERS)
MUTANT_pipeline_no_two_block_grant_EXPECT := liveness property "every waiting packet is granted" violated

MUTANT_pipeline_fccl_one_extra_BASE := credit_pipeline_inbound
MUTANT_pipeline_fccl_one_extra_EDIT := s/flow_fccl := advertised(abr, free_blocks);/flow_fccl := advertised((abr + 1) % MODULUS, free_blocks);/
MUTANT_pipeline_fccl_one_extra_EXPECT := invariant "credit covered by free blocks" failed

MUTANT_pipeline_overflow_unguarded_BASE := credit_pipeline_inbound
MUTANT_pipeline_overflow_unguarded_EDIT := s/flow_fccl := advertised(abr, free_blocks);/flow_fccl := advertised((abr + 1) % MODULUS, free_blocks);/; $(MODEL_DROP_INVARIANTS)
MUTANT_pipeline_overflow_unguarded_EXPECT := buffer overflow at this port

MUTANT_pipeline_resync_drops_behind_BASE := credit_pipeline_inbound
MUTANT_pipeline_resync_drops_behind_EDIT := s/abr := (rx_stage2.fctbs + rx_stage2.behind + rx_stage1.reserve) % MODULUS;/abr := (rx_stage2.fctbs + rx_stage1.reserve) % MODULUS;/
MUTANT_pipeline_resync_drops_behind_EXPECT := invariant "counters agree when idle" failed

MUTANT_pipeline_resync_counts_ahead_BASE := credit_pipeline_inbound
MUTANT_pipeline_resync_counts_ahead_EDIT := s/^    entry.behind := after;/    entry.behind := entry.reserve;/
MUTANT_pipeline_resync_counts_ahead_EXPECT := invariant "counters agree when idle" failed

MUTANT_pipeline_count_after_reserve_BASE := credit_pipeline_inbound
MUTANT_pipeline_count_after_reserve_EDIT := s/abr := (rx_stage2.fctbs + rx_stage2.behind + rx_stage1.reserve) % MODULUS;/abr := (rx_stage2.fctbs + rx_stage2.behind) % MODULUS;/; s/abr := (abr + rx_stage1.reserve) % MODULUS;/abr := (abr + rx_stage2.reserve) % MODULUS;/
MUTANT_pipeline_count_after_reserve_EXPECT := far-end credit limit moved backwards

MUTANT_pipeline_reserve_drops_return_BASE := credit_pipeline_inbound
MUTANT_pipeline_reserve_drops_return_EDIT := s/^    if return_stage\[2\] then/    if return_stage[2] \& rx_stage1.reserve = 0 then/
MUTANT_pipeline_reserve_drops_return_EXPECT := invariant "buffer accounting" failed

MUTANT_pipeline_fccl_short_when_empty_BASE := credit_pipeline_inbound
MUTANT_pipeline_fccl_short_when_empty_EDIT := s/flow_fccl := advertised(abr, free_blocks);/flow_fccl := advertised(abr, free_blocks - (free_blocks = REGION_BLOCKS ? 1 : 0));/; $(MODEL_DROP_COVERS)
MUTANT_pipeline_fccl_short_when_empty_EXPECT := liveness property "full credit comes back" violated

MODEL_MUTANTS := \
  link_send_rule_unsigned \
  link_fccl_one_extra \
  link_overflow_unguarded \
  link_fctbs_one_ahead \
  link_reader_takes_newest \
  link_abr_not_counted \
  link_return_lost \
  link_fccl_short_when_empty \
  link_no_fccl \
  pipeline_fctbs_from_charge \
  pipeline_check_against_wire \
  pipeline_far_overflow_unguarded \
  pipeline_cl_write_drops_charge \
  pipeline_no_two_block_grant \
  pipeline_fccl_one_extra \
  pipeline_overflow_unguarded \
  pipeline_resync_drops_behind \
  pipeline_resync_counts_ahead \
  pipeline_count_after_reserve \
  pipeline_reserve_drops_return \
  pipeline_fccl_short_when_empty

MODEL_RUN_TARGETS := $(addprefix model-run-,$(MODEL_RUNS))
MODEL_MUTANT_TARGETS := $(addprefix model-mutant-,$(MODEL_MUTANTS))

.PHONY: model model-tools model-runs model-mutants $(MODEL_RUN_TARGETS) $(MODEL_MUTANT_TARGETS)
.NOTPARALLEL: model model-runs model-mutants
.PRECIOUS: $(MODEL_BUILD)/mutant_%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-runs model-mutants
	@echo "model: all runs passed and all $(words $(MODEL_MUTANTS)) mutants were caught"

model-runs: $(MODEL_RUN_TARGETS)

model-mutants: $(MODEL_MUTANT_TARGETS)

# Stop at once when the checker or the compiler is missing
model-tools:
	@command -v rumur > /dev/null || { echo "model: FAIL, rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: FAIL, cc not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: FAIL, timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Prepare the three runs
$(MODEL_BUILD)/credit_link.m: $(MODEL_SOURCE)/credit_link.m | model-tools
	@cp $< $@

$(MODEL_BUILD)/credit_pipeline_outbound.m: $(MODEL_SOURCE)/credit_pipeline.m | model-tools
	@grep -q '^  DATA_OUTBOUND : true;' $< || { echo "model: FAIL, DATA_OUTBOUND is not true in $<"; exit 1; }
	@cp $< $@

$(MODEL_BUILD)/credit_pipeline_inbound.m: $(MODEL_SOURCE)/credit_pipeline.m | model-tools
	@grep -q '^  DATA_OUTBOUND : true;' $< || { echo "model: FAIL, DATA_OUTBOUND is not true in $<"; exit 1; }
	@sed -e 's/^  DATA_OUTBOUND : true;/  DATA_OUTBOUND : false;/' $< > $@

# Write each mutant from its base
$(MODEL_BUILD)/mutant_%.m: $(MODEL_BASES)
	@base=$(MODEL_BUILD)/$(MUTANT_$*_BASE).m; \
	test -f "$$base" || { echo "model: mutant $*: FAIL, no base model"; exit 1; }; \
	sed -e '$(MUTANT_$*_EDIT)' $$base > $@; \
	if cmp -s $$base $@; then echo "model: mutant $*: FAIL, the edit matches nothing"; rm -f $@; exit 1; fi

# Generate and compile a verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@echo "model: $*: generating the verifier"
	@rumur --threads $(MODEL_THREADS) --quiet --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a model, which must finish without an error
$(MODEL_RUN_TARGETS): model-run-%: $(MODEL_BUILD)/%.verifier
	@echo "model: $*: running, limit $(MODEL_TIME_LIMIT) s"
	@log=$(MODEL_BUILD)/$*.log; \
	start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $*: FAIL, no result within $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  grep -A2 -e 'error trace for' -e 'not hit' -e 'violated' $$log | grep -v '^$$' | head -20; \
	  echo "model: $*: FAIL, exit $$status, log in $$log"; exit 1; \
	fi; \
	summary=$$(grep -E -o '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $$log); \
	if [ -z "$$summary" ]; then echo "model: $*: FAIL, no state count in $$log"; exit 1; fi; \
	echo "model: $*: pass, $$summary, $$seconds s wall"

# Run a mutant, which must fail on its own check
$(MODEL_MUTANT_TARGETS): model-mutant-%: $(MODEL_BUILD)/mutant_%.verifier
	@log=$(MODEL_BUILD)/mutant_$*.log; \
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: mutant $*: FAIL, no result within $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "model: mutant $*: FAIL, survived"; exit 1; fi; \
	if ! grep -q -F '$(MUTANT_$*_EXPECT)' $$log; then \
	  grep -A2 -e 'error trace for' -e 'not hit' -e 'violated' $$log | grep -v '^$$' | head -10; \
	  echo 'model: mutant $*: FAIL, stopped without $(MUTANT_$*_EXPECT)'; exit 1; \
	fi; \
	echo 'model: mutant $*: caught, $(MUTANT_$*_EXPECT)'

# Murphi model checks

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# Specified design, which must pass
MODEL_PASS := group_move group_move_core_reset remap_pipeline remap_pipeline_one_credit

group_move_MODEL := group_move

group_move_core_reset_MODEL := group_move
group_move_core_reset_SET := REQUESTS=2 CORE_RESET=true STACK_RESET_LOSES_LINES=true

remap_pipeline_MODEL := remap_pipeline

remap_pipeline_one_credit_MODEL := remap_pipeline
remap_pipeline_one_credit_SET := REQUESTS=4 CREDITS=1

# Designs without a fix, each of which must fail with its own message
MODEL_FAIL := group_move_tracker_drain group_move_tracker_drain_flush_done \
  group_move_flush_ended_by_drain group_move_replay_joins group_move_record_after_write \
  group_move_abort_taken_as_done \
  remap_pipeline_no_stall_register remap_pipeline_no_stall_register_output_kept \
  remap_pipeline_no_stall_compare remap_pipeline_replay_ends_at_issue \
  remap_pipeline_landing_not_replay

group_move_tracker_drain_MODEL := group_move
group_move_tracker_drain_SET := DRAIN_FULL=false FLUSH_WAITS_DONE=false STACK_RESET=false
group_move_tracker_drain_EXPECT := flush ahead of a request to its group

group_move_tracker_drain_flush_done_MODEL := group_move
group_move_tracker_drain_flush_done_SET := DRAIN_FULL=false STACK_RESET=false
group_move_tracker_drain_flush_done_EXPECT := flush ahead of a request to its group

group_move_flush_ended_by_drain_MODEL := group_move
group_move_flush_ended_by_drain_SET := FLUSH_WAITS_DONE=false STACK_RESET=false
group_move_flush_ended_by_drain_EXPECT := latest data where the table points

group_move_replay_joins_MODEL := group_move
group_move_replay_joins_SET := REPLAY_WAITS=false STACK_RESET=false
group_move_replay_joins_EXPECT := replay never ends

group_move_record_after_write_MODEL := group_move
group_move_record_after_write_SET := RECORD_BEFORE_WRITE=false REQUESTS=2 CORE_RESET=true STACK_RESET=false
group_move_record_after_write_EXPECT := latest data where the table points

group_move_abort_taken_as_done_MODEL := group_move
group_move_abort_taken_as_done_SET := ABORT_RESENDS_FLUSH=false
group_move_abort_taken_as_done_EXPECT := latest data where the table points

remap_pipeline_no_stall_register_MODEL := remap_pipeline
remap_pipeline_no_stall_register_SET := STALL_REGISTER=false
remap_pipeline_no_stall_register_EXPECT := hold check used an unknown entry

remap_pipeline_no_stall_register_output_kept_MODEL := remap_pipeline
remap_pipeline_no_stall_register_output_kept_SET := STALL_REGISTER=false IDLE_OUTPUT_UNKNOWN=false
remap_pipeline_no_stall_register_output_kept_EXPECT := request dispatched on a stale entry

remap_pipeline_no_stall_compare_MODEL := remap_pipeline
remap_pipeline_no_stall_compare_SET := STALL_COMPARE=false
remap_pipeline_no_stall_compare_EXPECT := request dispatched on a stale entry

remap_pipeline_replay_ends_at_issue_MODEL := remap_pipeline
remap_pipeline_replay_ends_at_issue_SET := REPLAY_PRIORITY=false REPLAY_END_AT_ACCEPT=false
remap_pipeline_replay_ends_at_issue_EXPECT := request overtook an older one to its line

remap_pipeline_landing_not_replay_MODEL := remap_pipeline
remap_pipeline_landing_not_replay_SET := REPLAY_FROM_LANDING=false
remap_pipeline_landing_not_replay_EXPECT := request overtook an older one to its line

MODEL_RUNS := $(MODEL_PASS) $(MODEL_FAIL)

.PHONY: model $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)
	@echo "model: $(words $(MODEL_PASS)) passed as required, $(words $(MODEL_FAIL)) failed as required"

# Install the model checker from Debian's packages when it is missing
.PHONY: model-tools
model-tools:
	@command -v $(MODEL_RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_RUNS:%=model-%): model-%: $(MODEL_SOURCE)/group_move.m $(MODEL_SOURCE)/remap_pipeline.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating from $($*_MODEL).m $($*_SET)"
	@cp $(MODEL_SOURCE)/$($*_MODEL).m $(MODEL_BUILD)/$*.m
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || { echo "model $*: no constant $$name"; exit 1; }; \
	done
	@$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking"
	@status=0; $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log | tail -n 1); \
	if [ -z "$($*_EXPECT)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log; \
	    echo "model $*: FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	  if grep -q 'hit 0 times' $(MODEL_BUILD)/$*.log; then \
	    grep 'hit 0 times' $(MODEL_BUILD)/$*.log; \
	    echo "model $*: FAILED, a cover was never reached"; exit 1; \
	  fi; \
	  echo "model $*: passed, $$summary"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q '$($*_EXPECT)' $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAILED, expected the error \"$($*_EXPECT)\", see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "model $*: found \"$($*_EXPECT)\" as expected, $$summary"; \
	fi

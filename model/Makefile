# Protocol models

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

RUN = ./run_model.sh
PIPELINE_FLAGS = --deadlock-detection stuttering

.PHONY: all messages pipeline mutant clean

all: messages pipeline

messages:
	$(RUN) messages qps_messages.m $(BUILD)

pipeline:
	RUMUR_FLAGS="$(PIPELINE_FLAGS)" $(RUN) pipeline qps_pipeline.m $(BUILD)

# Each mutant removes one rule of the protocol and must fail.
mutant:
	$(RUN) --expect-fail messages_no_reservation qps_messages.m $(BUILD) RESERVE_ACTIVATION
	RUMUR_FLAGS="$(PIPELINE_FLAGS)" $(RUN) --expect-fail pipeline_no_merge qps_pipeline.m $(BUILD) MERGE_PENDING_WRITE
	RUMUR_FLAGS="$(PIPELINE_FLAGS)" $(RUN) --expect-fail pipeline_no_tail_update qps_pipeline.m $(BUILD) UPDATE_TAIL_REGISTER
	RUMUR_FLAGS="$(PIPELINE_FLAGS)" $(RUN) --expect-fail pipeline_no_pending_update qps_pipeline.m $(BUILD) UPDATE_PENDING_ENTRY
	RUMUR_FLAGS="$(PIPELINE_FLAGS)" $(RUN) --expect-fail pipeline_late_tail_link qps_pipeline.m $(BUILD) RESERVE_TAIL_WRITE
	RUMUR_FLAGS="$(PIPELINE_FLAGS)" $(RUN) --expect-fail pipeline_no_round_end qps_pipeline.m $(BUILD) END_ROUND_AT_MARKER

clean:
	rm -rf $(BUILD)

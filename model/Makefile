# Protocol models

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

RUN = ./run_model.sh
PIPELINE = RUMUR_FLAGS="--deadlock-detection stuttering" $(RUN)

# Two connections on one port: wait lists with two members, one grant in flight
ONE_PORT = PORTS=1 FIRST_LIMIT=1

# Two connections on two ports: two grants in flight, every tag out
TWO_PORTS = PORTS=2 FIRST_LIMIT=2

.PHONY: all messages pipeline pipeline_two_ports mutant clean

all: messages pipeline pipeline_two_ports

messages:
	$(RUN) messages qps_messages.m $(BUILD)

pipeline:
	$(PIPELINE) pipeline qps_pipeline.m $(BUILD) $(ONE_PORT)

pipeline_two_ports:
	$(PIPELINE) pipeline_two_ports qps_pipeline.m $(BUILD) $(TWO_PORTS)

# Each mutant removes one rule of the protocol and must fail.
mutant:
	$(RUN) --expect-fail messages_no_activation_wait qps_messages.m $(BUILD) ACTIVATION_WAITS
	$(RUN) --expect-fail messages_no_return qps_messages.m $(BUILD) RETURN_FROM_WAIT_LIST
	$(PIPELINE) --expect-fail pipeline_no_hold qps_pipeline.m $(BUILD) $(ONE_PORT) HOLD_IN_FLIGHT
	$(PIPELINE) --expect-fail pipeline_late_tag qps_pipeline.m $(BUILD) $(TWO_PORTS) RESERVE_TAG_AT_SELECTION
	$(PIPELINE) --expect-fail pipeline_no_return qps_pipeline.m $(BUILD) $(ONE_PORT) RETURN_FROM_WAIT_LIST
	$(PIPELINE) --expect-fail pipeline_no_link_bypass qps_pipeline.m $(BUILD) $(ONE_PORT) BYPASS_QUEUED_LINK
	$(PIPELINE) --expect-fail pipeline_no_tail_update qps_pipeline.m $(BUILD) $(ONE_PORT) UPDATE_TAIL_REGISTER
	$(PIPELINE) --expect-fail pipeline_no_pending_update qps_pipeline.m $(BUILD) $(ONE_PORT) UPDATE_PENDING_ENTRY
	$(PIPELINE) --expect-fail pipeline_no_round_end qps_pipeline.m $(BUILD) $(ONE_PORT) JOIN_NEXT_ROUND

clean:
	rm -rf $(BUILD)

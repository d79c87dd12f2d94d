# ============================================================================
# model.mk
# Murphi models of the request path ordering rules
# ============================================================================

MODEL_BUILD    := build/model
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_RUN      := sh model/run_model.sh

# A nonzero fault number selects a broken rule, which the run must then catch.
MESSAGES_FAULT ?= 0
ROB_FAULT      ?= 0

.PHONY: model model-messages-traffic model-messages-power model-rob-pipeline

model: model-messages-traffic model-messages-power model-rob-pipeline

model-messages-traffic:
	$(MODEL_RUN) messages_traffic model/messages.m $(MODEL_BUILD) \
	  $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  SCOPE=0 HDR_DEPTH=2 FAULT=$(MESSAGES_FAULT)

model-messages-power:
	$(MODEL_RUN) messages_power model/messages.m $(MODEL_BUILD) \
	  $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  SCOPE=1 HDR_DEPTH=1 FAULT=$(MESSAGES_FAULT)

model-rob-pipeline:
	$(MODEL_RUN) rob_pipeline model/rob_pipeline.m $(MODEL_BUILD) \
	  $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  FAULT=$(ROB_FAULT)

# PROTOCOL MODELS

MODEL_RUN := bash model/run_model.sh
MODEL_HANG := --fails 'liveness property "all commands complete" violated'

.PHONY: model model-tools model-vectors

# The no_give_up runs switch a give-up off at the size where the flush hung
# without it, and pass only if the checker finds that hang again.
model: model-tools
	$(MODEL_RUN) model/queue_protocol.m queue_protocol
	$(MODEL_RUN) model/queue_protocol.m queue_protocol_wide SQ_SIZE=4 CQ_SIZE=4
	$(MODEL_RUN) model/pipeline.m pipeline
	$(MODEL_RUN) model/pipeline.m pipeline_shared_pool CQ_SIZE=2 SHARED_POOL=1
	$(MODEL_RUN) model/pipeline.m pipeline_one_list LIST_COUNT=1
	$(MODEL_RUN) $(MODEL_HANG) model/pipeline.m pipeline_one_list_no_give_up LIST_COUNT=1 LIST_GIVE_UP=0
	$(MODEL_RUN) model/pipeline.m pipeline_short_sq SQ_SIZE=2
	$(MODEL_RUN) $(MODEL_HANG) model/pipeline.m pipeline_short_sq_no_give_up SQ_SIZE=2 ROOM_GIVE_UP=0
	$(MODEL_RUN) model/pipeline.m pipeline_one_id CID_COUNT=1
	$(MODEL_RUN) $(MODEL_HANG) model/pipeline.m pipeline_one_id_no_give_up CID_COUNT=1 ROOM_GIVE_UP=0

model-tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# PRP VECTORS

model-vectors:
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_prp_vectors.py --check

# PROTOCOL MODELS

MODEL_RUN := bash model/run_model.sh

.PHONY: model model-tools model-vectors

model: model-tools
	$(MODEL_RUN) model/queue_protocol.m queue_protocol
	$(MODEL_RUN) model/queue_protocol.m queue_protocol_wide SQ_SIZE=4 CQ_SIZE=4
	$(MODEL_RUN) model/pipeline.m pipeline
	$(MODEL_RUN) model/pipeline.m pipeline_shared_pool CQ_SIZE=2 SHARED_POOL=1
	$(MODEL_RUN) model/pipeline.m pipeline_one_list LIST_COUNT=1

model-tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# PRP VECTORS

model-vectors:
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_prp_vectors.py --check

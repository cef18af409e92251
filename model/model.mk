# Protocol models

MODEL_BUILD ?= build/model
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) sh model/run_model.sh

MODEL_RUNS = \
  model-credit-message \
  model-credit-message-hold-by-input \
  model-group-ring \
  model-group-ring-hop-count \
  model-pipeline-same-row \
  model-pipeline-two-rows \
  model-pipeline-input-down \
  model-pipeline-output-down \
  model-pipeline-hold-by-input \
  model-link-session \
  model-link-session-counted \
  model-link-session-early \
  model-link-session-first-low \
  model-link-session-counted-held \
  model-path-shapes \
  model-path-shapes-hop-count

.PHONY: model $(MODEL_RUNS)

# Run every model and the path check, then fail if one failed
model:
	@failed=""; \
	for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL:$$failed"; exit 1; fi; \
	echo "model: PASS, $(words $(MODEL_RUNS)) runs"

# Message model
model-credit-message:
	@$(MODEL_RUN) credit_message model/credit_message.m stuck pass

model-credit-message-hold-by-input:
	@$(MODEL_RUN) credit_message_hold_by_input model/credit_message.m stuck \
	  "head arrives on a VC that is open" HOLD_BY_INPUT=1

model-group-ring:
	@$(MODEL_RUN) group_ring model/group_ring.m stuck pass

model-group-ring-hop-count:
	@$(MODEL_RUN) group_ring_hop_count model/group_ring.m stuck deadlock HOP_COUNT_RULE=1

# Pipeline model
model-pipeline-same-row:
	@$(MODEL_RUN) pipeline_same_row model/router_pipeline.m stuttering pass SAME_ROW=1

model-pipeline-two-rows:
	@$(MODEL_RUN) pipeline_two_rows model/router_pipeline.m stuttering pass SAME_ROW=0

model-pipeline-input-down:
	@$(MODEL_RUN) pipeline_input_down model/router_pipeline.m stuttering pass \
	  LINK_EVENTS=1 INPUT1_VCS=1

model-pipeline-output-down:
	@$(MODEL_RUN) pipeline_output_down model/router_pipeline.m stuttering pass LINK_EVENTS=2

model-pipeline-hold-by-input:
	@$(MODEL_RUN) pipeline_hold_by_input model/router_pipeline.m stuttering \
	  "head arrives on a VC that is open" HOLD_BY_INPUT=1

# Link session model
model-link-session:
	@$(MODEL_RUN) link_session model/link_session.m stuck pass

model-link-session-counted:
	@$(MODEL_RUN) link_session_counted model/link_session.m stuck \
	  "credit conservation" COUNT_WHILE_DOWN=1 EARLY_CREDITS=1

model-link-session-early:
	@$(MODEL_RUN) link_session_early model/link_session.m stuck deadlock EARLY_CREDITS=1

model-link-session-first-low:
	@$(MODEL_RUN) link_session_first_low model/link_session.m stuck \
	  "credit conservation" CARRY_FIRST_LOW=1

model-link-session-counted-held:
	@$(MODEL_RUN) link_session_counted_held model/link_session.m stuck pass COUNT_WHILE_DOWN=1

# Path shapes, and the hop-count rule that must break them
model-path-shapes:
	@python3 model/path_shapes.py

model-path-shapes-hop-count:
	@mkdir -p $(MODEL_BUILD)
	@if python3 model/path_shapes.py --rule hop-count > $(MODEL_BUILD)/path_shapes_hop_count.log; then \
	  echo "path_shapes hop-count: FAIL, the check passed a rule that deadlocks"; exit 1; fi
	@sed -n 's/^ *FAIL  *//p' $(MODEL_BUILD)/path_shapes_hop_count.log > $(MODEL_BUILD)/path_shapes_hop_count.failed
	@grep -v '^#' tests/cases/model_path_shapes_hop_count.txt | \
	  diff - $(MODEL_BUILD)/path_shapes_hop_count.failed > /dev/null || \
	  { echo "path_shapes hop-count: FAIL, broken shapes differ from tests/cases/model_path_shapes_hop_count.txt"; exit 1; }
	@echo "path_shapes hop-count: PASS, fails on the $$(grep -vc '^#' tests/cases/model_path_shapes_hop_count.txt) expected shapes"

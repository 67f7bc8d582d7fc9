# Murphi models of the invalidation and fill protocol. Run outside CI.

MODEL_DIR := $(BUILD)/model

# variant:pattern of the error that each broken rule must produce
MESSAGES_VARIANTS := \
	'1:deadlock|liveness property "requests and invalidation drain" violated' \
	'2:invalidated translation' \
	'3:invalidated translation' \
	'4:invalidated translation' \
	'5:walk starved in the walk queue'

PIPELINE_VARIANTS := \
	'1:valid entries hold no stale translation|stale or garbage translation reaches the port' \
	'2:lookup after the clear returns the old translation|stale or garbage translation reaches the port' \
	'3:valid entries hold no stale translation' \
	'4:bank access waited too long' \
	'5:demand lost its bank slot'

.PHONY: model model-tool

model-tool:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }

model: model-tool
	@failed=0; \
	formal/check_model.sh formal/messages.m 0 pass $(MODEL_DIR) || failed=1; \
	formal/check_model.sh formal/bank_pipeline.m 0 pass $(MODEL_DIR) || failed=1; \
	for item in $(MESSAGES_VARIANTS); do \
		formal/check_model.sh formal/messages.m "$${item%%:*}" "$${item#*:}" $(MODEL_DIR) || failed=1; \
	done; \
	for item in $(PIPELINE_VARIANTS); do \
		formal/check_model.sh formal/bank_pipeline.m "$${item%%:*}" "$${item#*:}" $(MODEL_DIR) || failed=1; \
	done; \
	exit $$failed

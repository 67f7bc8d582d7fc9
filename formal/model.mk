# Murphi models of the invalidation and fill protocol. Run outside CI.

MODEL_DIR := $(BUILD)/model

# variant:pattern of the error that each broken rule must produce
MESSAGES_VARIANTS := \
	'1:deadlock|liveness property "requests and invalidation drain" violated' \
	'2:invalidated translation' \
	'3:invalidated translation' \
	'4:invalidated translation' \
	'5:walk starved in the walk queue' \
	'6:run slot holds an invalidated translation' \
	'7:written miss slot holds an invalidated translation|response buffer holds an invalidated translation' \
	'8:response buffer holds an invalidated translation'

# part:variant:pattern for the bank pipeline, whose part 2 is the arbiter
PIPELINE_VARIANTS := \
	'1:1:valid entries hold no stale translation|stale or garbage translation reaches the port' \
	'1:2:lookup after the clear returns the old translation|stale or garbage translation reaches the port' \
	'1:3:valid entries hold no stale translation' \
	'2:4:bank access waited too long' \
	'2:5:demand lost its bank slot' \
	'1:6:lookup misses a page that the main TLB holds' \
	'1:7:valid entries hold no stale translation' \
	'1:8:lookup misses a page that the main TLB holds' \
	'1:9:lookup after the clear returns the old translation' \
	'2:10:bank access waited too long'

.PHONY: model model-tool

model-tool:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }

model: model-tool
	@failed=0; \
	formal/check_model.sh formal/messages.m 0 pass $(MODEL_DIR) || failed=1; \
	formal/check_model.sh formal/bank_pipeline.m 0 pass $(MODEL_DIR) PART=1 || failed=1; \
	formal/check_model.sh formal/bank_pipeline.m 0 pass $(MODEL_DIR) PART=2 || failed=1; \
	for item in $(MESSAGES_VARIANTS); do \
		formal/check_model.sh formal/messages.m "$${item%%:*}" "$${item#*:}" $(MODEL_DIR) || failed=1; \
	done; \
	for item in $(PIPELINE_VARIANTS); do \
		part=$${item%%:*}; rest=$${item#*:}; \
		formal/check_model.sh formal/bank_pipeline.m "$${rest%%:*}" "$${rest#*:}" $(MODEL_DIR) PART=$$part || failed=1; \
	done; \
	exit $$failed

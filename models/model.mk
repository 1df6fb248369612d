MODEL_BUILD ?= build/model
MODEL_RUMUR := rumur --threads 3 --pack-state off
MODEL_CC := cc -O2 -mcx16 -pthread
# a checker run past five minutes fails, because its log then has neither result line
MODEL_TIME_LIMIT := 300

# one checker run: name, model, constants as NAME=VALUE, rumur options, line the log must hold
define model_run
	mkdir -p $(MODEL_BUILD)
	sed $(foreach c,$(3),-e 's/^  $(word 1,$(subst =, ,$(c))): [0-9]*;/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/') models/$(2).m > $(MODEL_BUILD)/$(1).m
	$(foreach c,$(3),grep -q '^  $(subst =,: ,$(c));' $(MODEL_BUILD)/$(1).m &&) true
	$(MODEL_RUMUR) $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true
	grep -h -e "$(5)" -e "states, " $(MODEL_BUILD)/$(1).log | sed 's/^/$(1): /'
	grep -q "$(5)" $(MODEL_BUILD)/$(1).log
endef

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# the protocol holds, and each rule switched off gives its counterexample
model-messages:
	$(call model_run,messages,fill_messages,RESETS=1,,No error found)
	$(call model_run,messages_no_defer,fill_messages,DEFER_YOUNGER=0 RESETS=0,,deadlock)
	$(call model_run,messages_no_window,fill_messages,OPEN_WINDOW=0 RESETS=0,,second L2 read of a line that the cache holds)
	$(call model_run,messages_no_drain,fill_messages,RESET_DRAIN=0 RESETS=1,,response for an entry that is not reading)
	$(call model_run,messages_clear_early,fill_messages,CLEAR_WAITS_PIPE=0 RESETS=0,,lookup completes with another frame's data)

model-pipeline:
	$(call model_run,pipeline,fill_pipeline,RESETS=1,,No error found)
	$(call model_run,pipeline_stalls,fill_pipeline,REQUEST_STALLS=1 RESETS=0,,No error found)
	$(call model_run,pipeline_no_defer,fill_pipeline,DEFER_YOUNGER=0 RESETS=0,,deadlock)
	$(call model_run,pipeline_release_early,fill_pipeline,RELEASE_COUNTS_MERGES=0 RESETS=0,--deadlock-detection off,lookup reads the line buffer of another line)
	$(call model_run,pipeline_no_window,fill_pipeline,OPEN_WINDOW=0 RESETS=0,,second L2 read of a line that the cache holds)
	$(call model_run,pipeline_clear_early,fill_pipeline,CLEAR_WAITS_PIPE=0 RESETS=0,,lookup samples the macros during the tag walk)
	$(call model_run,pipeline_no_drain,fill_pipeline,RESET_DRAIN=0 RESETS=1,,response for an entry that is not reading)
	$(call model_run,pipeline_short_booking,fill_pipeline,BOOK_AHEAD=3 RESETS=0,,lookup samples the macros in a booked fill cycle)
	$(call model_run,pipeline_no_retry,fill_pipeline,SLOT_RETRY=0 RESETS=0,,walker serves the oldest deferred lookups first)

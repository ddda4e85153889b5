# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# name, source, constant edits (none, or NAME=VALUE joined by commas), expected
# result (pass, or text of the failed property)
MODEL_RUNS := \
  messages:messages:none:pass \
  messages_no_order:messages:ORDER_RULE=0:ownership \
  messages_previous_path:messages:ORDER_RULE=1,PATHS_IN_FLIGHT=3:ownership \
  admission:messages:ADMISSION=true:pass \
  admission_tight:messages:ADMISSION=true,THRESHOLD_MARGIN=1:deadlock \
  select_loop:select_loop:none:pass \
  select_loop_remap_race:select_loop:REMAP_RACE=true:order \
  select_loop_early_level:select_loop:EARLY_LEVEL=true:ownership

MODEL_NAMES := $(foreach run,$(MODEL_RUNS),$(word 1,$(subst :, ,$(run))))

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)
	@cat $^

# Each run edits the CONFIG constants of its source and checks that every edit
# matched exactly one line. A run expected to fail uses one thread, so that its
# counterexample is the same on every run. A time-out is a failure.
define MODEL_RULE
$(MODEL_BUILD)/$(1).result: model/$(2).m model/model.mk | $(MODEL_PREVIOUS)
	@mkdir -p $(MODEL_BUILD)
	@rm -f $$@
	@cp model/$(2).m $(MODEL_BUILD)/$(1).m
	@for edit in $(filter-out none,$(subst $(MODEL_COMMA), ,$(3))) ; do \
	  name=$$$${edit%%=*}; value=$$$${edit#*=}; \
	  sed -i "s/^\(  $$$$name: \)[^;]*;/\1$$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  test "$$$$(grep -c "^  $$$$name: $$$$value;" $(MODEL_BUILD)/$(1).m)" = 1 \
	    || { echo "model $(1): edit $$$$edit matched no CONFIG line"; exit 1; }; \
	done
	rumur --quiet --threads $(if $(filter pass,$(4)),$(MODEL_THREADS),1) --pack-state off \
	  --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log); \
	failed=$$$$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | sed -n 's/^[[:space:]]\{1,\}\([^[:space:]].*\)/\1/p' | head -1); \
	if [ $$$$status = 124 ]; then \
	  echo "model $(1): FAIL, past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$$$status != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAIL, $$$$failed (see $(MODEL_BUILD)/$(1).log)"; exit 1; \
	  fi; \
	  echo "model $(1): PASS, $$$$states states, $$$$seconds s" > $$@; \
	else \
	  if [ $$$$status = 0 ] || ! echo "$$$$failed" | grep -q -- '$(4)'; then \
	    echo "model $(1): FAIL, expected to fail on $(4), result: $$$${failed:-no error}"; exit 1; \
	  fi; \
	  echo "model $(1): PASS, fails as expected on $$$$failed, $$$$states states, $$$$seconds s" > $$@; \
	fi

MODEL_PREVIOUS := $(MODEL_BUILD)/$(1).result
endef

MODEL_COMMA := ,

# The runs are chained so that make -j never runs two verifiers at once.
MODEL_PREVIOUS :=
$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RULE,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))))))

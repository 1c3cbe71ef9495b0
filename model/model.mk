# Murphi models: record order through the hub, and the slice table pipeline

MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE := $(patsubst %/,%,$(dir $(MODEL_MAKEFILE)))/murphi
MODEL_BUILD ?= $(or $(PROJECT_DIR),.)/build/murphi
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

# Each run is a model, its constant overrides and the error it must stop on
# (none for a run that must pass). The runs that must fail are the plan's
# launch rule, port stages that hand on their newest group, a queue too
# shallow for one group, and a pipeline without forwarding, so every check is
# seen to catch a fault.
model_runs := hub_two_packets hub_three_packets hub_plan hub_plan_counted \
  hub_stage_newest hub_shallow_queue slice slice_no_forward

hub_two_packets.model := hub_order
hub_two_packets.set :=
hub_two_packets.expect :=

hub_three_packets.model := hub_order
hub_three_packets.set := PACKETS=3 COPIES=1 HOLD=false
hub_three_packets.expect :=

hub_plan.model := hub_order
hub_plan.set := LOCKSTEP=false
hub_plan.expect := slice order

hub_plan_counted.model := hub_order
hub_plan_counted.set := LOCKSTEP=false COUNT_LAUNCHING=true
hub_plan_counted.expect :=

# Either order check may stop the run first, depending on the threads.
hub_stage_newest.model := hub_order
hub_stage_newest.set := OLDEST_FIRST=false
hub_stage_newest.expect := order

hub_shallow_queue.model := hub_order
hub_shallow_queue.set := QUEUE_DEPTH=2
hub_shallow_queue.expect := deadlock

slice.model := slice_pipeline
slice.set :=
slice.expect :=

slice_no_forward.model := slice_pipeline
slice_no_forward.set := FORWARD=false
slice_no_forward.expect := differs from the reference

# Runs one model. A run that times out, does not build, or stops on any
# other message than the expected one fails the target.
define model_run
	@set -e; \
	out=$(MODEL_BUILD)/$(1); \
	cp $(MODEL_SOURCE)/$($(1).model).m $$out.m; \
	for pair in $($(1).set); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name: .*;" $$out.m || { echo "model $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $$out.m; \
	done; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off -o $$out.c $$out.m; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$out $$out.c -lpthread; \
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $$out > $$out.log 2>&1 || status=$$?; \
	summary=$$(grep -o "[0-9]* states, [0-9]* rules fired in [0-9]*s" $$out.log || echo "no summary"); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, past $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ -z "$($(1).expect)" ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $$out.log; then \
	    echo "model $(1): pass, $$summary"; \
	  else \
	    echo "model $(1): FAIL, see $$out.log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -A2 "error trace for the error" $$out.log | grep -q "$($(1).expect)"; then \
	  echo "model $(1): stopped on \"$($(1).expect)\" as it must, $$summary"; \
	else \
	  echo "model $(1): FAIL, did not stop on \"$($(1).expect)\", see $$out.log"; exit 1; \
	fi

endef

.PHONY: model model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) > /dev/null

model: model-tool
	@mkdir -p $(MODEL_BUILD)
	$(foreach run,$(model_runs),$(call model_run,$(run)))

# Protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS := messages pipeline

# BREAK names switches of model/messages.m or model/pipeline.m, for example
# make model BREAK=EDGE_FAILOVER. A model that holds none of them is skipped.
BREAK ?=

# MODEL_SIZE sets constants, for example MODEL_SIZE="LINES=2 WINDOWS=2".
MODEL_SIZE ?=

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || apt-get install -y rumur
	@cp $< $(MODEL_BUILD)/$*.m
	@for name in $(BREAK); do \
	  if ! grep -q "^  $$name : false;" model/messages.m model/pipeline.m; then \
	    echo "model: unknown switch $$name"; exit 1; \
	  fi; \
	  sed -i "s/^  $$name : false;/  $$name : true;/" $(MODEL_BUILD)/$*.m; \
	done
	@if [ -n "$(BREAK)" ] && cmp -s $< $(MODEL_BUILD)/$*.m; then \
	  echo "model $*: no switch of BREAK here, skipped"; exit 0; \
	fi; \
	for setting in $(MODEL_SIZE); do \
	  sed -i "s/^  $${setting%%=*} : [0-9]*;/  $${setting%%=*} : $${setting#*=};/" $(MODEL_BUILD)/$*.m; \
	done; \
	echo "model $*: generating the checker$(if $(BREAK), with $(BREAK))$(if $(MODEL_SIZE), at $(MODEL_SIZE))"; \
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --colour off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m || exit 1; \
	cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread || exit 1; \
	echo "model $*: checking, at most $(MODEL_SECONDS) s"; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_SECONDS) s, cut the model down"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 -E "error trace for the error|violated" $(MODEL_BUILD)/$*.log | head -4; \
	  grep "not hit" $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL after $$seconds s, log in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass in $$seconds s"

# Murphi models of the memory protocol, checked with rumur outside CI.
# Each model must pass, and each planted fault must be caught.

MODEL_DIR   := model
MODEL_BUILD := build/mem/model
RUMUR_FLAGS := --threads 2
MODEL_CC    := cc -O2 -mcx16

MODELS      := c2c_messages c2c_tag_pipeline
MODEL_BUGS  := c2c_messages:BUG_NO_GEN_CHECK c2c_messages:BUG_FREE_ON_TIMEOUT \
               c2c_messages:BUG_RESPONSE_PRIORITY c2c_messages:BUG_PEER_KEEPS_LINK \
               c2c_messages:BUG_REQUEST_NOT_HELD \
               c2c_tag_pipeline:BUG_NO_BYPASS c2c_tag_pipeline:BUG_NO_SQUASH

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for m in $(MODELS); do \
	  rumur $(RUMUR_FLAGS) $(MODEL_DIR)/$$m.m -o $(MODEL_BUILD)/$$m.c; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$m $(MODEL_BUILD)/$$m.c -lpthread; \
	  start=$$(date +%s); \
	  if ! timeout 300 $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; then \
	    grep -v '^[[:space:]]*thread' $(MODEL_BUILD)/$$m.log | grep -v further | tail -40; \
	    echo "MODEL FAIL $$m"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$m.log || { echo "MODEL FAIL $$m: no verdict"; exit 1; }; \
	  echo "MODEL PASS $$m: $$(grep 'states,' $(MODEL_BUILD)/$$m.log | sed 's/^[[:space:]]*//') wall $$(( $$(date +%s) - start )) s"; \
	done
	@set -e; for entry in $(MODEL_BUGS); do \
	  m=$${entry%%:*}; bug=$${entry##*:}; \
	  sed -e "s/^  $$bug: 0;/  $$bug: 1;/" $(MODEL_DIR)/$$m.m > $(MODEL_BUILD)/$$m-$$bug.m; \
	  cmp -s $(MODEL_DIR)/$$m.m $(MODEL_BUILD)/$$m-$$bug.m && { echo "MODEL FAIL $$bug not planted"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) $(MODEL_BUILD)/$$m-$$bug.m -o $(MODEL_BUILD)/$$m-$$bug.c; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$m-$$bug $(MODEL_BUILD)/$$m-$$bug.c -lpthread; \
	  rc=0; timeout 300 $(MODEL_BUILD)/$$m-$$bug > $(MODEL_BUILD)/$$m-$$bug.log 2>&1 || rc=$$?; \
	  if [ $$rc -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$$m-$$bug.log; then \
	    echo "MODEL FAIL $$m $$bug not caught (exit $$rc)"; exit 1; fi; \
	  echo "MODEL CAUGHT $$m $$bug: $$(grep -m1 -E 'failed|violated|^[[:space:]]+[a-z].*' $(MODEL_BUILD)/$$m-$$bug.log | sed 's/^[[:space:]]*//')"; \
	done

# Murphi models of the memory protocol, checked with rumur outside CI.
# Each run must pass, and each planted fault must be caught. A run or a fault
# is model[:SWITCH[+SWITCH]], each switch a constant set from 0 to 1.

MODEL_DIR   := model
MODEL_BUILD := $(BUILD)/mem/model
RUMUR_FLAGS := --threads 2
MODEL_CC    := cc -O2 -mcx16

# The three message runs go in parallel, then the two tag pipeline runs.
MODEL_WAVES := "c2c_messages c2c_messages:PATTERN_RUN c2c_messages:PATTERN_FAULT_RUN" \
               "c2c_tag_pipeline c2c_tag_pipeline:TIMER_RUN"
MODEL_BUGS  := c2c_messages:BUG_NO_GEN_CHECK c2c_messages:BUG_FREE_ON_TIMEOUT \
               c2c_messages:BUG_RESPONSE_PRIORITY \
               c2c_messages:PATTERN_RUN+BUG_PEER_KEEPS_LINK \
               c2c_messages:PATTERN_RUN+BUG_REQUEST_NOT_HELD \
               c2c_messages:PATTERN_RUN+BUG_ABORT_OWN_REQUEST_ONLY \
               c2c_tag_pipeline:BUG_NO_BYPASS c2c_tag_pipeline:BUG_NO_SQUASH \
               c2c_tag_pipeline:BUG_TAG_AT_STAGE c2c_tag_pipeline:BUG_PICK_WAITS_ON_READ \
               c2c_tag_pipeline:BUG_OLD_FRAME_TAKES_TAG c2c_tag_pipeline:BUG_POSTED_SLOT_KEPT \
               c2c_tag_pipeline:BUG_STAGE_NOT_MASKED c2c_tag_pipeline:BUG_READ_FIRST

# $(call model_build,ENTRY) sets $$m, $$run and $$bin and builds the verifier
define model_build
m=$${entry%%:*}; switches=; run=$$m; \
case $$entry in *:*) switches=$$(echo $${entry#*:} | tr + ' '); run=$$m-$$(echo $${entry#*:} | tr + -);; esac; \
cp $(MODEL_DIR)/$$m.m $(MODEL_BUILD)/$$run.m; \
for sw in $$switches; do \
  sed -i -e "s/^  $$sw: 0;/  $$sw: 1;/" $(MODEL_BUILD)/$$run.m; \
  grep -q "^  $$sw: 1;" $(MODEL_BUILD)/$$run.m || { echo "MODEL FAIL $$run: $$sw not set"; exit 1; }; \
done; \
rumur $(RUMUR_FLAGS) $(MODEL_BUILD)/$$run.m -o $(MODEL_BUILD)/$$run.c; \
$(MODEL_CC) -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c -lpthread; \
bin=$(MODEL_BUILD)/$$run
endef

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for wave in $(MODEL_WAVES); do \
	  runs=; \
	  for entry in $$wave; do $(call model_build,$$entry); runs="$$runs $$run"; done; \
	  for run in $$runs; do \
	    ( start=$$(date +%s); rc=0; \
	      timeout 300 $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1 || rc=$$?; \
	      echo $$rc $$(( $$(date +%s) - start )) > $(MODEL_BUILD)/$$run.result ) & \
	  done; \
	  wait; \
	  for run in $$runs; do \
	    read rc wall < $(MODEL_BUILD)/$$run.result; \
	    if [ $$rc -ne 0 ]; then \
	      grep -v '^[[:space:]]*thread' $(MODEL_BUILD)/$$run.log | grep -v further | tail -40; \
	      echo "MODEL FAIL $$run (exit $$rc)"; exit 1; fi; \
	    grep -q 'No error found' $(MODEL_BUILD)/$$run.log || { echo "MODEL FAIL $$run: no verdict"; exit 1; }; \
	    echo "MODEL PASS $$run: $$(grep 'states,' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//') wall $$wall s"; \
	  done; \
	done
	@set -e; for entry in $(MODEL_BUGS); do \
	  $(call model_build,$$entry); \
	  rc=0; timeout 300 $$bin > $$bin.log 2>&1 || rc=$$?; \
	  if [ $$rc -ne 1 ] || ! grep -q 'error(s) found' $$bin.log; then \
	    echo "MODEL FAIL $$run not caught (exit $$rc)"; exit 1; fi; \
	  echo "MODEL CAUGHT $$run: $$(sed -n '/error trace for the error/,/^[^[:space:]]/p' $$bin.log | grep -v 'error trace' | grep -m1 '[a-z]' | sed 's/^[[:space:]]*//')"; \
	done

# rumur is the Debian package rumur. Nothing here installs it.
RUMUR ?= rumur
CC ?= cc
CFLAGS = -std=c11 -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 600
BUILD ?= ../build/model

# VARIANTS
# Each run is a model, constant overrides and the expected outcome: pass, or
# the error text that the overrides must produce. The error runs show that
# each check can fail.
VARIANTS = pipeline pipeline_stream pipeline_literal_ready pipeline_no_r8_rule \
           pipeline_no_warp_order messages messages_no_preload_guard \
           messages_two_phase messages_slow_central_ack

pipeline_MODEL = ccu_pipeline
pipeline_EXPECT = pass

pipeline_stream_MODEL = ccu_pipeline
pipeline_stream_SET = LATE_ENTRIES=4 UNIFORM_ONLY=true LOADS=10
pipeline_stream_EXPECT = pass

pipeline_literal_ready_MODEL = ccu_pipeline
pipeline_literal_ready_SET = LITERAL_READY=true
pipeline_literal_ready_EXPECT = late queue overflow

pipeline_no_r8_rule_MODEL = ccu_pipeline
pipeline_no_r8_rule_SET = MERGE_WHILE_FILLING=false RETRY_BEHIND_FILL=false
pipeline_no_r8_rule_EXPECT = L0 line filled into a second way

pipeline_no_warp_order_MODEL = ccu_pipeline
pipeline_no_warp_order_SET = WARP_ORDER=false
pipeline_no_warp_order_EXPECT = late pass overtakes an older late load of its warp

messages_MODEL = ccu_messages
messages_EXPECT = pass

messages_no_preload_guard_MODEL = ccu_messages
messages_no_preload_guard_SET = PRELOAD_BEFORE_HOLD=false ACK_WAITS_FOR_PRELOAD=false
messages_no_preload_guard_EXPECT = tbl_wr with traffic in flight

messages_two_phase_MODEL = ccu_messages
messages_two_phase_SET = FOUR_PHASE=false
messages_two_phase_EXPECT = tbl_wr without hold and hold_ack

messages_slow_central_ack_MODEL = ccu_messages
messages_slow_central_ack_SET = CENTRAL_ACK_PROMPT=false
messages_slow_central_ack_EXPECT = tbl_wr without hold and hold_ack

# The drain without the central hold_ack timing argument, not run by default.
messages_central_hold_last_MODEL = ccu_messages
messages_central_hold_last_SET = CENTRAL_ACK_PROMPT=false CENTRAL_HOLD_LAST=true
messages_central_hold_last_EXPECT = pass

settings = $(foreach s,$($(1)_SET),-e 's/^  $(word 1,$(subst =, ,$(s))): [^;]*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/')

.NOTPARALLEL:
.PHONY: all clean

all: $(VARIANTS:%=$(BUILD)/%.ok)
	@for v in $(VARIANTS); do sed -n 's/^/  /p' $(BUILD)/$$v.ok; done

$(BUILD)/%.ok: ccu_messages.m ccu_pipeline.m Makefile
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@rm -f $@
	sed -e '' $(call settings,$*) $($*_MODEL).m > $(BUILD)/$*.m
	@for s in $($*_SET); do grep -q "^  $${s%%=*}: $${s#*=};" $(BUILD)/$*.m || { echo "$*: cannot set $$s"; exit 1; }; done
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	if [ $$rc -eq 124 ]; then echo "$*: did not finish in $(TIMEOUT) s"; exit 1; fi; \
	if [ -z "$$states" ] || [ $$states -eq 0 ]; then echo "$*: no states explored, see $(BUILD)/$*.log"; exit 1; fi; \
	if [ "$($*_EXPECT)" = pass ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "$*: FAILED, see $(BUILD)/$*.log"; grep -A2 "error trace for\|violated" $(BUILD)/$*.log | head -4; exit 1; fi; \
	  echo "$* pass: $$states states, $$seconds s" > $@; \
	else \
	  if ! grep -q "$($*_EXPECT)" $(BUILD)/$*.log; then \
	    echo "$*: expected \"$($*_EXPECT)\" but it was not found, see $(BUILD)/$*.log"; exit 1; fi; \
	  echo "$* found \"$($*_EXPECT)\" as expected: $$states states, $$seconds s" > $@; \
	fi; \
	cat $@

clean:
	rm -rf $(BUILD)

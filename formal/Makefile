RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/formal
MODELS := ocb_messages ocb_queue_pipeline ocb_serial_epochs_outbound ocb_serial_epochs_inbound

# deadlock is checked by the liveness property, because a finished run has no rule left to fire
RUMUR_FLAGS := --deadlock-detection off --threads 2
CFLAGS := -std=gnu11 -O2 -mcx16

all: $(MODELS:%=$(BUILD)/%.pass) $(BUILD)/ocb_serial_epochs_old_rule.fail

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The serial epoch model checks one link per run, because both links in one
# run did not finish within five minutes.
$(BUILD)/ocb_serial_epochs_outbound.m: ocb_serial_epochs.m | $(BUILD)
	sed 's/^  OUTBOUND: .*;/  OUTBOUND: true;/' $< > $@
	grep -q '^  OUTBOUND: true;' $@

$(BUILD)/ocb_serial_epochs_inbound.m: ocb_serial_epochs.m | $(BUILD)
	sed 's/^  OUTBOUND: .*;/  OUTBOUND: false;/' $< > $@
	grep -q '^  OUTBOUND: false;' $@

$(BUILD)/ocb_serial_epochs_old_rule.m: ocb_serial_epochs.m | $(BUILD)
	sed -e 's/^  OUTBOUND: .*;/  OUTBOUND: true;/' -e 's/^  OLD_RULE: .*;/  OLD_RULE: true;/' $< > $@
	grep -q '^  OLD_RULE: true;' $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on any violation, and a run past five minutes is stopped
$(BUILD)/%.pass: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states, ' $(BUILD)/$*.log | tail -1
	touch $@

# the replaced dropped-set rule must still give its counterexample
$(BUILD)/ocb_serial_epochs_old_rule.fail: $(BUILD)/ocb_serial_epochs_old_rule
	! timeout 300 $< > $(BUILD)/ocb_serial_epochs_old_rule.log 2>&1
	grep 'a packet of a live epoch is discarded' $(BUILD)/ocb_serial_epochs_old_rule.log
	grep 'states, ' $(BUILD)/ocb_serial_epochs_old_rule.log
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean

# Murphi models of the packet buffer slot protocol

RUMUR ?= rumur
CC ?= cc
TIMEOUT ?= 300
BUILD := $(abspath $(CURDIR)/../../build/murphi)
MODELS := slot_messages read_pipeline

.PHONY: all broken clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

# The broken copies must fail, so this target fails when they are caught.
broken: $(BUILD)/slot_messages_broken.pass $(BUILD)/read_pipeline_broken.pass

$(BUILD):
	mkdir -p $@

# Close sent before the buffer took the last word
$(BUILD)/slot_messages_broken.m: slot_messages.m | $(BUILD)
	sed 's/^    & framer_to_buffer\[l\].full = false$$/    \& true/' $< > $@
	! cmp -s $< $@

# Slot freed while its last word is still in the first ram cycle
$(BUILD)/read_pipeline_broken.m: read_pipeline.m | $(BUILD)
	sed 's/select\.valid & select\.last_word/ram1.valid \& ram1.last_word/; s/old_state\[select\.slot\]/old_state[ram1.slot]/; s/free_slot(select\.slot)/free_slot(ram1.slot)/' $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads 1 --pack-state off --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 1 --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a non-zero exit or a missing "No error found" is a failure.
$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	/usr/bin/time -f "time: %e s, %M kB" timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired|time:" $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)

BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection stuck
CC := cc
CFLAGS := -std=gnu11 -O2 -mcx16
LIMIT := 300

CHECKS := window_protocol pointer_path bitmap_path

PROTOCOL_SWITCHES := DRAIN_PIPES DRAIN_RELEASES CLEAR_BEFORE_NEWER FENCE_BEFORE_OPEN READ_AFTER_CLEAR
POINTER_SWITCHES := FORWARD_H3 FORWARD_H2 FORWARD_H2_PREVIOUS
BITMAP_SWITCHES := FORWARD_B3 FORWARD_B4 A0_AFTER_A5
FAILURES := $(PROTOCOL_SWITCHES:%=window_protocol--%) \
            $(POINTER_SWITCHES:%=pointer_path--%) \
            $(BITMAP_SWITCHES:%=bitmap_path--%)

.PHONY: all counterexamples clean
.SECONDARY:

all: $(CHECKS:%=check-%)

counterexamples: $(FAILURES:%=fail-%)

# MODEL SOURCES
# The pipeline model is checked once per side. A failing run turns one switch off.

$(BUILD)/window_protocol.m: window_protocol.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pointer_path.m: window_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  SIDE: [01];/  SIDE: 0;/' $< > $@
	grep -q '^  SIDE: 0;' $@

$(BUILD)/bitmap_path.m: window_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  SIDE: [01];/  SIDE: 1;/' $< > $@
	grep -q '^  SIDE: 1;' $@

$(BUILD)/window_protocol--%.m: $(BUILD)/window_protocol.m
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/pointer_path--%.m: $(BUILD)/pointer_path.m
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/bitmap_path--%.m: $(BUILD)/bitmap_path.m
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# VERIFIERS

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS
# A checked model must finish within LIMIT seconds without an error. A failing
# run must stop on an error within LIMIT seconds.

check-%: $(BUILD)/%.verifier
	@echo "checking $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -E 'failed|error|not hit' $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no result"; exit 1; }; \
	echo "$*: pass"

fail-%: $(BUILD)/%.verifier
	@echo "checking $* for a counterexample"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$*: no counterexample"; exit 1; fi; \
	grep -E 'failed' $(BUILD)/$*.log; \
	echo "$*: counterexample in $(BUILD)/$*.log"

clean:
	rm -rf $(BUILD)

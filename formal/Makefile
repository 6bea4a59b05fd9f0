# Depth-test loop model

RUMUR ?= rumur
CC ?= gcc
CFLAGS := -O2 -mcx16
THREADS ?= 4
BUILD ?= $(CURDIR)/../build/depth/formal
MODEL := $(CURDIR)/depth_loop.m

# Size settings: two cells with one depth, and one cell with two depths
CHECKS := cells2_depths1 cells1_depths2
cells2_depths1_SET := CELLS=2 DEPTHS=1
cells1_depths2_SET := CELLS=1 DEPTHS=2

# Broken variants, each must fail with its message
BROKEN := forward_one no_hold
forward_one_SET := CELLS=2 DEPTHS=1 FORWARD_WORDS=1 DRAIN_CYCLES=0
forward_one_MESSAGE := update did not see an earlier update to its word
no_hold_SET := CELLS=1 DEPTHS=1 HOLD_NEW_PAIRS=false DRAIN_CYCLES=0
no_hold_MESSAGE := update written before the previous band had left

.PHONY: all check broken clean
.SECONDARY:

all: check

check: $(CHECKS:%=$(BUILD)/%.pass)

broken: $(BROKEN:%=$(BUILD)/%.fail)

# Set the constants of one variant
$(BUILD)/%.m: $(MODEL) Makefile
	@mkdir -p $(BUILD)
	@echo "model $*: $($*_SET)"
	cp $(MODEL) $@
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $@ || { echo "no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $@; \
	done

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --set-capacity 1000000000 \
	  --colour off --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	@echo "checking $* ..."
	@start=$$(date +%s); \
	$< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -A3 "^Status" $(BUILD)/$*.log | grep -v "^$$"; \
	grep "states, " $(BUILD)/$*.log; \
	echo "$*: exit $$status in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && touch $@

$(BUILD)/%.fail: $(BUILD)/%
	@echo "checking broken variant $* ..."
	@! $< > $(BUILD)/$*.log 2>&1
	@grep -q "$($*_MESSAGE)" $(BUILD)/$*.log || { echo "$*: failed for another reason"; exit 1; }
	@echo "$*: failed as expected: $($*_MESSAGE)"
	@echo "counterexample in $(BUILD)/$*.log"
	@touch $@

clean:
	rm -rf $(BUILD)

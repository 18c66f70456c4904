# Model checks of the write replay rules

BUILD := $(CURDIR)/../build/murphi
THREADS := 4

RUMUR := rumur --threads $(THREADS)
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

RUNS := replay_messages replay_messages_wide replay_pipeline replay_pipeline_wide

.PHONY: all selftest clean
.SECONDARY:

all: $(RUNS:%=$(BUILD)/%.log)
	@for run in $(RUNS); do \
	  printf '%-22s %s\n' $$run "$$(grep -hE '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done

$(BUILD):
	mkdir -p $@

# wider configurations
$(BUILD)/replay_messages_wide.m: $(BUILD)/replay_messages.m
	sed -e 's/^  ENTRIES : 3;/  ENTRIES : 4;/' \
	    -e 's/^  WRITES : 4;/  WRITES : 8;/' \
	    -e 's/^  FIFO_DEPTH : 8;/  FIFO_DEPTH : 12;/' $< > $@
	grep -q '^  WRITES : 8;' $@

$(BUILD)/replay_pipeline_wide.m: $(BUILD)/replay_pipeline.m
	sed -e 's/^  ENTRIES : 4;/  ENTRIES : 8;/' \
	    -e 's/^  LATENCY_MAX : 4;/  LATENCY_MAX : 3;/' $< > $@
	grep -q '^  ENTRIES : 8;' $@

# each model with the rules that both share
$(BUILD)/%.m: %.m replay_common.m | $(BUILD)
	cat $^ > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A failing run keeps its trace in the .part file.
$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "checking $*"
	@if $< > $@.part 2>&1; then \
	  mv $@.part $@; \
	else \
	  sed -n '/error trace for/,/^$$/p; /violated/p; /not hit/p' $@.part; \
	  echo "$*: check failed, trace in $@.part"; \
	  exit 1; \
	fi

# One thread, so that each mutant stops at the same first error every time.
selftest: | $(BUILD)
	RUMUR="rumur --threads 1" CC="$(CC)" CFLAGS="$(CFLAGS)" LDLIBS="$(LDLIBS)" \
	  bash selftest.sh $(BUILD)/selftest

clean:
	rm -rf $(BUILD)

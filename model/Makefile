BUILD := ../build/model
MODELS := messages pipeline
THREADS := 4

.PHONY: all $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# a time-out or an error fails the run and prints the end of its trace
$(MODELS): %: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$@.log 2>&1 || { tail -n 60 $(BUILD)/$@.log; echo "$@: model check failed"; exit 1; }
	@grep -A2 "State Space Explored" $(BUILD)/$@.log | tail -n 1

RUMUR ?= rumur
CC ?= cc
PYTHON ?= python3
BUILD ?= ../build/model
THREADS ?= 2

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --counterexample-trace full
CFLAGS = -O2 -mcx16
MODELS = decode_credit rename_pipeline

# each variant changes one constant and must give a counterexample
VARIANTS = \
	decode_credit:VOID_CYCLES:1 \
	decode_credit:CANCEL_GRANT:false \
	decode_credit:LEAD:5 \
	decode_credit:FLUSH_REGISTERED:false \
	rename_pipeline:SPARE_POSITIONS:0 \
	rename_pipeline:SPARE_POSITIONS:1 \
	rename_pipeline:COUNT_IN_FLIGHT:false \
	rename_pipeline:PREVIOUS_EVERY_CYCLE:false \
	rename_pipeline:POINTER_AT_REDIRECT:false \
	rename_pipeline:OUTPUT_ENTRIES:1

.PHONY: model deep counterexamples test rates
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
		echo "== $$name"; \
		$(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
		grep -A3 "error trace for the error" $(BUILD)/$$name.log; \
		grep -A2 "State Space Explored" $(BUILD)/$$name.log | tail -1; \
		grep -q "No error found" $(BUILD)/$$name.log && test $$status -eq 0 || exit 1; \
	done

# four uops between allocate and retire, safety properties only
deep: | $(BUILD)
	sed -e "s/^  WINDOW: .*;/  WINDOW: 4;/" -e "/^liveness/,+1d" rename_pipeline.m > $(BUILD)/rename_pipeline_deep.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/rename_pipeline_deep.c $(BUILD)/rename_pipeline_deep.m > /dev/null
	$(CC) $(CFLAGS) -o $(BUILD)/rename_pipeline_deep $(BUILD)/rename_pipeline_deep.c -lpthread
	$(BUILD)/rename_pipeline_deep > $(BUILD)/rename_pipeline_deep.log 2>&1
	grep -A2 "State Space Explored" $(BUILD)/rename_pipeline_deep.log | tail -1

counterexamples: | $(BUILD)
	@for variant in $(VARIANTS); do \
		name=$${variant%%:*}; setting=$${variant#*:}; key=$${setting%%:*}; value=$${setting#*:}; \
		out=$(BUILD)/$$name.$$key.$$value; \
		echo "== $$name with $$key = $$value"; \
		sed "s/^  $$key: .*;/  $$key: $$value;/" $$name.m > $$out.m; \
		grep -q "^  $$key: $$value;" $$out.m || exit 1; \
		$(RUMUR) $(RUMUR_FLAGS) --output $$out.c $$out.m > /dev/null || exit 1; \
		$(CC) $(CFLAGS) -o $$out $$out.c -lpthread || exit 1; \
		if $$out > $$out.trace 2>&1; then echo "no counterexample"; exit 1; fi; \
		grep -A2 "error trace for the error" $$out.trace | tail -1; \
		grep -c "^Rule" $$out.trace | sed 's/$$/ cycles or decode steps/'; \
	done

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider test_renamer_model.py

rates:
	$(PYTHON) renamer_model.py rates

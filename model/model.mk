# Murphi models of the store pipeline and the register bridge

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODELS        := store_pipeline bridge
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS)) model-victim_schedule

$(MODELS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero on an error or deadlock. A run over the limit is
# killed by timeout, which fails the target as well.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model $*: checking"
	@timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -A3 "^Status:" $(MODEL_BUILD)/$*.log; \
	  grep -A2 "^State Space Explored:" $(MODEL_BUILD)/$*.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model $*: over $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	  echo "model $*: passed"

# The search of the victim scheduling, and the same search with the second start
# in the first one's set refused, which must find more than two victims held.
.PHONY: model-victim_schedule
model-victim_schedule:
	@mkdir -p $(MODEL_BUILD)
	@echo "model victim_schedule: checking"
	@timeout $(MODEL_LIMIT) python3 $(MODEL_DIR)/victim_schedule.py --sets 4 > $(MODEL_BUILD)/victim_schedule.log 2>&1; status=$$?; \
	  cat $(MODEL_BUILD)/victim_schedule.log; \
	  if [ $$status -eq 124 ]; then echo "model victim_schedule: over $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "no drop, at most 2 victims held" $(MODEL_BUILD)/victim_schedule.log; then \
	    echo "model victim_schedule: FAILED"; exit 1; fi
	@timeout $(MODEL_LIMIT) python3 $(MODEL_DIR)/victim_schedule.py --sets 2 --same-set-refused > $(MODEL_BUILD)/victim_schedule_refused.log 2>&1; status=$$?; \
	  head -2 $(MODEL_BUILD)/victim_schedule_refused.log; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL, 3 victims held" $(MODEL_BUILD)/victim_schedule_refused.log; then \
	    echo "model victim_schedule: the refused variant did not fail as it should"; exit 1; fi; \
	  echo "model victim_schedule: passed, and the refused variant fails"

# Murphi models

MODEL_DIR := build/model
MODEL_NAMES := order_protocol slice_pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

# The order model checks deadlock with its liveness property, because a finished
# run has no enabled rule
MODEL_DEADLOCK_order_protocol := off
MODEL_DEADLOCK_slice_pipeline := stuck

.PHONY: model model-tools
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)

model: model-tools $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: cc not found" >&2; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	@echo "model: rumur $<"
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model: compile $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Pass only on a completed search with no error, within the time limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@echo "model: check $* (limit $(MODEL_TIME_LIMIT) s, log $(MODEL_DIR)/$*.log)"
	@status=0; timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	tail -n 4 $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, over $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A 3 "error trace for" $(MODEL_DIR)/$*.log >&2; \
	  echo "model: $* FAILED, see $(MODEL_DIR)/$*.log" >&2; exit 1; fi
	@echo "model: $* passed"
	@touch $@

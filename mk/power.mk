# Idle power against full load, standard cells only

POWER_BAD_DIR := $(BUILD)/power_bad
POWER_BAD_ACTIVITY := tests/cases/idle_power_bad/no_pins.saif

.PHONY: idle-power idle-power-bad

# Netlists, parasitics and thread count may be given as POWER_* variables, see the script
idle-power:
	bash scripts/idle_power.sh

# Give both windows an activity file that names no pin; pass only when the script rejects it for that
idle-power-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@if POWER_DIR=$(POWER_BAD_DIR) POWER_IDLE_ACTIVITY=$(POWER_BAD_ACTIVITY) POWER_LOAD_ACTIVITY=$(POWER_BAD_ACTIVITY) \
	  bash scripts/idle_power.sh > $(POWER_BAD_DIR)/run.out 2>&1; then \
	  cat $(POWER_BAD_DIR)/run.out; echo "idle-power-bad: the script passed with activity on no pin"; exit 1; fi
	@cat $(POWER_BAD_DIR)/run.out
	@grep -q "FAIL, activity annotates 0.0% of" $(POWER_BAD_DIR)/run.out \
	  || { echo "idle-power-bad: the failure is not the missing activity"; exit 1; }
	@echo "idle-power-bad: the script rejected activity that reaches no pin"

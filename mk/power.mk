# Idle power against full load, standard cells only

POWER_BAD_DIR := $(BUILD)/power_bad
POWER_BAD_CASES := tests/cases/idle_power_bad

.PHONY: idle-power idle-power-eco idle-power-bad

# Reads the sign-off run's netlists and parasitics; POWER_* variables override them, see the script
idle-power:
	bash scripts/idle_power.sh

# Same, on the ECO variant's sign-off runs of both levels
idle-power-eco:
	POWER_DIR=$(BUILD)/power-eco POWER_RULE=tick_inside \
	  POWER_TOP_NETLIST=build/signoff/rpu_top_eco/layout/final.v POWER_SLICE_NETLIST=build/signoff/rpu_slice_eco/layout/final.v \
	  POWER_TOP_SPEF=build/signoff/rpu_top_eco/parasitics/TT.spef POWER_SLICE_SPEF=build/signoff/rpu_slice_eco/parasitics/TT.spef \
	  bash scripts/idle_power.sh

# Run the script on three bad inputs, each against the same netlists as idle-power, and pass only when it stops
# on that input: a missing slice SPEF, a slice SPEF that names one net, and activity that names no pin
idle-power-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@rm -f $(POWER_BAD_DIR)/absent.spef
	@echo "idle-power-bad: missing slice parasitics"
	@if POWER_DIR=$(POWER_BAD_DIR) POWER_SLICE_SPEF=$(POWER_BAD_DIR)/absent.spef POWER_ALLOW_ESTIMATE=0 \
	  bash scripts/idle_power.sh > $(POWER_BAD_DIR)/absent.out 2>&1; then \
	  cat $(POWER_BAD_DIR)/absent.out; echo "idle-power-bad: the script passed without the slice parasitics"; exit 1; fi
	@cat $(POWER_BAD_DIR)/absent.out
	@grep -q "FAIL cannot run, parasitics $(POWER_BAD_DIR)/absent.spef of rpu_slice missing" $(POWER_BAD_DIR)/absent.out \
	  || { echo "idle-power-bad: the failure is not the missing parasitics"; exit 1; }
	@echo "idle-power-bad: slice parasitics on one net"
	@if POWER_DIR=$(POWER_BAD_DIR) POWER_SLICE_SPEF=$(POWER_BAD_CASES)/few_nets.spef \
	  POWER_IDLE_ACTIVITY=$(POWER_BAD_CASES)/no_pins.saif POWER_LOAD_ACTIVITY=$(POWER_BAD_CASES)/no_pins.saif \
	  bash scripts/idle_power.sh > $(POWER_BAD_DIR)/few_nets.out 2>&1; then \
	  cat $(POWER_BAD_DIR)/few_nets.out; echo "idle-power-bad: the script passed with parasitics on one net"; exit 1; fi
	@cat $(POWER_BAD_DIR)/few_nets.out
	@grep -q "FAIL cannot run, parasitics annotate too few drivers" $(POWER_BAD_DIR)/few_nets.out \
	  || { echo "idle-power-bad: the failure is not the parasitics"; exit 1; }
	@echo "idle-power-bad: activity on no pin"
	@if POWER_DIR=$(POWER_BAD_DIR) \
	  POWER_IDLE_ACTIVITY=$(POWER_BAD_CASES)/no_pins.saif POWER_LOAD_ACTIVITY=$(POWER_BAD_CASES)/no_pins.saif \
	  bash scripts/idle_power.sh > $(POWER_BAD_DIR)/no_pins.out 2>&1; then \
	  cat $(POWER_BAD_DIR)/no_pins.out; echo "idle-power-bad: the script passed with activity on no pin"; exit 1; fi
	@cat $(POWER_BAD_DIR)/no_pins.out
	@grep -q "FAIL cannot run, activity annotates 0.0% of" $(POWER_BAD_DIR)/no_pins.out \
	  || { echo "idle-power-bad: the failure is not the missing activity"; exit 1; }
	@echo "idle-power-bad: the script stopped on each of the three bad inputs"

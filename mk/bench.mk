# Testbench build and runs

BENCH_THREADS := 4
BENCH_PERIOD_NS := 1.25
BENCH_RUNS := workload idle latency rescan appends fullslice crossing credits resets axi malformed edges quotes \
  ticks mixes tickguard scanwait

# Frozen RTL and rule, or with ECO=1 the ECO's patched copy and the one-tick-inside rule
ECO ?= 0
ifeq ($(ECO),1)
BENCH_DIR := build/bench-eco
BENCH_RTL_ROOT := build/eco/rtl
BENCH_RULE := +rule=tick_inside
else
BENCH_DIR := build/bench
BENCH_RTL_ROOT := rtl
BENCH_RULE :=
endif

# The package comes first, the rest of the RTL in any order
BENCH_RTL := $(patsubst rtl/%,$(BENCH_RTL_ROOT)/%,rtl/common/rpu_pkg.sv \
  $(filter-out rtl/common/rpu_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/slice/*.sv) \
  $(wildcard rtl/top/*.sv)) \
  $(wildcard models/*.v)
BENCH_TB := tb/rpu_ref_model.sv tb/rpu_scoreboard.sv tb/rpu_stimulus.sv tb/rpu_tb.sv

# Build with the options of the sign-off bench, whose function splitting breaks some constructs
$(BENCH_DIR)/Vrpu_tb: $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator, log in $(BENCH_DIR)/build.log"
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --top-module rpu_tb -Mdir $(BENCH_DIR)/obj -o ../Vrpu_tb $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# Run every run; a run passes only when its last line is BENCH PASS and no error was printed
.PHONY: bench-quick
bench-quick: $(BENCH_DIR)/Vrpu_tb
	@failed=0; \
	begin=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/Vrpu_tb +verilator+seed+1 +test=$$run $(BENCH_RULE) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$$run.log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-10s %-4s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	printf 'bench: %d runs%s, %d failed, %.2f s of simulation\n' $(words $(BENCH_RUNS)) "$(if $(BENCH_RULE), on $(BENCH_RTL_ROOT) with $(BENCH_RULE))" $$failed \
	  $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	test $$failed -eq 0

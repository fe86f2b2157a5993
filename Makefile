# Maladra-RPU build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Thread count, fixed so that runs repeat exactly
THREADS ?= 8

BUILD := build

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci lock-check bench-signoff early-signoff

help:
	@echo "make ci              checks that run on every landing"
	@echo "make bench-quick     the testbench alone, with the project's Verilator build"
	@echo "make eco-rtl         the one-tick-inside ECO: eco/*.patch applied to a copy of rtl/ in build/eco/rtl"
	@echo "make bench-eco       every bench run on that copy, under the one-tick-inside rule (or bench-quick ECO=1)"
	@echo "make model           protocol models (needs rumur, not in CI)"
	@echo "make xcheck          four-state Icarus run: no control output unknown after reset"
	@echo "make mutant-proofs   proofs that the mutants surviving sign-off change no port (not in CI)"
	@echo "make synth-slice floorplan-slice place-slice"
	@echo "make synth-top abstract-slice floorplan-top place-top"
	@echo "make scan-shift      scan shift simulation of both levels' final netlists"
	@echo "make signoff         both levels to GDS, sign-off and the project checks (hours, not in CI)"

# Landing checks, in one script that counts passes and failures
ci:
	bash scripts/ci.sh

# Sign-off of sources and bench, each level in its own folder
bench-signoff:
	signoff run signoff/rpu_slice.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/rpu_slice.function -j $(THREADS)
	signoff run signoff/rpu_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/rpu_top.function -j $(THREADS)

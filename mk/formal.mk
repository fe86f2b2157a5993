# Proofs of the surviving mutants

# The .sby files name the derived mutant by its path under build/formal, so the folder is fixed
FORMAL_DIR := build/formal
FORMAL_JOBS := 4
FORMAL_TIME_LIMIT := 3600
FORMAL_TOOLS := sby yosys yosys-smtbmc yices-smt2 tclsh timeout patch

# Each proof or negative control is a folder of tests/formal and a task of the folder's .sby or .tcl
FORMAL_PROOFS := \
  symbol_merge/proof \
  symbol_merge/results \
  symbol_merge/relink \
  symbol_merge/scan \
  symbol_merge/events \
  event_places/proof \
  record_queue_gate/proof \
  listing_bit/broadcast \
  listing_bit/ingress \
  relink_active/proof \
  restart_point/pick \
  restart_point/scan \
  relink_raw_gates/slice29 \
  relink_raw_gates/slice97 \
  relink_raw_gates/slice100 \
  update_wiring/slice6

FORMAL_BAD := \
  symbol_merge/bad \
  symbol_merge/results_bad \
  symbol_merge/relink_bad \
  symbol_merge/scan_bad \
  symbol_merge/events_bad \
  event_places/bad \
  record_queue_gate/bad \
  listing_bit/broadcast_bad \
  listing_bit/ingress_bad \
  relink_active/bad \
  restart_point/pick_bad \
  restart_point/scan_bad \
  relink_raw_gates/bad \
  relink_raw_gates/lanes_bad \
  update_wiring/slice6_bad

FORMAL_MUTANT := $(FORMAL_DIR)/relink_active/relink_engine_mutant.sv
FORMAL_MUTANT_PATCH := tests/formal/relink_active/relink_engine_mutant.patch

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-eco formal-tools formal-runs formal-eco-runs

formal-tools:
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "mutant-proofs: FAIL cannot run: $$tool is not on the PATH"; exit 1; }; \
	done
	@yosys -q -p 'help read_slang' > /dev/null 2>&1 \
	  || { echo "mutant-proofs: FAIL cannot run: yosys has no read_slang"; exit 1; }
	@echo 'package require json' | tclsh > /dev/null 2>&1 \
	  || { echo "mutant-proofs: FAIL cannot run: tclsh has no json package"; exit 1; }

# Derive the top 92 mutant from a relink engine with no fuzz, so a stale patch stops the run: $(1) the engine
derive_mutant = \
  rm -f $@; mkdir -p $(dir $@); cp $(1) $@.tmp; \
  echo "mutant-proofs: applying $(FORMAL_MUTANT_PATCH) to $(1)"; \
  patch --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- --quiet -d $(dir $@) $(notdir $@.tmp) < $(FORMAL_MUTANT_PATCH) \
    || { rm -f $@.tmp; echo "mutant-proofs: FAIL $(FORMAL_MUTANT_PATCH) does not apply cleanly to $(1)"; exit 1; }; \
  mv $@.tmp $@

$(FORMAL_MUTANT): rtl/slice/relink_engine.sv $(FORMAL_MUTANT_PATCH)
	@$(call derive_mutant,rtl/slice/relink_engine.sv)

# Run one task of one .sby, or one task of a structural check in a folder's .tcl, and write its verdict:
# $(1) folder/task, $(2) expected status, $(3) target name, $(4) folder of the .sby folders, $(5) folder of the runs,
# $(6) RTL folder that a structural check reads.
# The verdict is the expected status only when the status file, the exit code and the run's last lines agree. A
# structural check fails with exit code 2 and a mismatch line, as SymbiYosys fails with a counterexample.
formal_run = \
  folder=$(patsubst %/,%,$(dir $(1))); task=$(notdir $(1)); work=$(CURDIR)/$(5)/$(1); \
  rm -rf $$work $$work.log $$work.verdict; mkdir -p $$(dirname $$work); \
  echo "$(3): $(1) started at $$(date +%H:%M:%S)"; \
  start=$$(date +%s); code=0; \
  if [ -f $(4)/$$folder/$$folder.sby ]; then \
    passed="DONE (PASS, rc=0)"; failed="DONE (FAIL, rc=2)"; evidence="failed assertion"; \
    (cd $(4)/$$folder && timeout $(FORMAL_TIME_LIMIT) sby -f -j 1 -d $$work $$folder.sby $$task) > $$work.log 2>&1 || code=$$?; \
  elif [ -f tests/formal/$$folder/$$folder.tcl ]; then \
    passed="$$folder: $$task PASS"; failed="$$folder: $$task FAIL"; evidence="mismatch:"; \
    timeout $(FORMAL_TIME_LIMIT) tclsh tests/formal/$$folder/$$folder.tcl $$task $(6) $$work > $$work.log 2>&1 || code=$$?; \
  else \
    echo "no file $(4)/$$folder/$$folder.sby or tests/formal/$$folder/$$folder.tcl" > $$work.log; code=1; \
  fi; \
  seconds=$$(( $$(date +%s) - start )); \
  verdict=$$(awk 'NR == 1 { print $$1 }' $$work/status 2> /dev/null); \
  case "$$verdict:$$code" in \
    PASS:0) grep -q -F "$$passed" $$work.log || verdict=UNREAD ;; \
    FAIL:2) grep -q -F "$$failed" $$work.log && grep -q -F "$$evidence" $$work.log || verdict=UNREAD ;; \
    UNKNOWN:*|ERROR:*) ;; \
    *) verdict=UNREAD ;; \
  esac; \
  [ $$code -ne 124 ] || verdict=TIMEOUT; \
  echo "$(1) $$verdict $$seconds" > $$work.verdict; \
  if [ "$$verdict" = "$(2)" ]; then \
    echo "$(3): $(1) $$verdict in $$seconds s"; \
  else \
    echo "$(3): $(1) $$verdict in $$seconds s, expected $(2), last lines of $$work.log:"; \
    tail -n 15 $$work.log; \
  fi

$(FORMAL_DIR)/%.proved: FORCE
	@$(call formal_run,$*,PASS,mutant-proofs,tests/formal,$(FORMAL_DIR),rtl)

$(FORMAL_DIR)/%.refuted: FORCE
	@$(call formal_run,$*,FAIL,mutant-proofs-bad,tests/formal,$(FORMAL_DIR),rtl)

# Print the verdicts of a list: $(1) folder/task list, $(2) expected status, $(3) target name, $(4) wall time start,
# $(5) folder of the runs
formal_summary = \
  count=0; matched=0; \
  for run in $(1); do \
    count=$$((count + 1)); \
    line=$$(cat $(5)/$$run.verdict 2> /dev/null || echo "$$run MISSING -"); \
    printf '%-30s %-8s %s s\n' $$line; \
    [ "$$(echo $$line | awk '{ print $$2 }')" != "$(2)" ] || matched=$$((matched + 1)); \
  done; \
  echo "$(3): $$matched of $$count $(2) as expected, wall time $$(( $$(date +%s) - $(4) )) s"; \
  [ $$matched -eq $$count ]

# Every proof, FORMAL_JOBS at a time whatever -j the caller gave
mutant-proofs: formal-tools
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) formal-runs FORMAL_RUNS="$(FORMAL_PROOFS:%=$(FORMAL_DIR)/%.proved)" \
	  || { echo "mutant-proofs: FAIL the runs stopped"; exit 1; }; \
	$(call formal_summary,$(FORMAL_PROOFS),PASS,mutant-proofs,$$start,$(FORMAL_DIR)) \
	  || { echo "mutant-proofs: FAIL"; exit 1; }; \
	echo "mutant-proofs: every proof passed"

# Every negative control must fail with a counterexample
mutant-proofs-bad: formal-tools
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) formal-runs FORMAL_RUNS="$(FORMAL_BAD:%=$(FORMAL_DIR)/%.refuted)" \
	  || { echo "mutant-proofs-bad: FAIL the runs stopped"; exit 1; }; \
	$(call formal_summary,$(FORMAL_BAD),FAIL,mutant-proofs-bad,$$start,$(FORMAL_DIR)) \
	  || { echo "mutant-proofs-bad: FAIL"; exit 1; }; \
	echo "mutant-proofs-bad: every negative control failed on its bad input"

formal-runs: $(FORMAL_RUNS)

$(FORMAL_RUNS): $(FORMAL_MUTANT)

# ECO variant: the same proofs on the patched copy of the RTL
FORMAL_ECO_DIR := build/formal-eco
FORMAL_ECO_MUTANT := $(FORMAL_ECO_DIR)/relink_active/relink_engine_mutant.sv
# Structural checks read the ECO's RTL folder directly and need no copy
FORMAL_ECO_SBY := $(sort $(patsubst tests/formal/%,$(FORMAL_ECO_DIR)/sby/%,$(wildcard $(foreach proof,$(FORMAL_PROOFS),\
  tests/formal/$(dir $(proof))$(notdir $(patsubst %/,%,$(dir $(proof)))).sby))))

$(FORMAL_ECO_MUTANT): $(ECO_STAMP) $(FORMAL_MUTANT_PATCH)
	@$(call derive_mutant,$(ECO_RTL)/slice/relink_engine.sv)

# Point a proof's RTL and derived mutant at the ECO's copies, and its own files at tests/formal
$(FORMAL_ECO_DIR)/sby/%.sby: tests/formal/%.sby $(ECO_STAMP)
	@mkdir -p $(@D)
	@awk -v rtl=$(CURDIR)/$(ECO_RTL)/ -v derived=$(CURDIR)/$(FORMAL_ECO_DIR)/ -v here=$(CURDIR)/$(dir $<) ' \
	  /^\[/ { files = ($$0 == "[files]"); print; next } \
	  files && NF { \
	    if (sub(/^\.\.\/\.\.\/\.\.\/rtl\//, rtl)) count++; \
	    else if (!sub(/^\.\.\/\.\.\/\.\.\/build\/formal\//, derived)) $$0 = here $$0 \
	  } \
	  { print } \
	  END { exit count == 0 }' $< > $@.tmp \
	  || { rm -f $@.tmp; echo "mutant-proofs-eco: FAIL $< names no RTL file"; exit 1; }
	@mv $@.tmp $@

$(FORMAL_ECO_DIR)/%.proved: FORCE
	@$(call formal_run,$*,PASS,mutant-proofs-eco,$(FORMAL_ECO_DIR)/sby,$(FORMAL_ECO_DIR),$(ECO_RTL))

# Every proof on the ECO's copy of the RTL
mutant-proofs-eco: formal-tools
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) formal-eco-runs FORMAL_ECO_RUNS="$(FORMAL_PROOFS:%=$(FORMAL_ECO_DIR)/%.proved)" \
	  || { echo "mutant-proofs-eco: FAIL the runs stopped"; exit 1; }; \
	$(call formal_summary,$(FORMAL_PROOFS),PASS,mutant-proofs-eco,$$start,$(FORMAL_ECO_DIR)) \
	  || { echo "mutant-proofs-eco: FAIL"; exit 1; }; \
	echo "mutant-proofs-eco: every proof passed on the ECO's RTL"

formal-eco-runs: $(FORMAL_ECO_RUNS)

$(FORMAL_ECO_RUNS): $(FORMAL_ECO_MUTANT) $(FORMAL_ECO_SBY)

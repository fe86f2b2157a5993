# Unit clock gates closed when idle and open when their unit has work

GATE_IDLE_BAD_DIR = $(CHECKS_DIR)/gate_idle_bad

# Each mutant of the generated copy and the FAIL line that must name its gate
GATE_IDLE_BAD_CASES := \
  "16|u_slice_6.u_relink.u_record_queue.g_entry[1].u_entry.u_gate open in idle" \
  "93|u_slice_5.u_relink.u_unit_gate open in idle" \
  "28|u_slice_0.u_relink.u_link2_raw.u_gate open in idle" \
  "97|u_slice_0.u_relink.g_record_raw[1].u_raw.u_gate open in idle" \
  "100|u_slice_0.u_relink.g_record_raw[1].u_raw.u_gate closed in reset" \
  "closing|u_slice_3.u_pipeline.u_unit_gate closed while needed"

.PHONY: gate-idle gate-idle-bad

gate-idle:
	@$(call check_session,gate-idle,$(CHECKS_DIR)/gate_idle.txt,$(CHECKS_DIR)/gate_idle.log, \
	  GATE_IDLE_TABLE=$(CHECKS_DIR)/gate_idle.txt GATE_IDLE_DIR=$(CHECKS_DIR)/gate_idle bash scripts/gate_idle.sh)

# Build the mutated copy once, then pass only when the check passes with no mutant on and fails on
# each mutant with the line that names its gate. The workload and resets runs alone stand beside the
# idle run here, which keeps the seven passes short.
gate-idle-bad:
	@mkdir -p $(GATE_IDLE_BAD_DIR)
	@python3 tests/cases/gate_idle/mutate.py --out $(GATE_IDLE_BAD_DIR)
	@bad_run() { GATE_IDLE_RUNS="workload resets" GATE_IDLE_RTL=$(GATE_IDLE_BAD_DIR)/rtl GATE_IDLE_BUILD=$(GATE_IDLE_BAD_DIR)/build \
	  GATE_IDLE_DIR=$(GATE_IDLE_BAD_DIR)/$$1 GATE_IDLE_TABLE=$(GATE_IDLE_BAD_DIR)/gate_idle_$$1.txt \
	  bash scripts/gate_idle.sh $${2:+"$$2"} > $(GATE_IDLE_BAD_DIR)/$$1.log 2>&1; }; \
	echo "gate-idle-bad: no mutant on"; \
	if ! bad_run none; then \
	  cat $(GATE_IDLE_BAD_DIR)/none.log; echo "gate-idle-bad: FAIL the check failed the copy with no mutant on"; exit 1; fi; \
	! grep -q "^MUTANT ON" $(GATE_IDLE_BAD_DIR)/none/*.log || { echo "gate-idle-bad: FAIL a mutant was on without its plusarg"; exit 1; }; \
	status=0; \
	for case in $(GATE_IDLE_BAD_CASES); do \
	  name=$${case%%|*}; expected=$${case#*|}; \
	  echo "gate-idle-bad: mutant $$name"; \
	  if bad_run $$name +gate_idle_mutant=$$name; then \
	    echo "gate-idle-bad: FAIL the check passed mutant $$name"; status=1; continue; fi; \
	  if grep -q "FAIL cannot run" $(GATE_IDLE_BAD_DIR)/$$name.log; then \
	    grep "FAIL cannot run" $(GATE_IDLE_BAD_DIR)/$$name.log; \
	    echo "gate-idle-bad: FAIL the check could not run on mutant $$name, so it judged nothing"; status=1; continue; fi; \
	  sites=$$(grep -h "^MUTANT ON $$name at" $(GATE_IDLE_BAD_DIR)/$$name/idle_first.log | sort -u | wc -l); \
	  [ "$$sites" -eq 1 ] || { echo "gate-idle-bad: FAIL mutant $$name was on at $$sites instances, not 1"; status=1; continue; }; \
	  grep "FAIL" $(GATE_IDLE_BAD_DIR)/$$name.log | sed 's/^/  /'; \
	  grep -q -F "FAIL $$expected" $(GATE_IDLE_BAD_DIR)/$$name.log \
	    || { echo "gate-idle-bad: FAIL mutant $$name was not caught at its gate: $$expected"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "gate-idle-bad: the check failed on each mutant at its own gate, and passed with none on"; \
	exit $$status

# Hand-off views of both levels, for the frozen design and its ECO

HANDOFF_DIR ?= build/handoff
HANDOFF_VARIANTS ?= base eco
HANDOFF_THREADS ?= 2

.PHONY: handoff

# The views are written from finished layouts and sign-off records alone, so the target starts no flow stage.
# Every level and variant is tried, so that each missing input is listed, and any failure fails the target.
handoff:
	@failed=""; \
	for variant in $(HANDOFF_VARIANTS); do \
	  for level in rpu_slice rpu_top; do \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) bash scripts/handoff.sh $$level $$variant \
	      || failed="$$failed $$level/$$variant"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL$$failed"; exit 1; fi; \
	echo "handoff: every level written to $(HANDOFF_DIR)"

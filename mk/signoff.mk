# Full sign-off of both levels, outside CI

.PHONY: signoff

signoff:
	python3 scripts/release_run.py

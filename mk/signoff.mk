# Full sign-off of both levels, outside CI

.PHONY: signoff

signoff:
	bash scripts/signoff.sh

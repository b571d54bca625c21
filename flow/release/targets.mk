# Full sign-off of both levels

.PHONY: signoff

signoff:
	bash scripts/signoff_all.sh

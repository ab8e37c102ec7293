# Landing checks, as CI runs them
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Proofs of own timing-related claims in the RTL

.PHONY: prove prove-load-enable prove-load-enable-bad
prove: prove-load-enable prove-load-enable-bad

# The dispatcher's per-lane load enable covers every beat to its lane.
prove-load-enable:
	@mkdir -p $(BUILD)/prove
	@yosys -c scripts/prove/load_enable.tcl > $(BUILD)/prove/load_enable.log 2>&1 \
	  || { grep -m3 'ERROR\|FAIL' $(BUILD)/prove/load_enable.log; exit 1; }
	@grep 'prove_load_enable:' $(BUILD)/prove/load_enable.log

# The proof's own test: each lane's beat against the next lane's enable must fail.
prove-load-enable-bad:
	@mkdir -p $(BUILD)/prove
	@if PROVE_WRONG_LANE=1 yosys -c scripts/prove/load_enable.tcl > $(BUILD)/prove/load_enable_bad.log 2>&1; then \
	  echo "prove-load-enable-bad: the proof passed on the wrong lane's enable"; exit 1; \
	elif grep -q 'proof did fail' $(BUILD)/prove/load_enable_bad.log; then \
	  echo "prove-load-enable-bad: fails as it should (counterexample found)"; \
	else echo "prove-load-enable-bad: stopped without a counterexample"; tail -3 $(BUILD)/prove/load_enable_bad.log; exit 1; fi

# Both levels from a clean checkout to GDS, the sign-off of each, and the own checks; this runs outside CI

SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_RUNS)/summary.txt
SIGNOFF_THREADS := 8

# One level's sign-off run, with its verdict in the summary. The log sits beside the run's folder, which
# every run empties.
signoff_level = start=$$SECONDS; \
  signoff run signoff/$(1).toml --out $(SIGNOFF_RUNS)/$(2) -j $(SIGNOFF_THREADS) > $(SIGNOFF_RUNS)/$(2).log 2>&1; \
  status=$$?; verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_RUNS)/$(2).log | tail -n 1); \
  echo "$(1): $${verdict:-no verdict} (exit $$status, $$((SECONDS - start)) s, $(SIGNOFF_RUNS)/$(2).log)" | tee -a $(SIGNOFF_SUMMARY); \
  [ $$status -eq 0 ] || failed=$$((failed + 1))

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_RUNS)
	@echo "sign-off of $$(git describe --always --dirty 2>/dev/null || echo 'an unversioned tree'), started $$(date -u '+%Y-%m-%d %H:%M UTC')" \
	  | tee $(SIGNOFF_SUMMARY)

# Lane to GDS, its views and reports
	@start=$$SECONDS; $(MAKE) --no-print-directory lane-gds lane-views lane-final-report \
	  || { echo "lane build: FAIL" | tee -a $(SIGNOFF_SUMMARY); exit 1; }; \
	echo "lane build: done in $$((SECONDS - start)) s" | tee -a $(SIGNOFF_SUMMARY)

# Top to GDS and its hand-off views. A new make reads the lane's routed views, which the top takes only if they exist when make starts.
	@start=$$SECONDS; $(MAKE) --no-print-directory top-final top-gds top-views top-handoff LANE_DB=$(BUILD)/senna_lane/6_final.odb \
	  || { echo "top build: FAIL" | tee -a $(SIGNOFF_SUMMARY); exit 1; }; \
	echo "top build: done in $$((SECONDS - start)) s" | tee -a $(SIGNOFF_SUMMARY)

# Sign-off of each level, the lane first since the top's levels check reads its run, then the own checks
	@failed=0; \
	$(call signoff_level,senna_lane,lane_full); \
	$(call signoff_level,senna_re,top_full); \
	start=$$SECONDS; $(MAKE) --no-print-directory own-checks OWN_PARTIAL=0 > $(SIGNOFF_RUNS)/own_checks.log 2>&1; \
	status=$$?; \
	counts=$$(grep -E '^[0-9]+ passed' $(SIGNOFF_RUNS)/own_checks.log | tail -n 1); \
	echo "own checks: $${counts:-no result} (exit $$status, $$((SECONDS - start)) s)" \
	  | tee -a $(SIGNOFF_SUMMARY); \
	grep -E ': (FAIL|not run)' $(SIGNOFF_RUNS)/own_checks.log | sed 's/^/    /' | tee -a $(SIGNOFF_SUMMARY); \
	[ $$status -eq 0 ] || failed=$$((failed + 1)); \
	echo "$$([ $$failed -eq 0 ] && echo 'every step passed' || echo "$$failed of 3 steps failed")" | tee -a $(SIGNOFF_SUMMARY); \
	[ $$failed -eq 0 ]

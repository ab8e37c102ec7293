# Top-level bench, Verilator

BENCH_DIR := $(BUILD)/bench
BENCH_RTL ?= rtl/senna_tables_pkg.sv $(wildcard rtl/models/*.sv) $(filter-out rtl/senna_tables_pkg.sv,$(wildcard rtl/*.sv))
# The held-counter check reaches inside the design, which the sign-off bench
# must not do, so only this build binds it.
BENCH_SOURCES := tb/senna_bench_pkg.sv tb/senna_re_tb.sv tb/senna_held_check.sv
BENCH_BINARY := $(BENCH_DIR)/obj/senna_re_tb
BENCH_PERIOD := +period_ns=0.943

# one run per entry; words joined by ':' are the plusargs of one run
BENCH_RUNS := +test=workload \
  +test=directed \
  +test=random:+seed=1 \
  +test=random:+seed=2 \
  +test=random:+seed=3 \
  +test=random:+seed=4 \
  +test=commands \
  +test=core_reset \
  +test=apb_reset \
  +test=config_in_reset \
  +test=apb \
  +test=counter_reset

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ps/1ps -j $(THREADS) \
	  --top-module senna_re_tb -Mdir $(BENCH_DIR)/obj -o senna_re_tb \
	  $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-one bench-cases bench-faults

# the bench names its directed cases and its protocol steps; they must match tests/cases
BENCH_CASES ?= tests/cases

bench-cases:
	@listed=$$(grep -o 'list = "[^"]*"' tb/senna_re_tb.sv | sed 's/list = "//; s/"//' | tr ',' '\n' | sort); \
	present=$$(ls $(BENCH_CASES)/*.beats.mem | xargs -n1 basename | sed 's/\.beats\.mem$$//' | sort); \
	if [ "$$listed" != "$$present" ]; then \
	  echo "bench case list differs from $(BENCH_CASES):"; diff <(echo "$$listed") <(echo "$$present"); exit 1; \
	fi; \
	stepped=$$(grep -o 'note("case protocol_[a-z_]*")' tb/senna_re_tb.sv | sed 's/note("case //; s/")//' | sort); \
	described=$$(ls $(BENCH_CASES)/protocol_*.txt | xargs -n1 basename | sed 's/\.txt$$//' | sort); \
	if [ -z "$$described" ] || [ "$$stepped" != "$$described" ]; then \
	  echo "bench protocol steps differ from $(BENCH_CASES):"; diff <(echo "$$stepped") <(echo "$$described"); exit 1; \
	fi

bench: $(BENCH_BINARY) bench-cases
	@rm -f $(BENCH_DIR)/summary.txt; status=0; start=$$(date +%s.%N); \
	for entry in $(BENCH_RUNS); do \
	  args=$$(echo $$entry | tr ':' ' '); name=$$(echo $$entry | sed 's/+test=//; s/:+/_/g; s/=//g'); \
	  run_start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args $(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  run_end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/$$name.log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %-5s %6.2f s\n' "$$args" $$verdict $$(echo "$$run_end - $$run_start" | bc) | tee -a $(BENCH_DIR)/summary.txt; \
	done; \
	end=$$(date +%s.%N); printf 'all runs %6.2f s\n' $$(echo "$$end - $$start" | bc) | tee -a $(BENCH_DIR)/summary.txt; \
	exit $$status

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) $(BENCH_PERIOD)

# each injected fault must make its run fail
BENCH_FAULTS := 1:directed 2:directed 3:apb 4:apb 5:apb 6:core_reset 7:apb 8:directed 9:directed 10:apb 11:commands \
  12:commands 13:commands 14:apb 15:commands 16:commands 17:commands 18:commands 19:commands 20:commands 21:commands

bench-faults: $(BENCH_BINARY)
	@status=0; for entry in $(BENCH_FAULTS); do \
	  fault=$${entry%%:*}; test=$${entry#*:}; \
	  $(BENCH_BINARY) +test=$$test +fault=$$fault +cycle_limit=120000 $(BENCH_PERIOD) > $(BENCH_DIR)/fault_$$fault.log 2>&1; \
	  first=$$(grep -m1 'BENCH ERROR\|BENCH FAIL' $(BENCH_DIR)/fault_$$fault.log); \
	  if grep -v '^- ' $(BENCH_DIR)/fault_$$fault.log | tail -1 | grep -q '^BENCH PASS$$'; then \
	    echo "fault $$fault on $$test: not detected"; status=1; \
	  else echo "fault $$fault on $$test: detected: $$first"; fi; \
	done; exit $$status

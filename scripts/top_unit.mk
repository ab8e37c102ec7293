# Unit bench of the top, senna_re with the real lanes

TOP_UNIT := $(BUILD)/top_rtl
TOP_UNIT_RTL := rtl/senna_tables_pkg.sv $(wildcard rtl/models/*.sv) $(filter-out rtl/senna_tables_pkg.sv,$(wildcard rtl/*.sv))
TOP_UNIT_BINARY := $(TOP_UNIT)/obj/top_unit_bench
TOP_UNIT_SEEDS := 1 2 3

$(TOP_UNIT_BINARY): tests/unit/top/top_unit_bench.sv $(TOP_UNIT_RTL) scripts/top_unit.mk
	@mkdir -p $(TOP_UNIT)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module top_unit_bench -Mdir $(TOP_UNIT)/obj -o top_unit_bench \
	  $(TOP_UNIT_RTL) tests/unit/top/top_unit_bench.sv > $(TOP_UNIT)/build.log 2>&1 \
	  || (tail -40 $(TOP_UNIT)/build.log; exit 1)

$(TOP_UNIT)/program_%.txt: tests/unit/top/top_program.py model/senna_model.py
	@mkdir -p $(TOP_UNIT)
	python3 tests/unit/top/top_program.py $@ $*

.PHONY: top-unit top-lint
top-unit: $(TOP_UNIT_BINARY) $(foreach seed,$(TOP_UNIT_SEEDS),$(TOP_UNIT)/program_$(seed).txt)
	@status=0; for seed in $(TOP_UNIT_SEEDS); do \
	  $(TOP_UNIT_BINARY) +program=$(TOP_UNIT)/program_$$seed.txt > $(TOP_UNIT)/run_$$seed.log 2>&1; \
	  if grep -qx '1 passed, 0 failed' $(TOP_UNIT)/run_$$seed.log && ! grep -q '^FAIL\|%Error' $(TOP_UNIT)/run_$$seed.log; then \
	    echo "top unit seed $$seed: pass, $$(grep ' checks, ' $(TOP_UNIT)/run_$$seed.log)"; \
	  else echo "top unit seed $$seed: FAIL"; grep FAIL $(TOP_UNIT)/run_$$seed.log | head -10; status=1; fi; \
	done; exit $$status

# Lint of the top's own units. Two warnings are expected: scan_in[19:16] wait for the top's own
# chains, and apb_pwdata[31:4] lie outside every register's fields.
TOP_LINT_EXPECTED := 'scan_in'\[19:16\]|'apb_pwdata'\[31:4\]
top-lint:
	@mkdir -p $(TOP_UNIT)
	@verilator --lint-only -Wall --top-module senna_re $(TOP_UNIT_RTL) > $(TOP_UNIT)/lint.log 2>&1; \
	grep '^%Warning' $(TOP_UNIT)/lint.log | grep -E 'rtl/senna_(re|dispatch|command|stack|collect|apb|core_regs|passthrough)\.sv' \
	  | grep -vE "$(TOP_LINT_EXPECTED)" > $(TOP_UNIT)/lint_top.log; \
	if [ -s $(TOP_UNIT)/lint_top.log ]; then cat $(TOP_UNIT)/lint_top.log; exit 1; fi; \
	if grep -q '^%Error' $(TOP_UNIT)/lint.log && ! grep -q 'Exiting due to' $(TOP_UNIT)/lint.log; then \
	  grep '^%Error' $(TOP_UNIT)/lint.log; exit 1; fi; \
	echo "top lint: clean apart from the expected unused bits"

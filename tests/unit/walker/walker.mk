# Walker unit bench and stand-alone synthesis, run from the repository root
BUILD ?= build
THREADS ?= 4
WALKER_BUILD := $(BUILD)/walker
WALKER_RTL := rtl/senna_tables_pkg.sv rtl/senna_walker_context.sv rtl/senna_walker.sv
WALKER_COUNT ?= 2000
WALKER_SEED ?= 1

.PHONY: walker-test walker-vectors walker-synth walker-check-fails walker-throughput walker-mutants

$(WALKER_BUILD)/candidates.mem: tests/unit/walker/walker_vectors.py model/senna_model.py
	python3 tests/unit/walker/walker_vectors.py --out $(WALKER_BUILD) --count $(WALKER_COUNT) --seed $(WALKER_SEED)

walker-vectors: $(WALKER_BUILD)/candidates.mem

$(WALKER_BUILD)/obj/Vwalker_tb: $(WALKER_RTL) tests/unit/walker/walker_tb.sv
	verilator --lint-only -Wall --top-module senna_walker $(WALKER_RTL)
	verilator --binary --timing -j $(THREADS) --top-module walker_tb --Mdir $(WALKER_BUILD)/obj -o Vwalker_tb \
	  $(WALKER_RTL) tests/unit/walker/walker_tb.sv

walker-test: $(WALKER_BUILD)/candidates.mem $(WALKER_BUILD)/obj/Vwalker_tb
	$(WALKER_BUILD)/obj/Vwalker_tb +vectors=$(WALKER_BUILD) +verilator+seed+$(WALKER_SEED) > $(WALKER_BUILD)/sim.log 2>&1; \
	  status=$$?; grep "walker:" $(WALKER_BUILD)/sim.log; exit $$status

walker-synth: $(WALKER_RTL)
	mkdir -p $(WALKER_BUILD)
	yosys -q -l $(WALKER_BUILD)/synth.log \
	  -p "read_slang $(WALKER_RTL); synth -top senna_walker; tee -o $(WALKER_BUILD)/synth_stat.txt stat"
	grep -E "cells$$|DFF" $(WALKER_BUILD)/synth_stat.txt

# The bench must fail when one expected bin is wrong.
walker-check-fails: $(WALKER_BUILD)/candidates.mem $(WALKER_BUILD)/obj/Vwalker_tb
	mkdir -p $(WALKER_BUILD)/corrupt
	cp $(WALKER_BUILD)/candidates.mem $(WALKER_BUILD)/beats.mem $(WALKER_BUILD)/corrupt/
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split(); lines[99] = "%03x" % (int(lines[99], 16) ^ 256); \
	  open(sys.argv[2], "w").write("\n".join(lines) + "\n")' $(WALKER_BUILD)/bins.mem $(WALKER_BUILD)/corrupt/bins.mem
	if $(WALKER_BUILD)/obj/Vwalker_tb +vectors=$(WALKER_BUILD)/corrupt > $(WALKER_BUILD)/corrupt/sim.log 2>&1; then \
	  echo "walker bench passed a corrupted bin"; exit 1; \
	else \
	  grep "passed," $(WALKER_BUILD)/corrupt/sim.log; echo "walker bench caught the corrupted bin"; \
	fi

# Cycles per bin on workload-shaped candidates
walker-throughput: $(WALKER_BUILD)/obj/Vwalker_tb tests/unit/walker/walker_vectors.py model/make_cases.py
	python3 tests/unit/walker/walker_vectors.py --out $(WALKER_BUILD)/workload --count 1000 --seed 3 --workload
	$(WALKER_BUILD)/obj/Vwalker_tb +vectors=$(WALKER_BUILD)/workload > $(WALKER_BUILD)/workload/sim.log 2>&1; \
	  status=$$?; grep "walker:" $(WALKER_BUILD)/workload/sim.log; exit $$status

# Broken copies of the walker, each of which the bench must fail
walker-mutants: tests/unit/walker/walker_mutants.py tests/unit/walker/walker_vectors.py $(WALKER_RTL)
	python3 tests/unit/walker/walker_vectors.py --out $(WALKER_BUILD)/mutants/vectors --count 400 --seed 7
	python3 tests/unit/walker/walker_mutants.py --build $(WALKER_BUILD)/mutants --vectors $(WALKER_BUILD)/mutants/vectors \
	  --threads $(THREADS)

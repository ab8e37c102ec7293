# Lane unit bench: make -C tests/unit/lane [BUILD=...]
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane_rtl
THREADS ?= 4
SEED ?= 1

RTL := $(ROOT)/rtl
LANE_RTL := $(RTL)/senna_tables_pkg.sv \
  $(RTL)/senna_lane.sv $(RTL)/senna_lane_load.sv $(RTL)/senna_issue.sv \
  $(RTL)/senna_ctx_store.sv $(RTL)/senna_update.sv $(RTL)/senna_accum.sv \
  $(RTL)/senna_lane_results.sv $(RTL)/senna_clock_gate.sv \
  $(RTL)/senna_level_ram.sv $(RTL)/senna_snap_ram.sv $(RTL)/senna_ctx_ram.sv \
  $(wildcard $(RTL)/models/*.sv)
WALKER_RTL := $(RTL)/senna_walker_context.sv $(RTL)/senna_walker.sv
BENCH := lane_bench_pkg.sv lane_bench.sv
VERILATOR := verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_bench

.PHONY: all lint standin standin6 walker corrupt mutants synth clean
all: lint standin standin6 walker corrupt

lint:
	verilator --lint-only -Wall -I$(RTL) lint.vlt $(LANE_RTL) $(WALKER_RTL) --top-module senna_lane
	for slots in 5 6; do \
	  verilator --lint-only -Wall -GSLOTS=$$slots -I$(RTL) lint.vlt $(LANE_RTL) $(WALKER_RTL) --top-module senna_lane || exit 1; \
	done

$(BUILD)/standin.vec $(BUILD)/standin6.vec $(BUILD)/walker.vec $(BUILD)/corrupt.vec: gen_lane_vectors.py $(ROOT)/model/senna_model.py
	mkdir -p $(BUILD)
	python3 gen_lane_vectors.py --seed $(SEED) --out $(BUILD)/standin.vec
	python3 gen_lane_vectors.py --seed $(SEED) --slots 6 --out $(BUILD)/standin6.vec
	python3 gen_lane_vectors.py --seed $(SEED) --walker --out $(BUILD)/walker.vec
	python3 gen_lane_vectors.py --seed $(SEED) --corrupt-rate --out $(BUILD)/corrupt.vec

$(BUILD)/standin/Vlane_bench: $(LANE_RTL) senna_walker_standin.sv $(BENCH)
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/standin lane_bench_pkg.sv $(LANE_RTL) senna_walker_standin.sv lane_bench.sv > $(BUILD)/standin.build.log

$(BUILD)/standin6/Vlane_bench: $(LANE_RTL) senna_walker_standin.sv $(BENCH)
	mkdir -p $(BUILD)
	$(VERILATOR) -GSLOTS=6 -Mdir $(BUILD)/standin6 lane_bench_pkg.sv $(LANE_RTL) senna_walker_standin.sv lane_bench.sv > $(BUILD)/standin6.build.log

$(BUILD)/walker/Vlane_bench: $(LANE_RTL) $(WALKER_RTL) $(BENCH)
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/walker lane_bench_pkg.sv $(LANE_RTL) $(WALKER_RTL) lane_bench.sv > $(BUILD)/walker.build.log

# bins from the stand-in walker: bypass, throughput and readout cases
standin: $(BUILD)/standin/Vlane_bench $(BUILD)/standin.vec
	$(BUILD)/standin/Vlane_bench +vectors=$(BUILD)/standin.vec | tee $(BUILD)/standin.log

# the same with six slots
standin6: $(BUILD)/standin6/Vlane_bench $(BUILD)/standin6.vec
	$(BUILD)/standin6/Vlane_bench +vectors=$(BUILD)/standin6.vec | tee $(BUILD)/standin6.log

# bins from the real walker
walker: $(BUILD)/walker/Vlane_bench $(BUILD)/walker.vec
	$(BUILD)/walker/Vlane_bench +vectors=$(BUILD)/walker.vec | tee $(BUILD)/walker.log

# one wrong expected rate must make the bench fail
corrupt: $(BUILD)/standin/Vlane_bench $(BUILD)/corrupt.vec
	! $(BUILD)/standin/Vlane_bench +vectors=$(BUILD)/corrupt.vec > $(BUILD)/corrupt.log 2>&1
	grep -q "rate .*expected" $(BUILD)/corrupt.log

# every mutant of the lane RTL must make the stand-in bench fail
mutants: $(BUILD)/standin.vec
	THREADS=$(THREADS) ./mutants.sh $(BUILD)

# generic cell and flop counts
synth:
	./synth_count.sh $(BUILD)

clean:
	rm -rf $(BUILD)/standin $(BUILD)/standin6 $(BUILD)/walker $(BUILD)/mutants $(BUILD)/*.vec $(BUILD)/*.log

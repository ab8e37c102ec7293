# Reference model cases and the workload cycle model

MODEL_BUILD := $(BUILD)/model

.PHONY: cases cycle-model

cases:
	python3 model/senna_model.py --selftest
	python3 model/make_cases.py --out tests/cases
	python3 model/make_cases.py --out tests/cases --verify

cycle-model:
	mkdir -p $(MODEL_BUILD)
	python3 model/cycle_model.py --check
	python3 model/cycle_model.py --jobs $(THREADS) --report $(MODEL_BUILD)/cycle_model.txt

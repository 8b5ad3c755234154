# Reference model and test cases

MODEL_BUILD := build/model

.PHONY: cases model-test

cases:
	python3 -B model/gen_cases.py --out tests/cases

model-test:
	mkdir -p $(MODEL_BUILD)
	python3 -B model/test_model.py --cases tests/cases --build $(MODEL_BUILD)

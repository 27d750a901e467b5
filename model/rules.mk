MODEL_TAPS ?= 9

.PHONY: cases model-test

cases:
	python3 -m model.cases --taps $(MODEL_TAPS) --release $(RELEASE) --out $(CASES_DIR)

model-test:
	$(CHECK_PIN) python3 -m pytest -q -p no:cacheprovider model

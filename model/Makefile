# Model runs, called from the top level as make -C model <target>

SHELL  := /bin/bash
ROOT   := ..
BUILD  ?= $(ROOT)/build
PYTHON ?= python3
RUN    := cd $(ROOT) && $(PYTHON)

.PHONY: test accuracy cases full-case study

test:
	$(RUN) -m pytest -q tests/model

# full-size accuracy check, about 2 minutes on one core
accuracy:
	mkdir -p $(BUILD)/model
	$(RUN) -m model.accuracy --stages | tee $(abspath $(BUILD))/model/accuracy.log; exit $${PIPESTATUS[0]}

# committed cases in tests/cases
cases:
	$(RUN) -m model.vectors

# the full geometry case, never committed (about 620 MB, 8 minutes)
full-case:
	mkdir -p $(BUILD)/model/cases
	$(RUN) -m model.vectors --case full --out $(abspath $(BUILD))/model/cases

study:
	$(RUN) -m model.study

# Norbergite-FEC build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SIGNOFF ?= signoff

LEVELS := fec_tile fec_top

.PHONY: all test ci model-test cases check-cases bench early floorplan-check signoff views clean

all: test

# model and cases
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

# function: lock, design and bench at both levels
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(JOBS) --out build/signoff/$$level.bench || exit 1; \
	done

-include flow/flow.mk
include signoff/scripts/checks.mk

# what CI runs on every landing
ci test: model-test bench

clean:
	rm -rf build/*

# sws_solver

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/sws_solver.toml

.PHONY: help vectors vectors-check model-test bench bench-ci ci signoff views clean

help:
	@echo "make model-test      reference model tests"
	@echo "make vectors         regenerate tests/cases from the model"
	@echo "make bench           signoff lock, design and bench checks on the RTL"
	@echo "make ci              what CI runs"
	@echo "make signoff         full rebuild to GDS and the whole sign-off"

# Reference model and vectors
model-test:
	$(PYTHON) -m unittest discover -s tests/model -v

vectors:
	$(PYTHON) model/gen_cases.py

vectors-check:
	$(PYTHON) model/check_cases.py

# Function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

include flow/flow.mk
include scripts/own.mk

# Whole flow to GDS, the full sign-off and the project's own checks. The own checks run
# even when sign-off finds misses, and make fails if either does. The sign-off run writes its
# figures to runs/signoff.csv.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/full --record || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Everything CI runs, in about 20 minutes
ci: model-test vectors-check bench-ci flow-ci
	@echo "ci: 4 passed, 0 failed"

clean:
	rm -rf build/*

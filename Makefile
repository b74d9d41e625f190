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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

include flow/flow.mk

# Whole flow to GDS and the full sign-off
signoff: gds
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

# Everything CI runs, in about 20 minutes
ci: model-test vectors-check bench-ci flow-ci
	@echo "ci: 4 passed, 0 failed"

clean:
	rm -rf build/*

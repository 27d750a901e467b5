SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/tbs.toml
SCAN_CHAINS := build/dft/scan_chains.txt

include model/rules.mk
include tb/rules.mk
include flow/rules.mk

.PHONY: help test formal four-state checks early signoff-ci signoff

help:
	@echo "make test        what CI runs: model tests, formal and four-state checks,"
	@echo "                 bench and mutants, the flow to placement with its checks"
	@echo "make cases       regenerate the bench vectors from the reference model"
	@echo "make bench       run every bench case"
	@echo "make place       synthesis, floorplan and placement with scan and clones"
	@echo "make signoff     the whole sign-off run"

# OWN CHECKS

formal:
	tests/formal/run.sh

four-state:
	tests/fourstate/run.sh

checks: place-check
	python3 scripts/checks/floorplan.py $(PLACED_ODB) --chains $(SCAN_CHAINS)
	python3 scripts/checks/fanout.py $(PLACED_ODB)

# SIGN-OFF

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

early: place-check
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG)

# CI
test: model-test formal four-state signoff-ci checks early

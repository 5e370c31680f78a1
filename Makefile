SHELL := bash
.DEFAULT_GOAL := test

include flow/flow.mk
include flow/quad.mk
include tests/tests.mk
include tests/scan.mk

.PHONY: test cases ci

# FUNCTION
test:
	signoff run signoff/rgc.toml --only lock,design,bench,mutants --out build/signoff/test

cases:
	python3 model/make_cases.py

# CI
ci: test flow-ci early-quad four-state four-state-fails

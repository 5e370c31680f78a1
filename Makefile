SHELL := bash
.DEFAULT_GOAL := test

include flow/flow.mk
include tests/tests.mk

.PHONY: test mutants cases early-quad ci

# FUNCTION
test:
	signoff run signoff/rgc.toml --only lock,design,bench,mutants --out build/signoff/test

cases:
	python3 model/make_cases.py

# EARLY CHECKS
early-quad:
	signoff run signoff/rgc_quad.toml --early $(FLOW_OUT)/1_synth.v --out build/signoff/early_quad

# CI
ci: test flow-ci early-quad four-state

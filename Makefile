SHELL := bash
.DEFAULT_GOAL := test

include flow/flow.mk
include flow/quad.mk
include tests/tests.mk
include tests/scan.mk
include tests/checks.mk
include tests/multiplier.mk
include flow/back.mk
include flow/views.mk
include flow/handoff.mk

.PHONY: test cases ci

# FUNCTION
test:
	signoff run signoff/rgc.toml --only lock,design,bench,mutants,coverage --out build/signoff/test

cases:
	python3 model/make_cases.py

# CI
ci: test flow-ci early-quad four-state four-state-fails check-floorplan-utilization-fails check-multipliers check-multipliers-fails

# SIGN-OFF
# Every level from its sources to GDS, then the command at both levels and the project's own checks.
# The leg's checks run while the stack is built from its views, and the stack's run follows the leg's,
# whose report its levels check reads. Each step runs even when one before it fails, and so does each part of a
# step (flat timing's fast corner after a miss at the slow one). The target fails if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_RGC_STEPS = signoff-rgc four-state scan-shift check-floorplan check-floorplan-layout check-clock check-cells check-views
SIGNOFF_QUAD_STEPS = signoff-quad flat-timing
SIGNOFF_FAILED = build/signoff/failed_steps

.PHONY: signoff signoff-rgc-steps signoff-quad-steps $(SIGNOFF_RGC_STEPS) $(SIGNOFF_QUAD_STEPS)

signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds views
	$(MAKE) --no-print-directory signoff-rgc-steps & \
	$(MAKE) --no-print-directory $(QUAD_OUT)/final.odb $(QUAD_OUT)/final.gds || echo quad-build >> $(SIGNOFF_FAILED); \
	wait
	$(MAKE) --no-print-directory signoff-quad-steps
	echo "signoff steps failed: $$(cat $(SIGNOFF_FAILED) 2>/dev/null | tr '\n' ' ')"
	test ! -s $(SIGNOFF_FAILED)

signoff-rgc-steps:
	for step in $(SIGNOFF_RGC_STEPS); do \
	  $(MAKE) --no-print-directory -k $$step SCAN_DATABASE=$(FLOW_OUT)/final.odb || echo $$step >> $(SIGNOFF_FAILED); \
	done

signoff-quad-steps:
	for step in $(SIGNOFF_QUAD_STEPS); do \
	  $(MAKE) --no-print-directory -k $$step || echo $$step >> $(SIGNOFF_FAILED); \
	done

signoff-rgc: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds
	signoff run signoff/rgc.toml -j $(SIGNOFF_JOBS) -D flow=$(FLOW_OUT) -D synth=$(FLOW_OUT) --record --out build/signoff/rgc

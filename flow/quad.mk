QUAD_OUT ?= build/flow/rgc_quad
QUAD_DESIGN = designs/rgc_quad.json
QUAD_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(QUAD_DESIGN)'))['files']))")
QUAD_JOBS ?= 2
QUAD_SDC = $(wildcard constraints/rgc_quad_*.sdc)

.PHONY: synth-quad early-quad

synth-quad: $(QUAD_OUT)/1_synth.v

# SYNTHESIS, LEGS AS BLACK BOXES
$(QUAD_OUT)/1_synth.v: $(QUAD_SOURCES) $(QUAD_DESIGN) flow/rgc_quad/synth.tcl flow/rgc_quad/settings.tcl
	mkdir -p $(QUAD_OUT)/logs
	FLOW_OUT=$(QUAD_OUT) FLOW_SOURCES="$(QUAD_SOURCES)" TMPDIR=/tmp yosys -c flow/rgc_quad/synth.tcl \
	  > $(QUAD_OUT)/logs/1_synth.log 2>&1 || (tail -20 $(QUAD_OUT)/logs/1_synth.log; exit 1)

# EARLY CHECKS
early-quad: $(QUAD_OUT)/1_synth.v signoff/rgc_quad.toml $(QUAD_SDC)
	signoff run signoff/rgc_quad.toml -j $(QUAD_JOBS) --early $(QUAD_OUT)/1_synth.v --out build/signoff/early_quad

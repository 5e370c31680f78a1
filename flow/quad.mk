QUAD_OUT ?= build/flow/rgc_quad
QUAD_DESIGN = designs/rgc_quad.json
QUAD_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(QUAD_DESIGN)'))['files']))")
QUAD_JOBS ?= 2
QUAD_SDC = $(wildcard constraints/rgc_quad_*.sdc)

.PHONY: synth-quad early-quad quad-floorplan quad-pdn quad-place quad-route quad-final quad-bumps signoff-quad \
  flat-timing flat-timing-fails quad-image

synth-quad: $(QUAD_OUT)/1_synth.v

# SYNTHESIS, LEGS AS BLACK BOXES
$(QUAD_OUT)/1_synth.v: $(QUAD_SOURCES) $(QUAD_DESIGN) flow/rgc_quad/synth.tcl flow/rgc_quad/settings.tcl
	mkdir -p $(QUAD_OUT)/logs
	FLOW_OUT=$(QUAD_OUT) FLOW_SOURCES="$(QUAD_SOURCES)" TMPDIR=/tmp yosys -c flow/rgc_quad/synth.tcl \
	  > $(QUAD_OUT)/logs/1_synth.log 2>&1 || (tail -20 $(QUAD_OUT)/logs/1_synth.log; exit 1)

# EARLY CHECKS
early-quad: $(QUAD_OUT)/1_synth.v signoff/rgc_quad.toml $(QUAD_SDC)
	signoff run signoff/rgc_quad.toml -j $(QUAD_JOBS) --early $(QUAD_OUT)/1_synth.v --out build/signoff/early_quad

# LEG VIEWS
# The stack is built from the leg's hand-off views, so the leg is built first.
QUAD_LEG_VIEWS ?= $(FLOW_OUT)/views
QUAD_LEG_FILES = $(addprefix $(QUAD_LEG_VIEWS)/,rgc.lef rgc_ss.lib rgc_ff.lib rgc_ss_min.lib rgc_ff_min.lib)
QUAD_THREADS ?= 4
QUAD_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BLOCK=rgc_quad FLOW_OUT=$(QUAD_OUT) FLOW_THREADS=$(QUAD_THREADS) \
  FLOW_LEG_VIEWS=$(QUAD_LEG_VIEWS)
QUAD_OPENROAD = openroad -no_init -no_splash -threads $(QUAD_THREADS) -exit
QUAD_COMMON = flow/platform.tcl flow/openroad.tcl flow/rgc_quad/settings.tcl flow/rgc_quad/session.tcl \
  $(QUAD_LEG_FILES) $(QUAD_SDC)

quad-floorplan: $(QUAD_OUT)/2_floorplan.odb
quad-pdn: $(QUAD_OUT)/3_pdn.odb
quad-place: $(QUAD_OUT)/4_place.odb
quad-route: $(QUAD_OUT)/5_route.odb
quad-final: $(QUAD_OUT)/final.odb $(QUAD_OUT)/final.gds

# FLOORPLAN, LEGS AND PINS
$(QUAD_OUT)/2_floorplan.odb: $(QUAD_OUT)/1_synth.v flow/rgc_quad/floorplan.tcl $(QUAD_COMMON)
	mkdir -p $(QUAD_OUT)/logs
	$(QUAD_ENV) $(QUAD_OPENROAD) flow/rgc_quad/floorplan.tcl > $(QUAD_OUT)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(QUAD_OUT)/logs/2_floorplan.log; exit 1)

# POWER GRID
$(QUAD_OUT)/3_pdn.odb: $(QUAD_OUT)/2_floorplan.odb flow/rgc_quad/pdn.tcl $(QUAD_COMMON)
	$(QUAD_ENV) $(QUAD_OPENROAD) flow/rgc_quad/pdn.tcl > $(QUAD_OUT)/logs/3_pdn.log 2>&1 \
	  || (tail -20 $(QUAD_OUT)/logs/3_pdn.log; exit 1)

# DISTRIBUTION TREES
$(QUAD_OUT)/4_place.odb: $(QUAD_OUT)/3_pdn.odb flow/rgc_quad/place.tcl $(QUAD_COMMON)
	$(QUAD_ENV) $(QUAD_OPENROAD) flow/rgc_quad/place.tcl > $(QUAD_OUT)/logs/4_place.log 2>&1 \
	  || (tail -20 $(QUAD_OUT)/logs/4_place.log; exit 1)

# ROUTING AND FILL
$(QUAD_OUT)/5_route.odb: $(QUAD_OUT)/4_place.odb flow/rgc_quad/route.tcl $(QUAD_COMMON)
	$(QUAD_ENV) $(QUAD_OPENROAD) flow/rgc_quad/route.tcl > $(QUAD_OUT)/logs/5_route.log 2>&1 \
	  || (tail -20 $(QUAD_OUT)/logs/5_route.log; exit 1)

# FINAL VIEWS
# The legs' cells in the GDS come from the leg's own GDS.
$(QUAD_OUT)/final.odb $(QUAD_OUT)/final.def $(QUAD_OUT)/final.v $(QUAD_OUT)/final.spef $(QUAD_OUT)/final.gds &: \
  $(QUAD_OUT)/5_route.odb flow/rgc_quad/final.tcl flow/pin_stubs.tcl flow/rgc_quad/stream.py $(QUAD_LEG_VIEWS)/rgc.gds $(QUAD_COMMON)
	$(QUAD_ENV) $(QUAD_OPENROAD) flow/rgc_quad/final.tcl > $(QUAD_OUT)/logs/6_final.log 2>&1 \
	  || (tail -20 $(QUAD_OUT)/logs/6_final.log; exit 1)

# PICTURE
# The routed stack for the run records, drawn by KLayout from its GDS.
quad-image: $(QUAD_OUT)/final.gds flow/rgc_quad/image.py
	klayout -zz -rd gds_file=$(QUAD_OUT)/final.gds -rd png_file=$(QUAD_OUT)/final.png -r flow/rgc_quad/image.py \
	  > $(QUAD_OUT)/logs/image.log 2>&1 || (tail -5 $(QUAD_OUT)/logs/image.log; exit 1)
	test -s $(QUAD_OUT)/final.png

# BUMP FEED POINTS
# Writes the [power] source lists of signoff/rgc_quad.toml for the stack's grid.
quad-bumps: $(QUAD_OUT)/3_pdn.odb flow/rgc_quad/bumps.tcl flow/rgc_quad/settings.tcl
	$(QUAD_ENV) openroad -no_init -no_splash -exit flow/rgc_quad/bumps.tcl > $(QUAD_OUT)/logs/bumps.log 2>&1 \
	  || (tail -5 $(QUAD_OUT)/logs/bumps.log; exit 1)
	cat $(QUAD_OUT)/bumps.toml

# SIGN-OFF
signoff-quad: $(QUAD_OUT)/final.odb $(QUAD_OUT)/final.gds $(QUAD_LEG_VIEWS)/rgc_tt.lib
	signoff run signoff/rgc_quad.toml -j $(SIGNOFF_JOBS) -D out=$(QUAD_OUT) -D views=$(QUAD_LEG_VIEWS) --record \
	  --out build/signoff/rgc_quad

# FLAT TIMING
# One session a corner, so each reads only its own corner's Liberty.
FLAT_ENV = FLAT_TOP_NETLIST=$(QUAD_OUT)/final.v FLAT_TOP_SPEF=$(QUAD_OUT)/final.spef \
  FLAT_LEG_NETLIST=$(QUAD_LEG_VIEWS)/rgc.v FLAT_LEG_SPEF=$(QUAD_LEG_VIEWS)/rgc.spef
FLAT_STA = sta -no_init -no_splash -threads $(QUAD_THREADS) -exit scripts/flat_timing.tcl

flat-timing: $(QUAD_OUT)/flat/slow.rpt $(QUAD_OUT)/flat/fast.rpt

$(QUAD_OUT)/flat/%.rpt: $(QUAD_OUT)/final.v $(QUAD_OUT)/final.spef $(QUAD_LEG_VIEWS)/rgc.v $(QUAD_LEG_VIEWS)/rgc.spef \
  scripts/flat_timing.tcl $(QUAD_SDC)
	mkdir -p $(QUAD_OUT)/flat
	$(FLAT_ENV) FLAT_CORNER=$* FLAT_REPORT=$(QUAD_OUT)/flat/$*.part $(FLAT_STA) > $(QUAD_OUT)/flat/$*.log 2>&1 \
	  || (tail -5 $(QUAD_OUT)/flat/$*.log; exit 1)
	mv $(QUAD_OUT)/flat/$*.part $@

# The script must refuse a missing leg SPEF, and a top SPEF that names an instance the netlist lacks.
flat-timing-fails: $(QUAD_OUT)/final.v $(QUAD_OUT)/final.spef $(QUAD_LEG_VIEWS)/rgc.v $(QUAD_LEG_VIEWS)/rgc.spef
	mkdir -p $(QUAD_OUT)/flat/bad
	! $(FLAT_ENV) FLAT_LEG_SPEF=$(QUAD_OUT)/flat/bad/missing.spef FLAT_CORNER=fast \
	  FLAT_REPORT=$(QUAD_OUT)/flat/bad/missing.rpt $(FLAT_STA) > $(QUAD_OUT)/flat/bad/missing.log 2>&1
	grep "FLAT TIMING FAILED: missing file leg_spef" $(QUAD_OUT)/flat/bad/missing.log
	sed 's/^\(\*[0-9]* clk_root_buffer[0-9]*\)$$/\1_renamed/' $(QUAD_OUT)/final.spef > $(QUAD_OUT)/flat/bad/pin.spef
	grep -q "clk_root_buffer[0-9]*_renamed" $(QUAD_OUT)/flat/bad/pin.spef
	! $(FLAT_ENV) FLAT_TOP_SPEF=$(QUAD_OUT)/flat/bad/pin.spef FLAT_CORNER=fast \
	  FLAT_REPORT=$(QUAD_OUT)/flat/bad/pin.rpt $(FLAT_STA) > $(QUAD_OUT)/flat/bad/pin.log 2>&1
	grep "FLAT TIMING FAILED: top SPEF: .* unparsed lines" $(QUAD_OUT)/flat/bad/pin.log

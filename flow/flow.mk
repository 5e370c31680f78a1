FLOW_BLOCK ?= rgc
FLOW_OUT ?= build/flow/$(FLOW_BLOCK)
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_CONFIG ?= signoff/$(FLOW_BLOCK).toml
FLOW_DESIGN ?= $(firstword $(wildcard designs/$(FLOW_BLOCK).json design.json))
FLOW_SOURCES ?= $(if $(FLOW_DESIGN),$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_DESIGN)'))['files']))"),$(sort $(wildcard rtl/*.sv)))

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BLOCK=$(FLOW_BLOCK) FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS)
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_COMMON = flow/platform.tcl flow/$(FLOW_BLOCK)/settings.tcl
FLOW_SDC = $(wildcard constraints/$(FLOW_BLOCK)_*.sdc)

.PHONY: flow-synth flow-floorplan flow-pdn flow-place flow-checks flow-ci check-floorplan check-floorplan-layout \
  check-floorplan-fails flow-image

flow-synth: $(FLOW_OUT)/1_synth.v
flow-floorplan: $(FLOW_OUT)/2_floorplan.odb
flow-pdn: $(FLOW_OUT)/3_pdn.odb
flow-place: $(FLOW_OUT)/4_place.odb

# SYNTHESIS
$(FLOW_OUT)/1_synth.v: $(FLOW_SOURCES) flow/synth.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_OUT)/logs
	$(FLOW_ENV) FLOW_SOURCES="$(FLOW_SOURCES)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_OUT)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/1_synth.log; exit 1)

# FLOORPLAN, PINS AND SCAN FLOPS
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.v flow/openroad.tcl flow/scan_swap.tcl \
  flow/$(FLOW_BLOCK)/floorplan.tcl flow/$(FLOW_BLOCK)/pins.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/$(FLOW_BLOCK)/floorplan.tcl > $(FLOW_OUT)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/2_floorplan.log; exit 1)

# POWER GRID
$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/2_floorplan.odb flow/$(FLOW_BLOCK)/pdn.tcl flow/openroad.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/$(FLOW_BLOCK)/pdn.tcl > $(FLOW_OUT)/logs/3_pdn.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/3_pdn.log; exit 1)

# PLACEMENT AND SCAN CHAINS
$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/3_pdn.odb flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/openroad.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/place.tcl > $(FLOW_OUT)/logs/4_place.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/4_place.log; exit 1)

# CHECKS
# An SDC name that matches nothing is only a warning in OpenSTA, so the log is searched for it.
flow-checks: $(FLOW_OUT)/4_place.odb
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/checks.tcl > $(FLOW_OUT)/logs/checks.log 2>&1 \
	  || (tail -30 $(FLOW_OUT)/logs/checks.log; exit 1)
	! grep -E "WARNING STA-[0-9]+\].* not found" $(FLOW_OUT)/logs/checks.log

FLOW_CHECK = $(FLOW_ENV) FLOW_FLOORPLAN=$(FLOW_OUT)/2_floorplan.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_OUT)/4_place.odb
	FLOW_DATABASE=$(FLOW_OUT)/4_place.odb $(FLOW_CHECK)

# The tree stage reorders the chains, and the later stages add cells: the tree-stage and final databases are
# held to the same plan.
check-floorplan-layout: $(FLOW_OUT)/5_cts.odb $(FLOW_OUT)/final.odb
	FLOW_DATABASE=$(FLOW_OUT)/5_cts.odb $(FLOW_CHECK)
	FLOW_DATABASE=$(FLOW_OUT)/final.odb $(FLOW_CHECK)

# The check must refuse a macro turned R90, once in the settings and once in the database, the sync_out
# register 50 um from its pin, and a chain that ends on the up_q[4] register.
check-floorplan-fails: $(FLOW_OUT)/4_place.odb
	mkdir -p $(FLOW_OUT)/bad
	sed '/u_capture\/u_bank2\/u_macro/s/MY/R90/' flow/$(FLOW_BLOCK)/settings.tcl > $(FLOW_OUT)/bad/settings.tcl
	! FLOW_DATABASE=$(FLOW_OUT)/4_place.odb FLOW_SETTINGS=$(FLOW_OUT)/bad/settings.tcl $(FLOW_CHECK) \
	  > $(FLOW_OUT)/bad/settings.log 2>&1
	grep "u_capture/u_bank2/u_macro.*R90" $(FLOW_OUT)/bad/settings.log
	$(FLOW_ENV) FLOW_DATABASE=$(FLOW_OUT)/4_place.odb FLOW_BAD_DATABASE=$(FLOW_OUT)/bad/4_place.odb \
	  $(FLOW_OPENROAD) flow/turn_macro.tcl > $(FLOW_OUT)/bad/turn.log 2>&1
	! FLOW_DATABASE=$(FLOW_OUT)/bad/4_place.odb $(FLOW_CHECK) > $(FLOW_OUT)/bad/database.log 2>&1
	grep "u_capture/u_bank2/u_macro.*R90" $(FLOW_OUT)/bad/database.log
	$(FLOW_ENV) FLOW_DATABASE=$(FLOW_OUT)/4_place.odb FLOW_BAD_DATABASE=$(FLOW_OUT)/bad/4_place_register.odb \
	  $(FLOW_OPENROAD) flow/move_port_register.tcl > $(FLOW_OUT)/bad/move.log 2>&1
	! FLOW_DATABASE=$(FLOW_OUT)/bad/4_place_register.odb $(FLOW_CHECK) > $(FLOW_OUT)/bad/register.log 2>&1
	grep "sync_out_reg of sync_out is .* um from its site" $(FLOW_OUT)/bad/register.log
	$(FLOW_ENV) FLOW_DATABASE=$(FLOW_OUT)/4_place.odb FLOW_BAD_DATABASE=$(FLOW_OUT)/bad/4_place_chain.odb \
	  $(FLOW_OPENROAD) flow/end_chain_on_port_register.tcl > $(FLOW_OUT)/bad/chain_edit.log 2>&1
	! FLOW_DATABASE=$(FLOW_OUT)/bad/4_place_chain.odb $(FLOW_CHECK) > $(FLOW_OUT)/bad/chain.log 2>&1
	grep "scan chain [0-9]* ends on .*up_q.*4.*_reg, the port register of up_q\[4\]" $(FLOW_OUT)/bad/chain.log

flow-ci: flow-checks check-floorplan check-floorplan-fails
	signoff run $(FLOW_CONFIG) --early $(FLOW_OUT)/4_place.odb

# PICTURES
# A stage's layout for the run records, coloured by unit, drawn by KLayout from the database's boxes.
IMAGE_STAGE ?= 4_place

flow-image: $(FLOW_OUT)/$(IMAGE_STAGE).odb flow/write_boxes.tcl flow/image.py
	IMAGE_DATABASE=$(FLOW_OUT)/$(IMAGE_STAGE).odb IMAGE_BOXES=$(FLOW_OUT)/$(IMAGE_STAGE)_boxes.txt \
	  $(FLOW_OPENROAD) flow/write_boxes.tcl > $(FLOW_OUT)/logs/image_$(IMAGE_STAGE).log 2>&1
	klayout -zz -rd boxes_file=$(FLOW_OUT)/$(IMAGE_STAGE)_boxes.txt -rd png_file=$(FLOW_OUT)/$(IMAGE_STAGE).png \
	  -r flow/image.py >> $(FLOW_OUT)/logs/image_$(IMAGE_STAGE).log 2>&1
	test -s $(FLOW_OUT)/$(IMAGE_STAGE).png

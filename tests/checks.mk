CHECK_DATABASE ?= $(FLOW_OUT)/final.odb
CHECK_SPEF ?= $(basename $(CHECK_DATABASE)).spef
CHECK_OUT ?= $(FLOW_OUT)/checks
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BLOCK=$(FLOW_BLOCK) FLOW_OUT=$(CHECK_OUT) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: check-clock check-clock-fails check-cells check-cells-fails check-floorplan-utilization-fails

# CLOCK TREE
check-clock: $(CHECK_DATABASE)
	mkdir -p $(CHECK_OUT)
	$(CHECK_ENV) FLOW_DATABASE=$(CHECK_DATABASE) FLOW_SPEF=$(CHECK_SPEF) $(FLOW_OPENROAD) scripts/check_clock.tcl

# The copy puts the kit's slowest delay cell between the coefficient store's SRAM clock gate and its macro, so
# that clock pin comes about 200 ps later and is no longer driven by its gate. The new net has no parasitics.
# The clk entry buffer is also moved to the north-west corner, so its nets cross the capture band.
define CHECK_CLOCK_FAULT
read_db $(CHECK_DATABASE)
set block [ord::get_db_block]
set macro_pin [$$block findITerm u_coef_store/u_sram/u_macro/clk]
set delay [odb::dbInst_create $$block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] clock_fault_delay]
lassign [$$macro_pin getAvgXY] found x y
$$delay setLocation $$x $$y
$$delay setPlacementStatus PLACED
[$$delay findITerm A] connect [$$macro_pin getNet]
$$macro_pin disconnect
set net [odb::dbNet_create $$block clock_fault_delay_clock]
$$net setSigType CLOCK
[$$delay findITerm Y] connect $$net
$$macro_pin connect $$net
puts "clock_fault_delay put before u_coef_store/u_sram/u_macro/clk"
set entry [[ord::get_db_block] findInst clk_entry_buffer]
$$entry setPlacementStatus PLACED
$$entry setLocation [expr {10 * 1000}] [expr {150 * 1000}]
puts "clk_entry_buffer moved to 10 150 um"
write_db $(CHECK_OUT)/bad/clock.odb
endef
export CHECK_CLOCK_FAULT

check-clock-fails: $(CHECK_DATABASE)
	mkdir -p $(CHECK_OUT)/bad
	$(FLOW_OPENROAD) /dev/stdin <<< "$$CHECK_CLOCK_FAULT" > $(CHECK_OUT)/bad/clock_fault.log 2>&1
	! $(CHECK_ENV) FLOW_DATABASE=$(CHECK_OUT)/bad/clock.odb FLOW_SPEF=$(CHECK_SPEF) $(FLOW_OPENROAD) scripts/check_clock.tcl \
	  > $(CHECK_OUT)/bad/clock.log 2>&1
	grep "^CLOCK CHECK FAIL: clk insertion delay is .* at u_coef_store/u_sram/u_macro/clk, over" $(CHECK_OUT)/bad/clock.log
	grep "^CLOCK CHECK FAIL: .* clock nets cross a macro, the first clk" $(CHECK_OUT)/bad/clock.log
	grep "^CLOCK CHECK FAIL: u_coef_store/u_sram/u_macro/clk is not driven by a clock gate of its own" $(CHECK_OUT)/bad/clock.log

# THRESHOLD FLAVOURS AND PLACED UTILIZATION
check-cells: $(CHECK_DATABASE)
	FLOW_DATABASE=$(CHECK_DATABASE) $(FLOW_OPENROAD) scripts/check_cells.tcl

# The copy moves every LVT cell of u_model to its SLVT twin, which takes the share just past the limit.
define CHECK_CELLS_FAULT
read_db $(CHECK_DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$$inst getMaster] getName]
  if {[string match u_model/* [$$inst getName]] && [string match *_ASAP7_75t_L $$name]} {
    $$inst swapMaster [[ord::get_db] findMaster [string range $$name 0 end-1]SL]
  }
}
write_db $(CHECK_OUT)/bad/cells.odb
endef
export CHECK_CELLS_FAULT

check-cells-fails: $(CHECK_DATABASE)
	mkdir -p $(CHECK_OUT)/bad
	$(FLOW_OPENROAD) /dev/stdin <<< "$$CHECK_CELLS_FAULT" > $(CHECK_OUT)/bad/cells_fault.log 2>&1
	! FLOW_DATABASE=$(CHECK_OUT)/bad/cells.odb $(FLOW_OPENROAD) scripts/check_cells.tcl > $(CHECK_OUT)/bad/cells.log 2>&1
	grep "^CELL CHECK FAIL: SLVT share is" $(CHECK_OUT)/bad/cells.log
	! grep -v "^CELL CHECK FAIL: SLVT share is" $(CHECK_OUT)/bad/cells.log | grep -q "^CELL CHECK FAIL"

# UTILIZATION AT FLOORPLAN
# The copy of the floorplan loses the cells of u_block_lms, as if the netlist had shrunk after the outline was fixed.
define CHECK_UTILIZATION_FAULT
read_db $(FLOW_OUT)/2_floorplan.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_block_lms/* [$$inst getName]]} {
    odb::dbInst_destroy $$inst
  }
}
write_db $(CHECK_OUT)/bad/2_floorplan.odb
endef
export CHECK_UTILIZATION_FAULT

check-floorplan-utilization-fails: $(FLOW_OUT)/4_place.odb
	mkdir -p $(CHECK_OUT)/bad
	$(FLOW_OPENROAD) /dev/stdin <<< "$$CHECK_UTILIZATION_FAULT" > $(CHECK_OUT)/bad/utilization_fault.log 2>&1
	! $(FLOW_ENV) FLOW_DATABASE=$(FLOW_OUT)/4_place.odb FLOW_FLOORPLAN=$(CHECK_OUT)/bad/2_floorplan.odb \
	  $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_OUT)/bad/utilization.log 2>&1
	grep "^FLOORPLAN CHECK FAIL: utilization at floorplan is" $(CHECK_OUT)/bad/utilization.log
	! grep -v "^FLOORPLAN CHECK FAIL: utilization at floorplan is" $(CHECK_OUT)/bad/utilization.log \
	  | grep -q "^FLOORPLAN CHECK FAIL"

.PHONY: flow-cts flow-route flow-eco flow-final

flow-cts: $(FLOW_OUT)/5_cts.odb
flow-route: $(FLOW_OUT)/6_route.odb
flow-eco: $(FLOW_OUT)/7_eco.odb
flow-final: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds

# CLOCK TREE
$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/4_place.odb flow/cts.tcl flow/clock_regions.tcl flow/port_registers.tcl flow/input_hold.tcl flow/openroad.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_OUT)/logs/5_cts.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/5_cts.log; exit 1)

# ROUTING AND FILL
$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/5_cts.odb flow/route.tcl flow/input_hold.tcl flow/openroad.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/route.tcl > $(FLOW_OUT)/logs/6_route.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/6_route.log; exit 1)

# ECO ON THE ROUTED DATABASE
$(FLOW_OUT)/7_eco.odb: $(FLOW_OUT)/6_route.odb flow/eco.tcl flow/input_hold.tcl flow/openroad.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_OUT)/logs/7_eco.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/7_eco.log; exit 1)

# FINAL VIEWS
# The GDS is streamed by KLayout inside the final step, from the DEF and the kit's cell layouts.
$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.gds &: $(FLOW_OUT)/7_eco.odb \
  flow/final.tcl flow/pin_stubs.tcl flow/stream.py flow/openroad.tcl $(FLOW_SDC) $(FLOW_COMMON)
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/final.tcl > $(FLOW_OUT)/logs/8_final.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/8_final.log; exit 1)

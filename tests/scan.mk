SCAN_DATABASE ?= $(FLOW_OUT)/4_place.odb

.PHONY: scan-shift scan-shift-fails

scan-shift: $(SCAN_DATABASE)
	SCAN_DATABASE=$(SCAN_DATABASE) scripts/scan_shift.sh

# The check must refuse a netlist in which chain 3 skips one of its flops.
scan-shift-fails: $(SCAN_DATABASE)
	! SCAN_DATABASE=$(SCAN_DATABASE) SCAN_DIR=build/scan/fails SCAN_BREAK_CHAIN=3 scripts/scan_shift.sh
	grep -q "^SCAN chain 3 on clk, length [0-9]*: FAIL" build/scan/fails/run.log
	! grep -v "^SCAN chain 3 " build/scan/fails/run.log | grep -q "^SCAN chain .*FAIL"

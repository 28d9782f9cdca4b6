# Scan chain flush simulation, on the placed database unless NETLIST names
# another netlist or database

NETLIST ?= $(BUILD)/3_place.odb
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
ifeq ($(DESIGN),nlc_coder)
SCAN_OUT := build/scan
else
SCAN_OUT := build/scan/$(DESIGN)
endif

.PHONY: scan-flush scan-flush-negative

scan-flush: $(NETLIST)
	scripts/scan_flush --design $(DESIGN) --netlist $(NETLIST) --report $(SCAN_REPORT) --out $(SCAN_OUT)/flush

# Copies of the netlist with chain 3 cut and with two flops of chains 0 and 6
# swapped must both fail
scan-flush-negative: $(NETLIST)
	scripts/scan_flush_negative.py --design $(DESIGN) --netlist $(NETLIST) --report $(SCAN_REPORT) --out $(SCAN_OUT)/negative

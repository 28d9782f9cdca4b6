# Scan chain flush simulation, on the placed database unless NETLIST names
# another netlist or database

NETLIST ?= build/nlc_coder/3_place.odb
SCAN_REPORT ?= build/nlc_coder/reports/scan_chains.rpt

.PHONY: scan-flush scan-flush-negative

scan-flush: $(NETLIST)
	scripts/scan_flush --netlist $(NETLIST) --report $(SCAN_REPORT) --out build/scan/flush

# Copies of the netlist with chain 3 cut and with two flops of chains 0 and 6
# swapped must both fail
scan-flush-negative: $(NETLIST)
	scripts/scan_flush_negative.py --netlist $(NETLIST) --report $(SCAN_REPORT) --out build/scan/negative

# sky130 reference synthesis, port-table and reset checks

SKY130_NETLIST = build/sky130/nlc_coder.v
IHP_NETLIST ?= build/nlc_coder/1_synth.v

.PHONY: sky130 sky130-workload check-port-table check-port-table-negative reset-sim reset-sim-negative

sky130: $(SKY130_NETLIST)
	cat build/sky130/summary.rpt

$(SKY130_NETLIST): flow/sky130/synth.tcl $(wildcard rtl/*.v rtl/sky130/*.v)
	mkdir -p build/sky130
	TMPDIR=/tmp yosys -q -l build/sky130/synth.log -c flow/sky130/synth.tcl || { rm -f $@; exit 1; }
	test -s build/sky130/summary.rpt

sky130-workload: $(SKY130_NETLIST)
	scripts/sky130_workload --netlist $(SKY130_NETLIST)

check-port-table: $(IHP_NETLIST) $(SKY130_NETLIST)
	scripts/check_port_table.py --ihp $(IHP_NETLIST) --sky130 $(SKY130_NETLIST)

# Copies of the IHP netlist with one fault each must fail the check
check-port-table-negative: $(IHP_NETLIST)
	scripts/check_port_table_negative.py --ihp $(IHP_NETLIST) --out build/checks/port_table

reset-sim:
	scripts/reset_sim --out build/checks/reset_sim

# A build copy of the RTL whose reset synchronizer keeps its output flop
# out of reset must fail the reset simulation
reset-sim-negative:
	rm -rf build/checks/reset_negative
	mkdir -p build/checks/reset_negative
	cp -r rtl build/checks/reset_negative/rtl
	patch -s -p1 -d build/checks/reset_negative <tests/cases/reset_sim_no_sync_reset.patch
	status=0; scripts/reset_sim --rtl build/checks/reset_negative/rtl --out build/checks/reset_negative \
	    --scenario core >build/checks/reset_negative/result.log || status=$$?; \
	cat build/checks/reset_negative/result.log; \
	test $$status -eq 1 && grep -q "^RESET_SIM ERROR: pix_ready is x" build/checks/reset_negative/result.log
	@echo "reset-sim-negative: PASS (the patched RTL fails)"

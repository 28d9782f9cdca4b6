# sky130 reference synthesis and bench, port-table and reset checks

DESIGN ?= nlc_coder
FLOW ?= flow/$(DESIGN)

# Files of each level
# nlc_coder keeps the places it was released with. A derivative gets its own
# port table, bench description and report folders.
SKY130_TOP := $(if $(filter nlc_coder,$(DESIGN)),nlc_coder,nlc_coder_l3)
ifeq ($(DESIGN),nlc_coder)
PORT_TABLE := flow/port_table.tsv
BENCH_DESIGN := design.json
SKY130_REPORTS := build/sky130
CHECK_OUT := build/checks
else ifeq ($(DESIGN),nlc_coder_l3_eco1)
# Revision 2 keeps the base's memories and clock gates.
PORT_TABLE := flow/nlc_coder_l3/port_table.tsv
BENCH_DESIGN := designs/$(DESIGN).json
SKY130_REPORTS := build/sky130/$(DESIGN)
CHECK_OUT := build/checks/$(DESIGN)
else
PORT_TABLE := $(FLOW)/port_table.tsv
BENCH_DESIGN := designs/$(DESIGN).json
SKY130_REPORTS := build/sky130/$(DESIGN)
CHECK_OUT := build/checks/$(DESIGN)
endif

SKY130_NETLIST = build/sky130/$(DESIGN).v
IHP_NETLIST ?= build/$(DESIGN)/1_synth.v

.PHONY: sky130 sky130-workload sky130-bench check-port-table check-port-table-negative reset-sim reset-sim-negative

sky130: $(SKY130_NETLIST)
	cat $(SKY130_REPORTS)/summary.rpt

$(SKY130_NETLIST): flow/sky130/synth.tcl $(FLOW)/setup.tcl $(wildcard rtl/*.v rtl/sky130/*.v rtl/l3/$(SKY130_TOP).v) \
		$(if $(filter nlc_coder_l3_eco1,$(DESIGN)),build/nlc_coder_l3_eco1/src/applied)
	mkdir -p $(SKY130_REPORTS)
	FLOW_SETUP=$(FLOW)/setup.tcl TMPDIR=/tmp yosys -q -l $(SKY130_REPORTS)/synth.log -c flow/sky130/synth.tcl || { rm -f $@; exit 1; }
	test -s $(SKY130_REPORTS)/summary.rpt

sky130-workload: $(SKY130_NETLIST)
	scripts/sky130_workload --netlist $(SKY130_NETLIST) --design $(BENCH_DESIGN) --out $(SKY130_REPORTS)/workload

# Bench runs on the RTL with the sky130 wrappers and the kit's SRAM model
SKY130_BENCH_TESTS ?= downlink
SKY130_BENCH_OUT ?= $(SKY130_REPORTS)/bench
sky130-bench: $(if $(filter nlc_coder_l3_eco1,$(DESIGN)),build/nlc_coder_l3_eco1/src/applied)
	scripts/sky130_bench --design $(BENCH_DESIGN) --out $(SKY130_BENCH_OUT) $(foreach test,$(SKY130_BENCH_TESTS),--test $(test))

check-port-table: $(IHP_NETLIST) $(SKY130_NETLIST)
	scripts/check_port_table.py --table $(PORT_TABLE) --top $(SKY130_TOP) --ihp $(IHP_NETLIST) --sky130 $(SKY130_NETLIST)

# Copies of the IHP netlist with one fault each must fail the check
check-port-table-negative: $(IHP_NETLIST)
	scripts/check_port_table_negative.py --table $(PORT_TABLE) --top $(SKY130_TOP) --ihp $(IHP_NETLIST) --out $(CHECK_OUT)/port_table

reset-sim:
	scripts/reset_sim --design $(DESIGN) --out $(CHECK_OUT)/reset_sim

# A build copy of the RTL whose reset synchronizer keeps its output flop
# out of reset must fail the reset simulation
reset-sim-negative:
	rm -rf $(CHECK_OUT)/reset_negative
	mkdir -p $(CHECK_OUT)/reset_negative
	cp -r rtl $(CHECK_OUT)/reset_negative/rtl
	patch -s -p1 -d $(CHECK_OUT)/reset_negative <tests/cases/reset_sim_no_sync_reset.patch
	status=0; scripts/reset_sim --design $(DESIGN) --rtl $(CHECK_OUT)/reset_negative/rtl --out $(CHECK_OUT)/reset_negative \
	    --scenario core >$(CHECK_OUT)/reset_negative/result.log || status=$$?; \
	cat $(CHECK_OUT)/reset_negative/result.log; \
	test $$status -eq 1 && grep -q "^RESET_SIM ERROR: pix_ready is x" $(CHECK_OUT)/reset_negative/result.log
	@echo "reset-sim-negative: PASS (the patched RTL fails)"

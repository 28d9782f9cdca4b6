# Seine-NLC coder, IHP SG13G2 flow
#
# Each stage keeps a stamp with the content hash of its inputs, so a stage is
# redone when an input's content changes and not when only its date does.

DESIGN := nlc_coder
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS := 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -q

# Stage inputs
RTL := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/ihp/*.v))
SETUP := flow/nlc_coder/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
SDC := $(sort $(wildcard constraints/$(DESIGN)_*.sdc))
SYNTH_IN := $(RTL) $(SETUP) flow/nlc_coder/synth.tcl flow/nlc_coder/abc.script flow/nlc_coder/scan_map.v
FLOORPLAN_IN := $(BUILD)/1_synth.v $(BUILD)/1_synth_area.tcl $(SETUP) $(SDC) \
	flow/nlc_coder/floorplan.tcl flow/nlc_coder/pdn.tcl flow/nlc_coder/pins.tcl
PLACE_IN := $(BUILD)/2_floorplan.odb $(SETUP) $(SDC) flow/nlc_coder/place.tcl flow/nlc_coder/scan.tcl flow/nlc_coder/pins.tcl
CTS_IN := $(BUILD)/3_place.odb $(SETUP) $(SDC) flow/nlc_coder/cts.tcl flow/nlc_coder/report.tcl
ROUTE_IN := $(BUILD)/4_cts.odb $(SETUP) $(SDC) flow/nlc_coder/route.tcl flow/nlc_coder/report.tcl flow/nlc_coder/detail_route.tcl
# The timing ECO runs between routing and the final database; ECO=0 leaves it out.
ECO := 1
ifeq ($(ECO),1)
ROUTED := $(BUILD)/5_eco.odb
else
ROUTED := $(BUILD)/5_route.odb
endif
ECO_IN := $(BUILD)/5_route.odb $(SETUP) $(SDC) flow/nlc_coder/extract.tcl flow/nlc_coder/eco.tcl flow/nlc_coder/eco_route.tcl flow/nlc_coder/report.tcl flow/nlc_coder/names.tcl flow/nlc_coder/detail_route.tcl
FINAL_IN := $(ROUTED) $(SETUP) $(SDC) flow/nlc_coder/final.tcl flow/nlc_coder/report.tcl flow/nlc_coder/names.tcl

# Runs a stage, logging it and its wall time
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
		tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: all synth floorplan place cts route final gds views signoff check early model-test bench function picture ci clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

include flow/nlc_coder/views.mk

FORCE:

$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ $(SYNTH_IN)
$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(FLOORPLAN_IN)
$(STAMPS)/place: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(PLACE_IN)
$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(CTS_IN)
$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(ROUTE_IN)
$(STAMPS)/eco: $(BUILD)/5_route.odb FORCE
	@scripts/stamp.sh $@ $(ECO_IN)
$(STAMPS)/final: $(ROUTED) FORCE
	@scripts/stamp.sh $@ $(FINAL_IN)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,$(YOSYS) -c flow/nlc_coder/synth.tcl)
	@cat $(BUILD)/reports/synth_summary.rpt

$(BUILD)/1_synth_area.tcl: $(BUILD)/1_synth.v

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) flow/nlc_coder/floorplan.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,3_place,$(OPENROAD) flow/nlc_coder/place.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run_stage,4_cts,$(OPENROAD) flow/nlc_coder/cts.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run_stage,5_route,$(OPENROAD) flow/nlc_coder/route.tcl)

# Each detailed route attempt of the ECO starts a new session. One that exits
# with 3 has listed the nets of pins without access point, and the next
# attempt routes them afresh.
$(BUILD)/5_eco.odb: $(STAMPS)/eco
	$(call run_stage,5_extract,$(OPENROAD) flow/nlc_coder/extract.tcl)
	$(call run_stage,5_eco,$(OPENROAD) flow/nlc_coder/eco.tcl)
	$(call run_stage,5_eco_route,(for attempt in 1 2 3; do $(OPENROAD) flow/nlc_coder/eco_route.tcl; status=$$?; if [ $$status -ne 3 ]; then exit $$status; fi; done; exit 3))

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_stage,6_final,ROUTED_DATABASE=$(ROUTED) $(OPENROAD) flow/nlc_coder/final.tcl)

# GDS, streamed from the final DEF with the kit's layer map and the cells'
# and SRAMs' own layouts. KLayout finds the LEF files relative to the DEF's
# folder, so its technology file is written there.
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(KIT_SRAM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(KIT_SRAM)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
KIT_GDS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
	$(KIT_SRAM)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(KIT_SRAM)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
# Bit-cell kit cells that the SRAM layouts leave empty
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/klayout.lyt: $(KIT_PLATFORM)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEF) --reference-dir $(BUILD) --map-files $(KIT_PLATFORM)/sg13g2.map

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(BUILD)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(KIT_PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py)

# clk_core insertion delay of the final database
insertion: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay.log

# The sign-off command on the final layout, and the project's own checks
# while it runs. Every check runs, and the target fails at the end if any of
# them failed.
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_THREADS := 8
CHECKS := build/checks
signoff: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS) $(CHECKS)
	@failed=; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) --record > $(LOGS)/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	$(OPENROAD) scripts/insertion_delay.tcl > $(LOGS)/insertion_delay.log 2>&1 || failed="$$failed insertion_delay"; \
	tail -n 1 $(LOGS)/insertion_delay.log; \
	$(OPENROAD) scripts/check_placed.tcl > $(LOGS)/check_placed.log 2>&1 || failed="$$failed check_placed"; \
	tail -n 1 $(LOGS)/check_placed.log; \
	scripts/reset_sim --netlist $(BUILD)/6_final.v --out $(CHECKS)/reset_sim_final > $(LOGS)/reset_sim.log 2>&1 || failed="$$failed reset_sim"; \
	tail -n 1 $(LOGS)/reset_sim.log; \
	$(MAKE) -s -f flow/sky130/sky130.mk check-port-table IHP_NETLIST=$(BUILD)/6_final.v > $(LOGS)/check_port_table.log 2>&1 || failed="$$failed check_port_table"; \
	tail -n 1 $(LOGS)/check_port_table.log; \
	$(MAKE) -s -f flow/sky130/sky130.mk sky130-workload > $(LOGS)/sky130_workload.log 2>&1 || failed="$$failed sky130_workload"; \
	tail -n 1 $(LOGS)/sky130_workload.log; \
	scripts/scan_flush --netlist $(BUILD)/6_final.v --report $(BUILD)/reports/scan_chains.rpt \
		--out $(CHECKS)/scan_flush_final > $(LOGS)/scan_flush.log 2>&1 || failed="$$failed scan_flush"; \
	tail -n 1 $(LOGS)/scan_flush.log; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -n 1 $(LOGS)/signoff.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Floorplan, scan and settings check of the placed design
check: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(LOGS)/check_placed.log

# Constraints and taps of the placed design, by the sign-off command
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

# Reference model tests
model-test:
	python3 model/test_model.py

# Design files, testbench, coverage and mutants, by the sign-off command
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Pictures of the placed and the routed design
picture: $(BUILD)/3_place.odb
	python3 scripts/layout_picture.py $(BUILD)/3_place.def $(BUILD)/3_place.png

picture_routed: $(BUILD)/6_final.odb
	python3 scripts/layout_picture.py $(BUILD)/6_final.def $(BUILD)/6_final.png

# What runs on every landing
ci: model-test function check early check-port-table check-port-table-negative reset-sim reset-sim-negative
	@echo "ci: 8 passed, 0 failed"

include flow/sky130/sky130.mk
include flow/nlc_coder/scan_flush.mk

clean:
	rm -rf $(BUILD)

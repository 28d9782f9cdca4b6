# Seine-NLC coder, IHP SG13G2 flow
#
# Each stage keeps a stamp with the content hash of its inputs, so a stage is
# redone when an input's content changes and not when only its date does.

DESIGN := nlc_coder
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS := 4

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
	flow/nlc_coder/floorplan.tcl flow/nlc_coder/pdn.tcl
PLACE_IN := $(BUILD)/2_floorplan.odb $(SETUP) $(SDC) flow/nlc_coder/place.tcl flow/nlc_coder/scan.tcl
CTS_IN := $(BUILD)/3_place.odb $(SETUP) $(SDC) flow/nlc_coder/cts.tcl
ROUTE_IN := $(BUILD)/4_cts.odb $(SETUP) $(SDC) flow/nlc_coder/route.tcl
FINAL_IN := $(BUILD)/5_route.odb $(SETUP) $(SDC) flow/nlc_coder/final.tcl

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

.PHONY: all synth floorplan place cts route final check early model-test bench function picture ci clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb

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
$(STAMPS)/final: $(BUILD)/5_route.odb FORCE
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

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_stage,6_final,$(OPENROAD) flow/nlc_coder/final.tcl)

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

# Picture of the placed design
picture: $(BUILD)/3_place.odb
	python3 scripts/layout_picture.py $(BUILD)/3_place.def $(BUILD)/3_place.png

# What runs on every landing
ci: model-test function check early check-port-table check-port-table-negative reset-sim reset-sim-negative

include flow/sky130/sky130.mk

clean:
	rm -rf $(BUILD)

# Seine-NLC coder, IHP SG13G2 flow
#
# Each stage keeps a stamp with the content hash of its inputs, so a stage is
# redone when an input's content changes and not when only its date does.
# DESIGN picks the block: nlc_coder (two lanes) or nlc_coder_l3 (three lanes).
# The stage scripts of each block are in flow/DESIGN, and the helper scripts
# that both blocks share in flow/nlc_coder.

DESIGN ?= nlc_coder
FLOW := flow/$(DESIGN)
SHARED := flow/nlc_coder
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

OPENROAD = openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -q

# Block sources, and the threads of every OpenROAD stage, which the results
# depend on
ifeq ($(DESIGN),nlc_coder)
THREADS := 8
TOP_RTL :=
SDC := constraints/nlc_coder_common.sdc constraints/nlc_coder_crossings.sdc \
	constraints/nlc_coder_func.sdc constraints/nlc_coder_shift.sdc
PLACE_MORE :=
ECO_MORE :=
DIODES := $(FLOW)/macro_diodes.tcl
else ifeq ($(DESIGN),nlc_coder_l3)
THREADS := 12
TOP_RTL := rtl/l3/nlc_coder_l3.v
SDC := constraints/nlc_coder_common.sdc constraints/nlc_coder_func.sdc \
	constraints/nlc_coder_l3_crossings.sdc constraints/nlc_coder_shift.sdc
PLACE_MORE := $(FLOW)/regions.tcl $(FLOW)/spares.tcl
ECO_MORE := $(FLOW)/eco_check.py
else ifeq ($(DESIGN),nlc_coder_l3_eco1)
# Revision 2 of nlc_coder_l3: the patched RTL's synthesis and the change on
# the base's routed database, with the base's synthesis and final scripts
THREADS := 12
TOP_RTL := rtl/l3/nlc_coder_l3.v
SDC := constraints/nlc_coder_common.sdc constraints/nlc_coder_func.sdc \
	constraints/nlc_coder_l3_eco1_crossings.sdc constraints/nlc_coder_shift.sdc
BASE_BUILD := build/nlc_coder_l3
STAGE_ENV := FLOW_SETUP=$(FLOW)/setup.tcl
SYNTH_SCRIPT := flow/nlc_coder_l3/synth.tcl
FINAL_SCRIPT := flow/nlc_coder_l3/final.tcl
VIEW_SCAN_REPORT := $(BASE_BUILD)/reports/scan_chains.rpt
else
$(error DESIGN is nlc_coder, nlc_coder_l3 or nlc_coder_l3_eco1)
endif

# Stage inputs
TOP := $(if $(filter nlc_coder,$(DESIGN)),nlc_coder,nlc_coder_l3)
STAGE_ENV ?=
SYNTH_SCRIPT ?= $(FLOW)/synth.tcl
FINAL_SCRIPT ?= $(FLOW)/final.tcl
RTL := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/ihp/*.v)) $(TOP_RTL)
SETUP := $(FLOW)/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
SYNTH_IN := $(RTL) $(SETUP) $(FLOW)/synth.tcl $(SHARED)/abc.script $(SHARED)/scan_map.v
ifeq ($(DESIGN),nlc_coder_l3_eco1)
SETUP += flow/nlc_coder_l3/setup.tcl
SYNTH_IN = $(ECO_SOURCE_IN) $(SETUP) $(SYNTH_SCRIPT) $(SHARED)/abc.script $(SHARED)/scan_map.v
endif
FLOORPLAN_IN := $(BUILD)/1_synth.v $(BUILD)/1_synth_area.tcl $(SETUP) $(SDC) \
	$(FLOW)/floorplan.tcl $(SHARED)/pdn.tcl $(FLOW)/pins.tcl
PLACE_IN := $(BUILD)/2_floorplan.odb $(SETUP) $(SDC) $(FLOW)/place.tcl $(SHARED)/scan.tcl $(FLOW)/pins.tcl $(PLACE_MORE)
CTS_IN := $(BUILD)/3_place.odb $(SETUP) $(SDC) $(FLOW)/cts.tcl $(SHARED)/report.tcl
ROUTE_IN := $(BUILD)/4_cts.odb $(SETUP) $(SDC) $(FLOW)/route.tcl $(SHARED)/report.tcl $(SHARED)/detail_route.tcl $(DIODES)
# The timing ECO runs between routing and the final database; ECO=0 leaves it out.
ECO := 1
ifeq ($(ECO),1)
ROUTED := $(BUILD)/5_eco.odb
else
ROUTED := $(BUILD)/5_route.odb
endif
ECO_IN := $(BUILD)/5_route.odb $(SETUP) $(SDC) $(FLOW)/extract.tcl $(FLOW)/eco.tcl $(FLOW)/eco_route.tcl $(SHARED)/report.tcl $(SHARED)/names.tcl $(SHARED)/detail_route.tcl $(ECO_MORE) $(DIODES)
FINAL_IN := $(ROUTED) $(SETUP) $(SDC) $(FINAL_SCRIPT) $(SHARED)/report.tcl $(SHARED)/names.tcl
# Revision 2: the plan reads the base's routed database and the patched
# synthesis, and the change takes the timing ECO's route step and check
CHANGE_IN := $(BASE_BUILD)/6_final.odb $(BUILD)/1_synth.v $(SETUP) $(FLOW)/change_plan.py $(FLOW)/change.tcl $(FLOW)/antenna.tcl \
	flow/nlc_coder_l3/eco_route.tcl flow/nlc_coder_l3/eco_check.py $(SHARED)/detail_route.tcl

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

.PHONY: all synth floorplan place cts route final gds views signoff insertion insertion-cts check early model-test bench function picture picture_routed ci ci-level clean FORCE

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

# Revision 2 of nlc_coder_l3: the patch in eco/ applied to a copy of the
# RTL, bench, model and cases
ECO_PATCH := eco/nlc_coder_l3_eco1.patch
ECO_SOURCE := build/nlc_coder_l3_eco1/src
ECO_SOURCE_IN := $(ECO_PATCH) $(sort $(wildcard rtl/*.v rtl/*/*.v tb/* model/*.py tests/*.py tests/cases/*.* tests/cases/*/*.*))

.PHONY: eco1-source
eco1-source: $(ECO_SOURCE)/applied

build/nlc_coder_l3_eco1/stamps/source: FORCE
	@scripts/stamp.sh $@ $(ECO_SOURCE_IN)

$(ECO_SOURCE)/applied: build/nlc_coder_l3_eco1/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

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

# Spare cells of nlc_coder_l3: after each stage from detailed placement on,
# every spare must still be where detailed placement put it, before the next
# stage starts
ifeq ($(DESIGN),nlc_coder_l3)
SPARE_LIST := $(BUILD)/spares_placed.tsv
SPARE_STAGES := 3_place 4_cts 5_route 5_eco 6_final
$(STAMPS)/cts: | $(BUILD)/spares/3_place.ok
$(STAMPS)/route: | $(BUILD)/spares/4_cts.ok
$(STAMPS)/eco: | $(BUILD)/spares/5_route.ok
$(STAMPS)/final: | $(BUILD)/spares/5_eco.ok
$(BUILD)/6_final.gds: | $(BUILD)/spares/6_final.ok
else ifeq ($(DESIGN),nlc_coder_l3_eco1)
SPARE_LIST := $(BASE_BUILD)/spares_placed.tsv
SPARE_STAGES := 5_eco 6_final
$(STAMPS)/final: | $(BUILD)/spares/5_eco.ok
$(BUILD)/6_final.gds: | $(BUILD)/spares/6_final.ok
endif

.PHONY: spares spare-report check-spares-negative
spares: $(foreach stage,$(SPARE_STAGES),$(BUILD)/spares/$(stage).ok)

# Kinds, clocks, places and use of the spares, and their distance to the
# logic of revision 2, on the latest database (SPARE_ODB to choose another)
SPARE_ODB ?= $(lastword $(wildcard $(BUILD)/3_place.odb $(BUILD)/6_final.odb))
spare-report:
	@mkdir -p $(BUILD)/reports
	openroad -python -no_init -exit scripts/spare_report.py $(SPARE_ODB) $(BUILD)/reports/spares.rpt

$(BUILD)/spares/%.ok: $(BUILD)/%.odb scripts/check_spares.tcl
	@mkdir -p $(dir $@)
	@SPARES_ODB=$< SPARES_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl > $(BUILD)/spares/$*.log 2>&1 \
		|| { tail -n 22 $(BUILD)/spares/$*.log; exit 1; }
	@tail -n 1 $(BUILD)/spares/$*.log
	@touch $@

# A list with one spare moved by a site and one renamed must fail the check
check-spares-negative: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/spares
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 2 {$$3 += 480} NR == 3 {$$1 = $$1 "_gone"} {print}' $(SPARE_LIST) > $(BUILD)/spares/doctored.tsv
	status=0; SPARES_ODB=$(BUILD)/3_place.odb SPARES_LIST=$(BUILD)/spares/doctored.tsv $(OPENROAD) scripts/check_spares.tcl \
		> $(BUILD)/spares/negative.log 2>&1 || status=$$?; \
	grep "^check_spares" $(BUILD)/spares/negative.log; \
	test $$status -eq 1 && grep -q "moved from" $(BUILD)/spares/negative.log && grep -q "_gone is gone" $(BUILD)/spares/negative.log \
		&& grep -q "is not in the list" $(BUILD)/spares/negative.log
	@echo "check-spares-negative: PASS (the doctored list fails)"

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,$(STAGE_ENV) $(YOSYS) -c $(SYNTH_SCRIPT))
	@cat $(BUILD)/reports/synth_summary.rpt

ifneq ($(DESIGN),nlc_coder_l3_eco1)

$(BUILD)/1_synth_area.tcl: $(BUILD)/1_synth.v

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW)/floorplan.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,3_place,$(OPENROAD) $(FLOW)/place.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run_stage,4_cts,$(OPENROAD) $(FLOW)/cts.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run_stage,5_route,$(OPENROAD) $(FLOW)/route.tcl)

# Each detailed route attempt of the ECO starts a new session. One that exits
# with 3 has listed the nets of pins without access point, and the next
# attempt routes them afresh.
$(BUILD)/5_eco.odb: $(STAMPS)/eco
	$(call run_stage,5_extract,$(OPENROAD) $(FLOW)/extract.tcl)
	$(call run_stage,5_eco,$(OPENROAD) $(FLOW)/eco.tcl)
	$(call run_stage,5_eco_route,(for attempt in 1 2 3; do $(OPENROAD) $(FLOW)/eco_route.tcl; status=$$?; if [ $$status -ne 3 ]; then exit $$status; fi; done; exit 3))
ifneq ($(ECO_MORE),)
	$(call run_stage,5_eco_check,(ECO_BEFORE=$(BUILD)/5_route.odb ECO_AFTER=$@ ECO_ROUTED=$(BUILD)/eco_routed_nets.txt openroad -python -no_init -exit $(FLOW)/eco_check.py || (rm -f $@; exit 1)))
endif

else
# Revision 2: the patched copy is synthesized, the base is built where
# needed, and the change runs on the base's routed database. Its route is
# the timing ECO's, with the same retries and the same check on every net
# that it did not route afresh.
.PHONY: base
base:
	$(MAKE) --no-print-directory DESIGN=nlc_coder_l3 gds

$(BUILD)/1_synth.v: | $(ECO_SOURCE)/applied

$(STAMPS)/change: $(BUILD)/1_synth.v base FORCE
	@scripts/stamp.sh $@ $(CHANGE_IN)

CHANGE_PLAN_ENV = CHANGE_BASE=$(BASE_BUILD)/6_final.odb CHANGE_NETLIST=$(BUILD)/1_synth.v \
	CHANGE_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	CHANGE_MACRO_LIBERTY="$(KIT_SRAM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $(KIT_SRAM)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib" \
	CHANGE_WORK=$(BUILD)/change CHANGE_EDITS=$(BUILD)/change_edits.tcl CHANGE_REPORT=$(BUILD)/reports/change_plan.rpt

$(BUILD)/5_eco.odb: $(STAMPS)/change
	@mkdir -p $(BUILD)/reports
	$(call run_stage,5_change_plan,$(CHANGE_PLAN_ENV) openroad -python -no_init -exit $(FLOW)/change_plan.py)
	@cat $(BUILD)/reports/change_plan.rpt | head -20
	$(call run_stage,5_change,$(OPENROAD) $(FLOW)/change.tcl)
	$(call run_stage,5_eco_route,(for attempt in 1 2 3; do $(STAGE_ENV) $(OPENROAD) flow/nlc_coder_l3/eco_route.tcl; status=$$?; if [ $$status -ne 3 ]; then exit $$status; fi; done; exit 3))
	$(call run_stage,5_antenna,$(OPENROAD) $(FLOW)/antenna.tcl)
	$(call run_stage,5_eco_check,(ECO_BEFORE=$(BASE_BUILD)/6_final.odb ECO_AFTER=$@ ECO_ROUTED=$(BUILD)/eco_routed_nets.txt openroad -python -no_init -exit flow/nlc_coder_l3/eco_check.py || (rm -f $@; exit 1)))

# The plan's own comparison must fail when two of its connections trade nets
.PHONY: change-plan-negative
change-plan-negative: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/negative
	status=0; $(CHANGE_PLAN_ENV) CHANGE_WORK=$(BUILD)/negative CHANGE_EDITS=$(BUILD)/negative/edits.tcl \
		CHANGE_REPORT=$(BUILD)/negative/plan.rpt CHANGE_NEGATIVE=1 openroad -python -no_init -exit $(FLOW)/change_plan.py \
		> $(BUILD)/negative/plan.log 2>&1 || status=$$?; \
	grep "^change_plan: \(negative\|FAIL\)" $(BUILD)/negative/plan.log; \
	test $$status -eq 1 && grep -q "differs from the patched synthesis" $(BUILD)/negative/plan.log
	@echo "change-plan-negative: PASS (the doctored plan fails)"
endif

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_stage,6_final,ROUTED_DATABASE=$(ROUTED) $(STAGE_ENV) $(OPENROAD) $(FINAL_SCRIPT))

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
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) \
		-rd in_def=$(BUILD)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(KIT_PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py)

# clk_core insertion delay of the final database, extracted, and of the
# tree stage's database with estimated wires
CHECK_SETUP := FLOW_SETUP=$(FLOW)/setup.tcl
insertion: $(BUILD)/6_final.odb
	$(CHECK_SETUP) $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay.log

insertion-cts: $(BUILD)/4_cts.odb
	$(CHECK_SETUP) INSERTION_ODB=$(BUILD)/4_cts.odb INSERTION_PARASITICS=estimated \
		$(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay_cts.log

# The sign-off command on the final layout, and the project's own checks
# while it runs. Every check runs, and the target fails at the end if any of
# them failed.
SIGNOFF_OUT := build/signoff/$(DESIGN)
# A revision keeps the base's chains and placement, as its [frozen] check
# shows, so its placement check reads the base's placed database. On the
# final database the check's utilization bar, which holds before the tree,
# does not apply.
SCAN_REPORT := $(if $(BASE_BUILD),$(BASE_BUILD),$(BUILD))/reports/scan_chains.rpt
CHECK_PLACED_ODB := $(if $(BASE_BUILD),CHECK_ODB=$(BASE_BUILD)/3_place.odb)
SIGNOFF_THREADS := 8
ifeq ($(DESIGN),nlc_coder)
CHECKS := build/checks
else
CHECKS := build/checks/$(DESIGN)
endif
signoff: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS) $(CHECKS)
	@failed=; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) --record > $(LOGS)/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	$(MAKE) -s antenna-gds DESIGN=$(DESIGN) > $(LOGS)/antenna_gds_check.log 2>&1 || failed="$$failed antenna_gds"; \
	tail -n 1 $(LOGS)/antenna_gds_check.log; \
	$(CHECK_SETUP) $(OPENROAD) scripts/insertion_delay.tcl > $(LOGS)/insertion_delay.log 2>&1 || failed="$$failed insertion_delay"; \
	tail -n 1 $(LOGS)/insertion_delay.log; \
	$(CHECK_SETUP) $(CHECK_PLACED_ODB) $(OPENROAD) scripts/check_placed.tcl > $(LOGS)/check_placed.log 2>&1 || failed="$$failed check_placed"; \
	tail -n 1 $(LOGS)/check_placed.log; \
	if [ -n "$(SPARE_LIST)" ]; then \
		SPARES_ODB=$(BUILD)/6_final.odb SPARES_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/check_spares.log 2>&1 || failed="$$failed check_spares"; \
		tail -n 1 $(LOGS)/check_spares.log; \
		openroad -python -no_init -exit scripts/spare_report.py $(BUILD)/6_final.odb $(BUILD)/reports/spares.rpt > $(LOGS)/spare_report.log 2>&1 || failed="$$failed spare_report"; \
		tail -n 1 $(LOGS)/spare_report.log; \
	fi; \
	scripts/reset_sim --design $(TOP) --netlist $(BUILD)/6_final.v --out $(CHECKS)/reset_sim_final > $(LOGS)/reset_sim.log 2>&1 || failed="$$failed reset_sim"; \
	tail -n 1 $(LOGS)/reset_sim.log; \
	$(MAKE) -s -f flow/sky130/sky130.mk check-port-table DESIGN=$(DESIGN) IHP_NETLIST=$(BUILD)/6_final.v > $(LOGS)/check_port_table.log 2>&1 || failed="$$failed check_port_table"; \
	tail -n 1 $(LOGS)/check_port_table.log; \
	$(MAKE) -s -f flow/sky130/sky130.mk sky130-workload DESIGN=$(DESIGN) > $(LOGS)/sky130_workload.log 2>&1 || failed="$$failed sky130_workload"; \
	tail -n 1 $(LOGS)/sky130_workload.log; \
	scripts/scan_flush --design $(TOP) --netlist $(BUILD)/6_final.v --report $(SCAN_REPORT) \
		--out $(CHECKS)/scan_flush_final > $(LOGS)/scan_flush.log 2>&1 || failed="$$failed scan_flush"; \
	tail -n 1 $(LOGS)/scan_flush.log; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -n 1 $(LOGS)/signoff.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Antenna ratios on the GDS, with the SRAMs' own wire and gates, which
# check_antennas does not see. The kit's deck is copied with two changes: a
# diode or driver counts only on the layers from the one that joins it to
# the net up, and every net is held to the ratio without a diode. Metal
# ratios over 200 and up to 220 are listed and stand, the margin that the
# sign-off command's closing notes give for this deck.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4
build/antenna/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "strict.drc: the kit's deck did not take the four edits"; rm -f $@; exit 1; }

.PHONY: antenna-gds antenna-gds-negative
antenna-gds: $(BUILD)/6_final.gds build/antenna/strict.drc
	@mkdir -p $(BUILD)/antenna $(BUILD)/reports
	rm -f $(BUILD)/antenna/antenna.lyrdb $(BUILD)/reports/antenna_gds.rpt
	klayout -b -r build/antenna/strict.drc -rd input=$(BUILD)/6_final.gds -rd topcell=$(TOP) \
		-rd report=$(abspath $(BUILD))/antenna/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(LOGS)/antenna_gds.log 2>&1 \
		|| { tail -n 20 $(LOGS)/antenna_gds.log; exit 1; }
	openroad -python -no_init -exit scripts/antenna_markers.py $(BUILD)/antenna/antenna.lyrdb \
		--report $(BUILD)/reports/antenna_gds.rpt --odb $(BUILD)/6_final.odb

# The check must fail on a gate that a long Metal2 wire joins to its driver
# only through Metal4, and pass once a diode on Metal1 serves the gate
antenna-gds-negative: build/antenna/strict.drc
	rm -rf build/antenna/negative
	python3 scripts/antenna_case.py --out build/antenna/negative
	for case in bad good; do \
		klayout -b -r build/antenna/strict.drc -rd input=build/antenna/negative/$$case.gds -rd topcell=antenna_case \
			-rd report=$(CURDIR)/build/antenna/negative/$$case.lyrdb -rd threads=1 > build/antenna/negative/$$case.log 2>&1 || exit 1; \
	done
	status=0; python3 scripts/antenna_markers.py build/antenna/negative/bad.lyrdb \
		--report build/antenna/negative/bad.rpt || status=$$?; \
		test $$status -eq 1 && grep -q "^Ant.b_Metal.* fail" build/antenna/negative/bad.rpt
	python3 scripts/antenna_markers.py build/antenna/negative/good.lyrdb --report build/antenna/negative/good.rpt
	@echo "antenna-gds-negative: PASS (the bad case fails, the case with its diode passes)"

# Floorplan, scan and settings check of the placed design
check: $(BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	$(CHECK_SETUP) $(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(LOGS)/check_placed.log

# Constraints and taps of the placed design, by the sign-off command
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

# Reference model tests at the block's lane count
ifeq ($(DESIGN),nlc_coder)
LANES := 2
else
LANES := 3
endif
ifeq ($(DESIGN),nlc_coder_l3_eco1)
MODEL_DIR := $(ECO_SOURCE)/model
FUNCTION_SOURCE := $(ECO_SOURCE)/applied
else
MODEL_DIR := model
FUNCTION_SOURCE :=
endif
model-test: $(FUNCTION_SOURCE)
	python3 $(MODEL_DIR)/test_model.py --lanes $(LANES)

# Design files, testbench, coverage and mutants, by the sign-off command
ifeq ($(DESIGN),nlc_coder)
FUNCTION_OUT := build/signoff
else
FUNCTION_OUT := build/signoff/$(DESIGN)_checks
endif
bench: $(FUNCTION_SOURCE)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(FUNCTION_OUT)/bench

function: $(FUNCTION_SOURCE)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)/function

# Pictures of the placed and the routed design
picture: $(BUILD)/3_place.odb
	python3 scripts/layout_picture.py $(BUILD)/3_place.def $(BUILD)/3_place.png

picture_routed: $(BUILD)/6_final.odb
	python3 scripts/layout_picture.py $(BUILD)/6_final.def $(BUILD)/6_final.png

# What runs on every landing: the same checks for both blocks, side by side,
# each with its own log
# Revision 2 adds its model, design and bench checks on the patched copy, and
# the derivative the spare check of its placement and its negative test.
ifeq ($(DESIGN),nlc_coder_l3_eco1)
CI_CHECKS := model-test bench
else
CI_CHECKS := model-test function check early check-port-table check-port-table-negative reset-sim reset-sim-negative sky130-bench
endif
ifeq ($(DESIGN),nlc_coder)
CI_CHECKS += antenna-gds-negative
endif
ifeq ($(DESIGN),nlc_coder_l3)
CI_CHECKS += $(BUILD)/spares/3_place.ok check-spares-negative
endif
ci-level: $(CI_CHECKS)
	@echo "ci $(DESIGN): $(words $(CI_CHECKS)) passed, 0 failed"

ci-%:
	@mkdir -p build
	@$(MAKE) --no-print-directory DESIGN=$* ci-level > build/ci_$*.log 2>&1 \
		&& tail -n 1 build/ci_$*.log \
		|| { tail -n 40 build/ci_$*.log; echo "ci $*: failed, see build/ci_$*.log"; exit 1; }

ci:
	@$(MAKE) --no-print-directory -j 3 ci-nlc_coder ci-nlc_coder_l3 ci-nlc_coder_l3_eco1
	@echo "ci: both blocks and revision 2 passed"

include flow/sky130/sky130.mk
include flow/nlc_coder/scan_flush.mk

clean:
	rm -rf $(BUILD)

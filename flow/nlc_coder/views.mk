# Hand-off views of the final database, in build/DESIGN/views

VIEWS := $(BUILD)/views
VIEW_THREADS := 4
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
# Layout and per-corner parasitics of the final stage
VIEW_GDS ?= $(BUILD)/6_final.gds
VIEW_PARASITICS ?= $(BUILD)
VIEW_SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS)/6_final_$(corner).spef)
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)
VIEW_OPENROAD_PYTHON := openroad -python -no_init -exit -threads $(VIEW_THREADS)

# Port table and sky130 reports of each block
ifeq ($(DESIGN),nlc_coder)
VIEW_PORT_TABLE := flow/port_table.tsv
VIEW_SKY130_REPORTS := build/sky130
TIMING_MODEL_OUT := build/checks/timing_model
else ifeq ($(DESIGN),nlc_coder_l3_eco1)
VIEW_PORT_TABLE := flow/nlc_coder_l3/port_table.tsv
VIEW_SKY130_REPORTS := build/sky130/$(DESIGN)
TIMING_MODEL_OUT := build/checks/$(DESIGN)/timing_model
else
VIEW_PORT_TABLE := $(FLOW)/port_table.tsv
VIEW_SKY130_REPORTS := build/sky130/$(DESIGN)
TIMING_MODEL_OUT := build/checks/$(DESIGN)/timing_model
endif

views: $(BUILD)/6_final.odb $(VIEW_GDS) $(VIEW_SPEF) $(VIEW_SCAN_REPORT) build/sky130/$(DESIGN).v
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	@for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			start=$$(date +%s); \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_PARASITICS=$(VIEW_PARASITICS) FLOW_SETUP=$(FLOW)/setup.tcl \
				openroad -no_init -exit -threads $(VIEW_THREADS) $(SHARED)/views.tcl \
				> $(VIEWS)/logs/views_$${mode}_$$corner.log 2>&1 \
				|| { tail -n 20 $(VIEWS)/logs/views_$${mode}_$$corner.log; exit 1; }; \
			echo "views $$mode $$corner $$(( $$(date +%s) - start )) s"; \
		done; \
	done

	$(VIEW_OPENROAD_PYTHON) scripts/abstract_antenna.py $(BUILD)/6_final.odb $(VIEWS)/$(TOP).lef \
		$(KIT_PLATFORM)/lef/sg13g2_tech.lef > $(VIEWS)/logs/abstract_antenna.log 2>&1 \
		|| { tail -n 5 $(VIEWS)/logs/abstract_antenna.log; exit 1; }
	@tail -n 1 $(VIEWS)/logs/abstract_antenna.log
	$(VIEW_OPENROAD_PYTHON) scripts/scan_chain_list.py $(BUILD)/6_final.odb $(VIEW_SCAN_REPORT) \
		$(VIEWS)/$(TOP)_scan_chains.txt > $(VIEWS)/logs/scan_chain_list.log 2>&1 \
		|| { tail -n 5 $(VIEWS)/logs/scan_chain_list.log; exit 1; }
	@tail -n 1 $(VIEWS)/logs/scan_chain_list.log

	cp $(VIEW_GDS) $(VIEWS)/$(TOP).gds
	for corner in $(VIEW_CORNERS); do \
		cp $(VIEW_PARASITICS)/6_final_$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef || exit 1; \
	done
	cp $(VIEW_PORT_TABLE) doc/port_table.rst $(VIEWS)/

# The summary names the cell library and its corner, and the SRAM library is
# added from the synthesis script.
	{ cat $(VIEW_SKY130_REPORTS)/summary.rpt; echo; echo "libraries"; \
		sed -n 's/^set \(cell_lib\|sram_lib\) .*libs\.ref\//  /p' flow/sky130/synth.tcl; } \
		> $(VIEWS)/$(TOP)_sky130_synthesis.rpt

	$(VIEW_PYTHON) scripts/views_manifest.py $(VIEWS) $(BUILD)/6_final.odb --design $(TOP) \
		--gds $(VIEW_GDS) --parasitics $(VIEW_PARASITICS)
	@ls -l $(VIEWS)

.PHONY: check-timing-model check-timing-model-negative

# Timing models against the flat block, and once against a doctored model,
# which must fail
check-timing-model:
	python3 scripts/check_timing_model.py --design $(TOP) --setup $(FLOW)/setup.tcl --views $(VIEWS) --database $(BUILD)/6_final.odb \
		--parasitics $(VIEW_PARASITICS) \
		--out $(TIMING_MODEL_OUT) --label "database $(BUILD)/6_final.odb"

check-timing-model-negative: $(TIMING_MODEL_OUT)/flat.json
	rm -rf $(TIMING_MODEL_OUT)/negative
	mkdir -p $(TIMING_MODEL_OUT)/negative/views
	cp $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_*.sdc $(VIEWS)/$(TOP)_*.lib $(TIMING_MODEL_OUT)/negative/views/
	perl -0777 -pi -e 's/(pin\("pix_valid"\) \{.*?hold_rising;.*?values\(")([-0-9.]+)("\);.*?values\(")([-0-9.]+)/$$1.($$2+0.2).$$3.($$4+0.2)/se' \
		$(TIMING_MODEL_OUT)/negative/views/$(TOP)_func_fast_1p32V_m40C.lib
	status=0; python3 scripts/check_timing_model.py --design $(TOP) --setup $(FLOW)/setup.tcl --views $(TIMING_MODEL_OUT)/negative/views \
		--database $(BUILD)/6_final.odb \
		--flat $(TIMING_MODEL_OUT)/flat.json --out $(TIMING_MODEL_OUT)/negative \
		> $(TIMING_MODEL_OUT)/negative/result.log || status=$$?; \
	tail -n 3 $(TIMING_MODEL_OUT)/negative/result.log; \
	test $$status -eq 1 && grep -q "^TIMING_MODEL MISMATCH: func fast pix_valid hold" $(TIMING_MODEL_OUT)/negative/result.log
	@echo "check-timing-model-negative: PASS (the doctored model fails)"

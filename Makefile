FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
include flow/config.mk
include tools/tools.mk

.DEFAULT_GOAL := all

export FLOW_HOME PDK_ROOT
export SCRIPTS_DIR ?= flow/scripts
export SYNTH_NETLIST = $(FLOW)/1_synth.v
FLOW = build/flow
export LAYOUT_DIR ?= $(FLOW)
export REPORTS_DIR = $(LAYOUT_DIR)/reports
LOGS = $(LAYOUT_DIR)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
HASH = python3 $(SCRIPTS_DIR)/stage_hash.py
STAGE_TIME = echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.log

export MACRO_LIB_FILES = $(addprefix $(FLOW)/views/,$(notdir $(KIT_MACRO_LIB_FILES)))
export MACRO_LEF_FILES = $(addprefix $(FLOW)/views/,$(notdir $(KIT_MACRO_LEF_FILES)))

.PHONY: all views synth floorplan scan place report image first-outline early spares stitch \
	check-floorplan check-floorplan-detects clean-layout cts global-route route gds handoff handoff-a \
	clock-report clock-report-detects hold-area image-route ci-flow FORCE
all: place

# run-time copies of the SRAM views
views: $(FLOW)/views/views.key
$(FLOW)/views/views.key: FORCE
	@$(HASH) $@ --files $(KIT_MACRO_LIB_FILES) $(KIT_MACRO_LEF_FILES) $(SCRIPTS_DIR)/macro_views.py
$(MACRO_LIB_FILES) $(MACRO_LEF_FILES) &: $(FLOW)/views/views.key
	python3 $(SCRIPTS_DIR)/macro_views.py --lib $(KIT_MACRO_LIB_FILES) --lef $(KIT_MACRO_LEF_FILES) --out $(FLOW)/views

# synthesis
synth: $(FLOW)/1_synth.v
	@grep -m1 " cells$$" $(FLOW)/1_synth.stat
$(FLOW)/1_synth.key: FORCE $(MACRO_LIB_FILES) $(MACRO_LEF_FILES)
	@$(HASH) $@ --files design.json $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk \
		$(SLOW_LIB) $(MACRO_LIB_FILES) $(MACRO_LEF_FILES) $(TECH_LEF) $(SC_LEF) \
		--values "DONT_USE_CELLS=$(DONT_USE_CELLS)" "THREADS=$(THREADS)"
$(FLOW)/1_synth.v: $(FLOW)/1_synth.key
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); $(call run_synth,$@,$(FLOW)/1_synth.stat,$(FLOW)/logs/1_synth.log); \
		echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.log

# floorplan: outline, macros, taps, power grid and pins
FLOORPLAN_SETTINGS = FLOORPLAN_OUTLINE DIE_AREA_LIMIT DIE_AREA CORE_ASPECT_RATIO CORE_WIDTH FIRST_UTILIZATION PLANNED_CELL_AREA \
	CORE_MARGIN_SITES CORE_MARGIN_ROWS QUEUE_TABLE WEST_STRIP WEST_GAP TABLE_GAP COLUMN_GAP MACRO_HALO MACRO_TOP_GRID CHANNEL_MOUTH \
	CHANNEL_MOUTH_BLOCKAGES CHANNEL_BLOCKAGE CHANNEL_DENSITY CHANNEL_WIDTHS REGISTER_ROWS TAP_CELL_NAME TAP_DISTANCE PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET4_OFFSET PDN_MET5_WIDTH \
	PDN_MET5_PITCH PDN_MET5_OFFSET PDN_PIN_LENGTH
floorplan: $(LAYOUT_DIR)/2_floorplan.odb
$(LAYOUT_DIR)/2_floorplan.key: FORCE $(FLOW)/1_synth.v
	@$(HASH) $@ --files $(FLOW)/1_synth.v $(FLOW)/1_synth.stat $(SDC_FILE) $(MACRO_LIB_FILES) $(MACRO_LEF_FILES) \
		$(SCRIPTS_DIR)/floorplan.py $(SCRIPTS_DIR)/pins.py $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/floorplan.tcl \
		$(SCRIPTS_DIR)/pdn.tcl tools/tools.mk --values $(foreach name,$(FLOORPLAN_SETTINGS),"$(name)=$($(name))")
$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.key
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	python3 $(SCRIPTS_DIR)/floorplan.py --bank-lef $(word 1,$(MACRO_LEF_FILES)) --table-lef $(word 2,$(MACRO_LEF_FILES)) \
		--synth-stat $(FLOW)/1_synth.stat --tcl $(LAYOUT_DIR)/2_floorplan_plan.tcl --json $(LAYOUT_DIR)/2_floorplan_plan.json
	python3 $(SCRIPTS_DIR)/pins.py --netlist $(FLOW)/1_synth.v --top $(DESIGN_NAME) --plan $(LAYOUT_DIR)/2_floorplan_plan.json \
		--tcl $(LAYOUT_DIR)/2_floorplan_pins.tcl
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/floorplan.tcl,$(LOGS)/2_floorplan.log); $(STAGE_TIME)

# scan flop swap
scan: $(LAYOUT_DIR)/3_scan.odb
$(LAYOUT_DIR)/3_scan.key: FORCE $(LAYOUT_DIR)/2_floorplan.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/2_floorplan.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/scan_swap.tcl $(SCRIPTS_DIR)/load.tcl
$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/scan_swap.tcl,$(LOGS)/3_scan.log); $(STAGE_TIME)
	@grep "flip-flops swapped" $(LOGS)/3_scan.log

# placement: global placement, then repair and detailed placement
# Spare cells and scan stitching by location go between the two, once the chains are planned.
PLACE_SETTINGS = PLACE_DENSITY PADDED_CELLS PLACE_SEED GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN \
	MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
$(LAYOUT_DIR)/4_1_global.key: FORCE $(LAYOUT_DIR)/3_scan.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/3_scan.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/global_place.tcl $(SCRIPTS_DIR)/load.tcl \
		--values $(foreach name,$(PLACE_SETTINGS),"$(name)=$($(name))")
$(LAYOUT_DIR)/4_1_global.odb: $(LAYOUT_DIR)/4_1_global.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/global_place.tcl,$(LOGS)/4_1_global.log); $(STAGE_TIME)

# spare cells for later metal-only changes, placed by the logic around them
SPARE_SETTINGS = SPARE_TILE SPARE_DENSITY SPARE_WEST SPARE_EAST SPARE_FIELD MACRO_HALO BANK_MACRO
spares: $(LAYOUT_DIR)/4_1_spares.odb
$(LAYOUT_DIR)/4_1_spares.key: FORCE $(LAYOUT_DIR)/4_1_global.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/4_1_global.def $(SDC_FILE) $(SCRIPTS_DIR)/spares.tcl $(SCRIPTS_DIR)/load.tcl \
		--values $(foreach name,$(SPARE_SETTINGS),"$(name)=$($(name))")
$(LAYOUT_DIR)/4_1_spares.odb: $(LAYOUT_DIR)/4_1_spares.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/spares.tcl,$(LOGS)/4_1_spares.log); $(STAGE_TIME)
	@grep "^spare total" $(LOGS)/4_1_spares.log

# scan stitching by location, by $(SCRIPTS_DIR)/scan_stitch.tcl where it stands
STITCH_SCRIPT = $(wildcard $(SCRIPTS_DIR)/scan_stitch.tcl)
stitch: $(LAYOUT_DIR)/4_1_stitch.odb
$(LAYOUT_DIR)/4_1_stitch.key: FORCE $(LAYOUT_DIR)/4_1_spares.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/4_1_spares.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/load.tcl $(STITCH_SCRIPT)
$(LAYOUT_DIR)/4_1_stitch.odb: $(LAYOUT_DIR)/4_1_stitch.key
ifneq ($(STITCH_SCRIPT),)
	@start=$$(date +%s); $(call run_pnr,$(STITCH_SCRIPT),$(LOGS)/4_1_stitch.log); $(STAGE_TIME)
	@grep "scan chains:" $(LOGS)/4_1_stitch.log
else
	@echo "no stitching script: the design stays unstitched"
	cp $(LAYOUT_DIR)/4_1_spares.odb $@
	cp $(LAYOUT_DIR)/4_1_spares.def $(LAYOUT_DIR)/4_1_stitch.def
endif

$(LAYOUT_DIR)/4_2_place.key: FORCE $(LAYOUT_DIR)/4_1_stitch.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/4_1_stitch.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/place.tcl $(SCRIPTS_DIR)/load.tcl \
		--values $(foreach name,$(PLACE_SETTINGS),"$(name)=$($(name))")
$(LAYOUT_DIR)/4_2_place.odb: $(LAYOUT_DIR)/4_2_place.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/place.tcl,$(LOGS)/4_2_place.log); $(STAGE_TIME)

# slow-corner timing and global-route congestion of the placed design
report: $(REPORTS_DIR)/4_place_report.log
$(LAYOUT_DIR)/4_place_report.key: FORCE $(LAYOUT_DIR)/4_2_place.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/4_2_place.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/place_report.tcl $(SCRIPTS_DIR)/load.tcl \
		--values "MACRO_EXTENSION=$(MACRO_EXTENSION)" "ROUTING_LAYER_ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT)"
$(REPORTS_DIR)/4_place_report.log: $(LAYOUT_DIR)/4_place_report.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/place_report.tcl,$(LOGS)/4_place_report.log); $(STAGE_TIME)
	@cp $(LOGS)/4_place_report.log $@
	@grep -E "^(wns|tns|worst slack)|overflow|Total" $@ | tail -12

# layout picture, drawn by OpenROAD from the DEF
image: $(LAYOUT_DIR)/4_place.png
$(LAYOUT_DIR)/4_place.png: $(LAYOUT_DIR)/4_2_place.odb $(SCRIPTS_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_DIR)/4_2_place.def IMAGE_PNG=$@ \
		openroad -no_init -no_splash -exit $(SCRIPTS_DIR)/image.tcl > $(LOGS)/4_place_image.log 2>&1 \
		|| { tail -20 $(LOGS)/4_place_image.log; exit 1; }

place: $(LAYOUT_DIR)/4_2_place.odb report image

# clock trees, root delay and repair at both corners
CLOCK_SETTINGS = CLOCK_TRUNK_CELL CLOCK_TRUNK_STAGE CLOCK_ROOT_OFFSET CLOCK_TAP_LEVELS \
	CLOCK_TRUNK_SPACING CLOCK_GROUP_CELL CLOCK_GATE_DRIVER CLOCK_GATE_DRIVER_REACH CLOCK_FAR_GATE_DRIVER \
	CLOCK_GROUP_SIZE CLOCK_GATED_GROUP_SIZE \
	CLOCK_GROUP_MIN_SINKS CLOCK_SMALL_CLUSTER_DIAMETER CLOCK_FIELD_NDR CLOCK_FIELD_ALLOWANCE \
	CLOCK_FIELD_ALLOWANCE_MM CLOCK_WEST_ALLOWANCE CLOCK_TRIM_DELAY_STEP CLOCK_TRIM_STEP CLOCK_TRIM_ROUNDS CLOCK_GROUP_SIZES \
	CLOCK_GATE_DRIVER_SIZES CLOCK_SLEW_LIMIT
CTS_SETTINGS = $(CLOCK_SETTINGS) CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_CLUSTER_DIAMETER CTS_NDR CTS_ARGS PADDED_CELLS CTS_INSERTION_TARGET CTS_ROOT_DELAY_CELL CTS_ROOT_TRIM_CELL HOLD_SLACK_MARGIN \
	SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
cts: $(LAYOUT_DIR)/5_1_cts.odb
$(LAYOUT_DIR)/5_1_cts.key: FORCE $(LAYOUT_DIR)/4_2_place.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/4_2_place.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/cts.tcl $(SCRIPTS_DIR)/clock_trunk.tcl \
		$(SCRIPTS_DIR)/report.tcl $(SCRIPTS_DIR)/load.tcl $(CTS_ESTIMATE_TCL) --values $(foreach name,$(CTS_SETTINGS),"$(name)=$($(name))")
$(LAYOUT_DIR)/5_1_cts.odb: $(LAYOUT_DIR)/5_1_cts.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/cts.tcl,$(LOGS)/5_1_cts.log); $(STAGE_TIME)
	@grep -E "^clk_sym: root|^worst slack|^tns" $(LOGS)/5_1_cts.log | tail -5

# global route, repair on its wires and antenna repair
ROUTE_SETTINGS = MACRO_EXTENSION PADDED_CELLS ROUTING_LAYER_ADJUSTMENT GRT_ALLOW_CONGESTION GRT_CONGESTION_ITERATIONS GRT_SLEW_MARGIN ANTENNA_RATIO_MARGIN \
	HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
global-route: $(LAYOUT_DIR)/5_2_grt.odb
$(LAYOUT_DIR)/5_2_grt.key: FORCE $(LAYOUT_DIR)/5_1_cts.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/5_1_cts.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/global_route.tcl $(SCRIPTS_DIR)/report.tcl \
		$(SCRIPTS_DIR)/load.tcl --values $(foreach name,$(ROUTE_SETTINGS),"$(name)=$($(name))")
$(LAYOUT_DIR)/5_2_grt.odb: $(LAYOUT_DIR)/5_2_grt.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/global_route.tcl,$(LOGS)/5_2_grt.log); $(STAGE_TIME)
	@grep -E "^\[INFO GRT-9038\] Overflow|^worst slack|^tns" $(LOGS)/5_2_grt.log | tail -6

# detailed route
$(LAYOUT_DIR)/5_3_route.key: FORCE $(LAYOUT_DIR)/5_2_grt.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/5_2_grt.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/detail_route.tcl $(SCRIPTS_DIR)/load.tcl \
		$(POST_DETAIL_ROUTE_TCL) $(RCX_RULES_MAX) --values "DETAILED_ROUTE_TIME_LIMIT=$(DETAILED_ROUTE_TIME_LIMIT)" \
		"HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN)" "SLEW_MARGIN=$(SLEW_MARGIN)" "ROUTED_SLEW_MARGIN=$(ROUTED_SLEW_MARGIN)" "CAP_MARGIN=$(CAP_MARGIN)" \
		"SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN)" "ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN)" "PADDED_CELLS=$(PADDED_CELLS)" \
		"MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER)" "MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)"
$(LAYOUT_DIR)/5_3_route.odb: $(LAYOUT_DIR)/5_3_route.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/detail_route.tcl,$(LOGS)/5_3_route.log); $(STAGE_TIME)

# fill, checks and the final database; the DEF is written before extraction
$(LAYOUT_DIR)/6_final.key: FORCE $(LAYOUT_DIR)/5_3_route.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/5_3_route.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/final.tcl $(SCRIPTS_DIR)/pin_vias.tcl $(SCRIPTS_DIR)/report.tcl \
		$(SCRIPTS_DIR)/load.tcl --values "FILL_CELLS=$(FILL_CELLS)"
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.key
	@start=$$(date +%s); $(call run_pnr,$(SCRIPTS_DIR)/final.tcl,$(LOGS)/6_final.log); $(STAGE_TIME)
	@grep -E "faults|violations|^worst slack|^tns" $(LOGS)/6_final.log

# parasitics at each corner, and timing on them
# Stepping A is extracted as the ECOs and the sign-off extract it, from the DEF with the kit's
# contact resistances. The router's own extraction read the clk_sym tree 0.17 to 0.25 ns early.
$(LAYOUT_DIR)/6_spef.key: FORCE $(LAYOUT_DIR)/6_final.odb
	@$(HASH) $@ --files $(LAYOUT_DIR)/6_final.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/extract.tcl $(SCRIPTS_DIR)/report.tcl \
		$(SCRIPTS_DIR)/load.tcl eco/extract_round.tcl $(RCX_RULES_MAX) $(RCX_RULES_NOM) $(RCX_RULES_MIN) \
		--values "KIT_VIA_RESISTANCE=$(KIT_VIA_RESISTANCE)"
$(LAYOUT_DIR)/6_final_ss.spef: $(LAYOUT_DIR)/6_spef.key
	@start=$$(date +%s); $(call eco_extract,$(LAYOUT_DIR)/6_final.def,$(LAYOUT_DIR),ss tt ff,$(LOGS)/6_rcx.log); \
		EXTRACTED=1 $(call run_pnr,$(SCRIPTS_DIR)/extract.tcl,$(LOGS)/6_spef.log); $(STAGE_TIME)
	@grep -E "^worst slack|^tns" $(LOGS)/6_spef.log

route: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_ss.spef image-route

# GDS: the final DEF with the layouts of the kit's cells and SRAMs
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(SRAM_DIR)/gds/$(BANK_MACRO).gds $(SRAM_DIR)/gds/$(TABLE_MACRO).gds
gds: $(LAYOUT_DIR)/6_final.gds
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb $(SCRIPTS_DIR)/stream.py
	@start=$$(date +%s); klayout -zz -rd design=$(DESIGN_NAME) -rd def_file=$(LAYOUT_DIR)/6_final.def -rd gds_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)" \
		-rd cell_gds="$(CELL_GDS)" -r $(SCRIPTS_DIR)/stream.py > $(LOGS)/6_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/6_gds.log; exit 1; }; $(STAGE_TIME)
	@tail -2 $(LOGS)/6_gds.log

# views for the chip: abstract, timing per corner, netlist, parasitics and constraints, for both steppings
HANDOFF = $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(DESIGN_NAME)
LIBERTY_LIMITS = python3 $(SCRIPTS_DIR)/liberty_limits.py --pins clk_sym clk_fab --max-transition $(CLOCK_SLEW_LIMIT) \
	--reason "the clock paths' limit, which the timing model writer does not carry to the ports"
handoff: handoff-a handoff-b handoff-a1
handoff-a: $(addprefix $(HANDOFF)/$(DESIGN_NAME),.lef .v .gds $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
	@ls -l $(HANDOFF)
$(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v &: $(LAYOUT_DIR)/6_final_ss.spef $(SCRIPTS_DIR)/handoff.tcl
	@mkdir -p $(HANDOFF)
	@start=$$(date +%s); $(HANDOFF_ENV) $(call run_pnr,$(SCRIPTS_DIR)/handoff.tcl,$(LOGS)/6_handoff.log); $(STAGE_TIME)
$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(LAYOUT_DIR)/6_final_ss.spef $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/sdc_view.tcl
	@mkdir -p $(HANDOFF)
	@start=$$(date +%s); VIEW_MODE=$* $(HANDOFF_ENV) $(call run_pnr,$(SCRIPTS_DIR)/sdc_view.tcl,$(LOGS)/6_sdc_$*.log); $(STAGE_TIME)
$(HANDOFF)/view.sdc: $(SDC_FILE)
	@mkdir -p $(HANDOFF)
	grep -v "^set_driving_cell" $(SDC_FILE) > $@
$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(LAYOUT_DIR)/6_final_ss.spef $(HANDOFF)/view.sdc $(SCRIPTS_DIR)/timing_view.tcl \
		$(SCRIPTS_DIR)/liberty_limits.py
	@start=$$(date +%s); VIEW_CORNER=$* $(HANDOFF_ENV) $(call run_pnr,$(SCRIPTS_DIR)/timing_view.tcl,$(LOGS)/6_view_$*.log); $(STAGE_TIME)
	$(LIBERTY_LIMITS) $@ || { rm -f $@; exit 1; }
$(HANDOFF)/$(DESIGN_NAME)_%.spef: $(LAYOUT_DIR)/6_final_ss.spef
	@mkdir -p $(HANDOFF)
	cp $(LAYOUT_DIR)/6_final_$*.spef $@
$(HANDOFF)/$(DESIGN_NAME).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# clock tree figures at every corner and mode, insertion from the clock pins
CLOCK_REPORT = python3 $(SCRIPTS_DIR)/clock_report.py --def $(LAYOUT_DIR)/6_final.def \
	--spef $(LAYOUT_DIR)/6_final_CORNER.spef --logs $(LOGS) --skew $(SKEW_MAX) --slew-limit $(CLOCK_SLEW_LIMIT)
clock-report: $(LAYOUT_DIR)/6_final_ss.spef
	$(CLOCK_REPORT) --insertion $(INSERTION_MIN) $(INSERTION_MAX)

# The window is moved to start where the real one ends, so every tree that meets the real window
# lies outside it. Only the insertion failure counts as caught.
LATE_MIN = $(INSERTION_MAX)
LATE_MAX = $(shell python3 -c 'print(2 * $(INSERTION_MAX) - $(INSERTION_MIN))')
clock-report-detects: $(LAYOUT_DIR)/6_final_ss.spef
	@if $(CLOCK_REPORT) --insertion $(LATE_MIN) $(LATE_MAX) --corners ss --modes func > $(LOGS)/clock_report_bad.log 2>&1; then \
		cat $(LOGS)/clock_report_bad.log; echo "a window of $(LATE_MIN) to $(LATE_MAX) ns passed"; exit 1; \
	elif grep "^FAIL ss func: clk_sym sinks from" $(LOGS)/clock_report_bad.log; then \
		echo "the tree outside a window of $(LATE_MIN) to $(LATE_MAX) ns was caught"; \
	else cat $(LOGS)/clock_report_bad.log; echo "the report failed without judging the insertion"; exit 1; fi

# hold buffers' share of the cell area
hold-area: $(LAYOUT_DIR)/6_final.odb
	python3 $(SCRIPTS_DIR)/hold_area.py --def $(LAYOUT_DIR)/6_final.def --lef $(SC_LEF) --limit $(HOLD_AREA_LIMIT)

# picture of the routed design
image-route: $(LAYOUT_DIR)/6_final.png
$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.odb $(SCRIPTS_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_DIR)/6_final.def IMAGE_PNG=$@ \
		openroad -no_init -no_splash -exit $(SCRIPTS_DIR)/image.tcl > $(LOGS)/6_final_image.log 2>&1 \
		|| { tail -20 $(LOGS)/6_final_image.log; exit 1; }

# the flow through detailed routing, held to its checks; open items stand in signoff/pending
ci-flow: $(LAYOUT_DIR)/6_final_ss.spef
	@for mode in func shift; do \
		CHECK_MODE=$$mode $(call run_pnr,$(SCRIPTS_DIR)/flow_checks.tcl,$(LOGS)/flow_checks_$$mode.log); \
	done
	python3 $(SCRIPTS_DIR)/flow_checks.py --results $(REPORTS_DIR)/flow_checks_func.txt $(REPORTS_DIR)/flow_checks_shift.txt \
		--logs $(LOGS)/flow_checks_func.log $(LOGS)/flow_checks_shift.log --pending signoff/pending --design $(DESIGN_NAME)

# the plan's first outline, at the starting utilization, beside the working one
first-outline:
	$(MAKE) place LAYOUT_DIR=$(FLOW)/first FLOORPLAN_OUTLINE=first

# sign-off of constraints and taps on the placed design
early: $(LAYOUT_DIR)/4_2_place.odb
	signoff run signoff/atemoya_sfa.toml --early $(LAYOUT_DIR)/4_2_place.def --out build/signoff/early

# floorplan and scan targets on the placed design, and a damaged case that must fail
check-floorplan: $(LAYOUT_DIR)/4_2_place.odb
	python3 flow/check_floorplan.py --def $(LAYOUT_DIR)/4_2_place.def --plan $(LAYOUT_DIR)/2_floorplan_plan.json
check-floorplan-detects:
	@if python3 flow/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
		--plan tests/cases/floorplan_bad/plan.json > $(FLOW)/check_floorplan_bad.log 2>&1; then \
		cat $(FLOW)/check_floorplan_bad.log; echo "the damaged floorplan passed"; exit 1; \
	else grep FAIL $(FLOW)/check_floorplan_bad.log; echo "the damaged floorplan was caught"; fi

clean-layout:
	rm -rf $(LAYOUT_DIR)/2_* $(LAYOUT_DIR)/3_* $(LAYOUT_DIR)/4_* $(LAYOUT_DIR)/5_* $(LAYOUT_DIR)/6_* \
		$(HANDOFF) $(REPORTS_DIR)

-include tools/verify.mk
include eco/eco.mk
include eco/a1_logic.mk
include eco/route.mk
include eco/a1_layout.mk
-include tools/eco.mk
-include tools/a1.mk
include checks.mk

# stepping A1, layout side: the patch on stepping A's spare cells, its routing, views and checks
A1_DIR ?= build/stepping_a1
A1_START ?= $(LAYOUT_DIR)
A1_REPORTS = $(A1_DIR)/reports
A1_LOGS = $(A1_DIR)/logs
A1_TIME = echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(A1_LOGS)/times.log

# Stepping A's files are named by their absolute paths, so that make takes them as they stand
# and never runs A's stages for A1. Build A first (make route).
A1_LAYOUT_START = $(addprefix $(abspath $(A1_START))/,6_final.odb 6_final.def 6_final_ss.spef)

# stepping A's stage scripts serve A1 with A1's folders and A's own constraints
A1_ENV = A1_START=$(A1_START) A1_DIR=$(A1_DIR) LAYOUT_DIR=$(A1_DIR) REPORTS_DIR=$(A1_REPORTS)

# reach of a new net's driver in um: a 1x cell, and buf_4 between the field clusters
export A1_REACH_1X = 150
export A1_REACH_BUFFER = 800
# A net of stepping A that the patch loads this many times, or that arrives this late at ss in A
# (ns), takes a buf_4 within this many um of its driver for the patch loads
export A1_ISOLATE_LOADS = 2
export A1_ISOLATE_ARRIVAL ?= 8.5
export A1_ISOLATE_REACH = 120
# drive check after the buffers: a net estimated at more than A1_DRIVE_SHARE of its driver's
# capacitance limit at tt takes two inverting stages (inv_2 or nand2_2), the first within
# A1_PAIR_REACH um of the driver, or else one mux2_1 as a buffer there; a net of stepping A that
# no buffer isolated hands only its patch loads to them. The estimate is A1_WIRE_CAP fF per um of
# span, and A1_WIRE_CAP_LOAD more for each load after the first: about the 90th percentile of
# run 47's patch nets on the extraction at tt.
export A1_DRIVE_LIB = $(TYPICAL_LIB)
export A1_DRIVE_SHARE = 0.8
export A1_PAIR_REACH = 180
export A1_WIRE_CAP = 0.25
export A1_WIRE_CAP_LOAD = 0.02
# tap check after the drive check: a net of stepping A that feeds patch pins directly is estimated
# at ss from its own load in stepping A's parasitics, with A1_TAP_CAP fF per um from each patch
# pin to the nearest pin of the net (the median of run 48's routed taps, detours included) and
# A1_PIN_CAP fF a pin. One over its driver's capacitance limit at ss hands the patch pins to a
# mux2_1, or to a dlygate4sd3_1 where the net arrives by A1_SLOW_STAGE_ARRIVAL ns at ss (clock
# insertion included), placed so that the net and the stage each stay within A1_TAP_KEEP of
# their limits by the same estimate.
export A1_SLOW_LIB = $(SLOW_LIB)
export A1_TAP_CAP = 0.31
export A1_PIN_CAP = 4
export A1_TAP_KEEP = 0.95
export A1_SLOW_STAGE_ARRIVAL = 6.5
# clock hook-up: the leaves within this many um of a new flop, and the new sinks a leaf may take;
# a leaf takes them within the load at which its driver reaches A1_LEAF_EDGE ns at ss (about
# 0.121 ns at tt by the ratio of 1.63 to 1.68 seen on run 49's leaves, against the sign-off's
# 0.150 ns on clock pins, which leaves room for the route's detours)
export A1_LEAF_BUDGET = eco/stepping_a1/leaf_budget.py
export A1_LEAF_EDGE = 0.20
export A1_CLOCK_REACH = 50
export A1_LEAF_SINKS = 2
# routes of the changed nets, each after spare diode_2 cells within reach (um) have taken the antenna faults
export A1_ANTENNA_ROUNDS = 3
export A1_DIODE_REACH = 50
# spares for the patch, chosen by annealing over its weighted wire length, with a penalty of this
# many um for each um that a net runs beyond its driver's reach
export A1_ASSIGN = eco/stepping_a1/assign.py
export A1_ANNEAL_STEPS = 400000
export A1_REACH_WEIGHT ?= 2
# patch nets this many times their driver's reach take their buf_4 before A's own nets do
export A1_FAR_SPAN ?= 4
# spares that the map leaves alone, besides those that the router found without pin access
export A1_SKIP_SPARES ?=

.PHONY: stepping-a1 a1-checks a1-flow-checks a1-frozen a1-clock-report a1-hold-area handoff-a1 a1-ci

# The map step routes the patch itself, and a make that has already looked at 6_route.def would
# route it again afterwards, so the layout after the map runs in a second make.
# The first make takes the patch's cones beside stepping A's clock report, and the second runs the
# parasitic extraction beside the GDS.
stepping-a1:
	@$(MAKE) --no-print-directory -j2 $(A1_DIR)/6_eco.def
	@$(MAKE) --no-print-directory -j2 $(A1_DIR)/6_final_ss.spef $(A1_DIR)/6_final.gds

# the patch on the spare cells: the map report, the connected DEF and the nets whose pins changed
$(A1_DIR)/6_eco.key: FORCE $(A1_DIR)/patch.json
	@$(HASH) $@ --files $(A1_LAYOUT_START) $(A1_DIR)/patch.json eco/stepping_a1.tcl $(A1_ASSIGN) $(SCRIPTS_DIR)/load.tcl $(SDC_FILE) \
		$(SCRIPTS_DIR)/clock_report.py $(SCRIPTS_DIR)/clock_report.tcl $(A1_DRIVE_LIB) $(A1_SLOW_LIB) $(A1_LEAF_BUDGET) \
		--values "A1_REACH_1X=$(A1_REACH_1X)" "A1_REACH_BUFFER=$(A1_REACH_BUFFER)" "A1_CLOCK_REACH=$(A1_CLOCK_REACH)" \
		"A1_LEAF_SINKS=$(A1_LEAF_SINKS)" "INSERTION_MAX=$(INSERTION_MAX)" \
		"A1_ISOLATE_LOADS=$(A1_ISOLATE_LOADS)" "A1_ISOLATE_ARRIVAL=$(A1_ISOLATE_ARRIVAL)" "A1_ISOLATE_REACH=$(A1_ISOLATE_REACH)" "A1_SKIP_SPARES=$(A1_SKIP_SPARES)" \
		"A1_ANNEAL_STEPS=$(A1_ANNEAL_STEPS)" "A1_REACH_WEIGHT=$(A1_REACH_WEIGHT)" "A1_FAR_SPAN=$(A1_FAR_SPAN)" \
		"A1_DRIVE_SHARE=$(A1_DRIVE_SHARE)" "A1_PAIR_REACH=$(A1_PAIR_REACH)" "A1_WIRE_CAP=$(A1_WIRE_CAP)" \
		"A1_WIRE_CAP_LOAD=$(A1_WIRE_CAP_LOAD)" "A1_TAP_CAP=$(A1_TAP_CAP)" "A1_PIN_CAP=$(A1_PIN_CAP)" \
		"A1_TAP_KEEP=$(A1_TAP_KEEP)" "A1_SLOW_STAGE_ARRIVAL=$(A1_SLOW_STAGE_ARRIVAL)" "A1_LEAF_EDGE=$(A1_LEAF_EDGE)"
# The new flops' clock leaves are chosen on stepping A's clock arrivals at the slow corner, which
# the clock report measures. Its verdict on A is the clock-report target's, so only its log is read.
# A spare whose pin the router cannot reach through A's wiring (DRT-0073) is left to the map, and
# the patch is mapped and routed again.
A1_ACCESS_ROUNDS = 4
A1_CLOCK_A = $(A1_LOGS)/stepping_a/clock_ss_func.log
$(A1_CLOCK_A): $(A1_LAYOUT_START) $(SCRIPTS_DIR)/clock_report.py $(SCRIPTS_DIR)/clock_report.tcl
	@mkdir -p $(A1_LOGS)/stepping_a
	@python3 $(SCRIPTS_DIR)/clock_report.py --def $(abspath $(A1_START))/6_final.def \
		--spef $(abspath $(A1_START))/6_final_CORNER.spef --logs $(A1_LOGS)/stepping_a --corners ss --modes func \
		--insertion $(INSERTION_MIN) $(INSERTION_MAX) --skew $(SKEW_MAX) --slew-limit $(CLOCK_SLEW_LIMIT) \
		> $(A1_LOGS)/stepping_a/clock_report.log 2>&1; test -s $@
$(A1_DIR)/6_eco.def $(A1_DIR)/changed_nets.txt &: $(A1_DIR)/6_eco.key $(A1_CLOCK_A)
	@mkdir -p $(A1_LOGS)/stepping_a $(A1_REPORTS)
	@rm -f $(A1_DIR)/blocked_spares.txt && touch $(A1_DIR)/blocked_spares.txt
	@start=$$(date +%s); \
	for round in $$(seq 1 $(A1_ACCESS_ROUNDS)); do \
		A1_STEP=map A1_CLOCK_LOG=$(A1_CLOCK_A) $(A1_ENV) \
			$(call run_pnr,eco/stepping_a1.tcl,$(A1_LOGS)/6_eco.log); \
		grep -E "^patch:|^nets over" $(A1_LOGS)/6_eco.log; \
		$(MAKE) --no-print-directory $(A1_DIR)/6_route.def && break; \
		blocked=$$(grep -o "No access point for spare_[^/ ]*" $(A1_LOGS)/6_route.log | cut -d" " -f5); \
		test -n "$$blocked" -a $$round -lt $(A1_ACCESS_ROUNDS) || exit 1; \
		echo "spares without pin access: $$blocked"; \
		echo "$$blocked" >> $(A1_DIR)/blocked_spares.txt; \
	done; $(A1_TIME)

# CI's step for stepping A1: the layout by its own target, then its checks and its equivalence
# side by side, since both only read the finished database
# While signoff/pending lists A1's build as failing (a1-route), a build that stops is reported
# open and the checks that need it as not run; any other stop fails.
a1-ci:
	@if $(MAKE) --no-print-directory -j2 $(A1_DIR)/6_eco.def && $(MAKE) --no-print-directory $(A1_DIR)/6_final.odb; then \
		$(MAKE) --no-print-directory -j4 -k $(A1_DIR)/6_final.gds a1-flow-checks a1-frozen equiv-a1; \
	elif grep -q "^a1-route " signoff/pending; then \
		echo "open a1-route: stepping A1's build stopped, so a1-checks and equiv-a1 did not run"; \
	else \
		exit 1; \
	fi

# the final database from the routed DEF
# After an antenna fault on a changed net the final step connects a spare diode, writes the DEF
# and the changed nets again in place of the patch's, and they are routed once more.
$(A1_DIR)/6_final.key: FORCE $(A1_DIR)/6_route.def
	@$(HASH) $@ --files $(A1_DIR)/6_route.def eco/stepping_a1.tcl $(SCRIPTS_DIR)/pin_vias.tcl $(SCRIPTS_DIR)/load.tcl \
		--values "FILL_CELLS=$(FILL_CELLS)" "A1_ANTENNA_ROUNDS=$(A1_ANTENNA_ROUNDS)" "A1_DIODE_REACH=$(A1_DIODE_REACH)"
$(addprefix $(A1_DIR)/,6_final.odb 6_final.def 6_final.v) &: $(A1_DIR)/6_final.key
	@start=$$(date +%s); \
	for round in $$(seq 1 $(A1_ANTENNA_ROUNDS)); do \
		A1_STEP=final A1_ROUND=$$round $(A1_ENV) $(call run_pnr,eco/stepping_a1.tcl,$(A1_LOGS)/6_final_$$round.log); \
		grep -E "^antenna violations|^diodes connected|^wiring faults" $(A1_LOGS)/6_final_$$round.log; \
		grep -q "^diodes connected" $(A1_LOGS)/6_final_$$round.log || break; \
		$(MAKE) --no-print-directory $(A1_DIR)/6_route.def || exit 1; \
	done; $(A1_TIME)

# parasitics at each corner, and timing on them with stepping A's constraints
# The parasitics come from the ECO's extraction, as the sign-off's do, so that A1's own timing reads
# as the sign-off's (runs/15_eco_timing.rst).
$(A1_DIR)/6_spef.key: FORCE $(A1_DIR)/6_final.odb
	@$(HASH) $@ --files $(A1_DIR)/6_final.def $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/extract.tcl eco/extract_round.tcl \
		$(SCRIPTS_DIR)/report.tcl $(SCRIPTS_DIR)/load.tcl $(RCX_RULES_MAX) $(RCX_RULES_NOM) $(RCX_RULES_MIN) \
		--values "KIT_VIA_RESISTANCE=$(KIT_VIA_RESISTANCE)"
$(A1_DIR)/6_final_ss.spef: $(A1_DIR)/6_spef.key
	@start=$$(date +%s); $(call eco_extract,$(A1_DIR)/6_final.def,$(A1_DIR),ss tt ff,$(A1_LOGS)/6_rcx.log); \
		EXTRACTED=1 $(A1_ENV) $(call run_pnr,$(SCRIPTS_DIR)/extract.tcl,$(A1_LOGS)/6_spef.log); $(A1_TIME)
	@grep -E "^worst slack|^tns" $(A1_LOGS)/6_spef.log
	@echo "transition misses: $$(grep -c VIOLATED $(A1_REPORTS)/6_final_drv.rpt) pins"

$(A1_DIR)/6_final.gds: $(A1_DIR)/6_final.odb $(SCRIPTS_DIR)/stream.py
	@start=$$(date +%s); klayout -zz -rd design=$(DESIGN_NAME) -rd def_file=$(A1_DIR)/6_final.def -rd gds_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)" \
		-rd cell_gds="$(CELL_GDS)" -r $(SCRIPTS_DIR)/stream.py > $(A1_LOGS)/6_gds.log 2>&1 \
		|| { tail -20 $(A1_LOGS)/6_gds.log; exit 1; }; $(A1_TIME)
	@tail -2 $(A1_LOGS)/6_gds.log

# the checks of stepping A's flow with A's constraints and A1's pending rows, then the sign-off's
# frozen check; CI runs the two side by side
a1-checks:
	@status=0; $(MAKE) --no-print-directory a1-flow-checks || status=1; \
	$(MAKE) --no-print-directory a1-frozen || status=1; \
	exit $$status
a1-flow-checks: $(A1_DIR)/6_final_ss.spef
	@for mode in func shift; do \
		CHECK_MODE=$$mode $(A1_ENV) $(call run_pnr,$(SCRIPTS_DIR)/flow_checks.tcl,$(A1_LOGS)/flow_checks_$$mode.log); \
	done
	@status=0; \
	python3 $(SCRIPTS_DIR)/flow_checks.py --results $(A1_REPORTS)/flow_checks_func.txt $(A1_REPORTS)/flow_checks_shift.txt \
		--logs $(A1_LOGS)/flow_checks_func.log $(A1_LOGS)/flow_checks_shift.log --pending signoff/pending \
		--design $(DESIGN_NAME)_a1 || status=1; \
	if [ ! -f $(A1_DIR)/route_faults.txt ]; then echo "FAIL the route of the changed nets left no fault list"; status=1; \
	elif [ -s $(A1_DIR)/route_faults.txt ] && grep -q "^a1-route " signoff/pending; then \
		sed 's/^/open a1-route: /' $(A1_DIR)/route_faults.txt; \
	elif [ -s $(A1_DIR)/route_faults.txt ]; then sed 's/^/FAIL /' $(A1_DIR)/route_faults.txt; status=1; \
	else echo "changed nets routed clean"; fi; \
	exit $$status

# no cell added, removed, moved or resized, met5 and via4 as in stepping A
# The goals on the block's other figures (die, bench) have nothing to judge in this run, so only
# the frozen check and the goals on its figures decide.
A1_FROZEN_OUT = build/signoff/a1_frozen
a1-frozen: $(A1_DIR)/6_final.odb
	@start=$$(date +%s); signoff run signoff/atemoya_sfa_a1.toml --only frozen,goals -D stepping_a=$(A1_START) \
		-D stepping_a1=$(A1_DIR) --out $(A1_FROZEN_OUT) > $(A1_LOGS)/a1_frozen.log 2>&1; \
	grep -E "^(PASS|FAIL|ERROR)|^ +(fail|error) (base|ports|pins|pin_order|outline|clock|layer|listed|cells_)" $(A1_LOGS)/a1_frozen.log; \
	echo "frozen check $$(( $$(date +%s) - start )) s"
	@python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
		items = [item for item in checks["goals"]["items"] if item["name"].startswith("cells_")]; \
		verdicts = [("frozen", checks["frozen"]["status"])] + [(item["name"], item["status"]) for item in items]; \
		print(" ".join(f"{name} {status}" for name, status in verdicts)); \
		sys.exit(len(items) != 4 or any(status != "pass" for name, status in verdicts))' $(A1_FROZEN_OUT)/report.json

# clock tree and hold-buffer figures of stepping A's targets, on A1
# The new sinks are listed with their insertion at ss and their edge at tt, where the sign-off holds
# register clock pins to 0.15 ns.
a1-clock-report: $(A1_DIR)/6_final_ss.spef
	python3 $(SCRIPTS_DIR)/clock_report.py --def $(A1_DIR)/6_final.def --spef $(A1_DIR)/6_final_CORNER.spef --logs $(A1_LOGS) \
		--insertion $(INSERTION_MIN) $(INSERTION_MAX) --skew $(SKEW_MAX) --slew-limit $(CLOCK_SLEW_LIMIT)
	@awk '/^pin clk_sym port/ { start = ($$6 + $$7) / 2 } \
		/^pin clk_sym sink spare_/ { if (FILENAME ~ /_ss_/) insertion[$$4] = ($$6 + $$7) / 2 - start; else edge[$$4] = $$5 } \
		END { for (pin in insertion) printf "new sink %s: insertion %.3f ns at ss, edge %.3f ns at tt\n", pin, insertion[pin], edge[pin] }' \
		$(A1_LOGS)/clock_ss_func.log $(A1_LOGS)/clock_tt_func.log | sort
a1-hold-area: $(A1_DIR)/6_final.odb
	python3 $(SCRIPTS_DIR)/hold_area.py --def $(A1_DIR)/6_final.def --lef $(SC_LEF) --limit $(HOLD_AREA_LIMIT)

# views of stepping A1 for the chip, from A1's routed database and A's constraints
# The abstract is compared with A's pin by pin, since the database read back from the routed DEF
# lists the pins in another order; the result informs and does not fail the target.
HANDOFF_A1 = $(A1_DIR)/handoff
HANDOFF_A1_NAME = $(DESIGN_NAME)_a1
HANDOFF_A1_ENV = $(A1_ENV) HANDOFF_DIR=$(HANDOFF_A1) HANDOFF_NAME=$(HANDOFF_A1_NAME)
handoff-a1: $(addprefix $(HANDOFF_A1)/$(HANDOFF_A1_NAME),.lef .v .gds $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(HANDOFF)/$(DESIGN_NAME).lef
	@ls -l $(HANDOFF_A1)
	@python3 -c 'import re, sys; \
		read = lambda path: dict((block.split()[1], block) for block in re.findall(r"^  PIN .*?^  END \S+$$", open(path).read(), re.S | re.M)); \
		a, a1 = read(sys.argv[1]), read(sys.argv[2]); \
		differ = sorted(name for name in a.keys() | a1.keys() if a.get(name) != a1.get(name)); \
		print(f"abstract of stepping A1: {len(a1)} pins, {len(differ)} differ from stepping A" + (": " + " ".join(differ[:20]) if differ else ""))' \
		$(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF_A1)/$(HANDOFF_A1_NAME).lef
$(HANDOFF_A1)/$(HANDOFF_A1_NAME).lef $(HANDOFF_A1)/$(HANDOFF_A1_NAME).v &: $(A1_DIR)/6_final_ss.spef $(SCRIPTS_DIR)/handoff.tcl
	@mkdir -p $(HANDOFF_A1)
	@start=$$(date +%s); $(HANDOFF_A1_ENV) $(call run_pnr,$(SCRIPTS_DIR)/handoff.tcl,$(A1_LOGS)/6_handoff.log); $(A1_TIME)
$(HANDOFF_A1)/$(HANDOFF_A1_NAME)_%.sdc: $(A1_DIR)/6_final_ss.spef $(SDC_FILE) $(SHIFT_SDC_FILE) $(SCRIPTS_DIR)/sdc_view.tcl
	@mkdir -p $(HANDOFF_A1)
	@start=$$(date +%s); VIEW_MODE=$* $(HANDOFF_A1_ENV) $(call run_pnr,$(SCRIPTS_DIR)/sdc_view.tcl,$(A1_LOGS)/6_sdc_$*.log); $(A1_TIME)
$(HANDOFF_A1)/view.sdc: $(SDC_FILE)
	@mkdir -p $(HANDOFF_A1)
	grep -v "^set_driving_cell" $(SDC_FILE) > $@
$(HANDOFF_A1)/$(HANDOFF_A1_NAME)_%.lib: $(A1_DIR)/6_final_ss.spef $(HANDOFF_A1)/view.sdc $(SCRIPTS_DIR)/timing_view.tcl \
		$(SCRIPTS_DIR)/liberty_limits.py
	@start=$$(date +%s); VIEW_CORNER=$* $(HANDOFF_A1_ENV) $(call run_pnr,$(SCRIPTS_DIR)/timing_view.tcl,$(A1_LOGS)/6_view_$*.log); $(A1_TIME)
	$(LIBERTY_LIMITS) $@ || { rm -f $@; exit 1; }
$(HANDOFF_A1)/$(HANDOFF_A1_NAME)_%.spef: $(A1_DIR)/6_final_ss.spef
	@mkdir -p $(HANDOFF_A1)
	cp $(A1_DIR)/6_final_$*.spef $@
$(HANDOFF_A1)/$(HANDOFF_A1_NAME).gds: $(A1_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_A1)
	cp $< $@

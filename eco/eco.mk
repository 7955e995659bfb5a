# stepping B: hold and transition ECO on stepping A's routed database
STEPPING_B_DIR ?= build/stepping_b
ECO_START ?= $(LAYOUT_DIR)
ECO_REPORTS = $(STEPPING_B_DIR)/reports
ECO_LOGS = $(STEPPING_B_DIR)/logs
ECO_SDC = $(STEPPING_B_DIR)/atemoya_sfa_b.sdc
ECO_SHIFT_SDC = $(STEPPING_B_DIR)/atemoya_sfa_b_shift.sdc
ECO_TIME = echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.log

# repair margins and the share of stepping A's cells that the ECO may add, resize or move
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 0.02
ECO_SHARE_LIMIT = 4.0

# the kit's contact resistances in ohms, from the extraction style of its Magic technology file
export KIT_VIA_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# Stepping A's files are named by their absolute paths, so that make takes them as they stand
# and never runs A's stages for the ECO. Build A first (make route).
ECO_START_FILES = $(addprefix $(abspath $(ECO_START))/,6_final.odb 6_final.def)

# stepping A's stage scripts serve B with B's folders and constraints
ECO_ENV = ECO_START=$(ECO_START) STEPPING_B_DIR=$(STEPPING_B_DIR) LAYOUT_DIR=$(STEPPING_B_DIR) \
	REPORTS_DIR=$(ECO_REPORTS) SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC)

.PHONY: stepping-b eco-checks eco-frozen eco-frozen-detects eco-share eco-clock-report eco-hold-area

stepping-b: $(STEPPING_B_DIR)/6_final_ss.spef $(STEPPING_B_DIR)/6_final.gds

# constraints by mode: stepping A's, then B's own
# Like stepping A's stages, B's are redone when the content of their inputs changes, not their dates.
$(STEPPING_B_DIR)/sdc.key: FORCE
	@$(HASH) $@ --files $(SDC_FILE) $(SHIFT_SDC_FILE) eco/atemoya_sfa_b.sdc
$(ECO_SDC): $(STEPPING_B_DIR)/sdc.key
	cat $(SDC_FILE) eco/atemoya_sfa_b.sdc > $@
$(ECO_SHIFT_SDC): $(STEPPING_B_DIR)/sdc.key
	cat $(SHIFT_SDC_FILE) eco/atemoya_sfa_b.sdc > $@

# parasitics of an ECO's layout, extracted as the sign-off extracts them
# OpenROAD extracts from the DEF with the kit's contact resistances. Net by net the router's own
# extraction read up to 36% less capacitance beside new wires (0.101 against 0.140 pF), and path by
# path it put setup up to 0.23 ns off the sign-off's either way, in steppings A and B alike.
# The corners are extracted side by side, one session each, with a log each.
define eco_extract
	extract_jobs=""; for corner in $(3); do \
		ECO_EXTRACT_DEF=$(1) ECO_EXTRACT_DIR=$(2) ECO_EXTRACT_CORNERS=$$corner openroad -threads $(THREADS) -no_init -no_splash \
			-exit eco/extract_round.tcl > $(basename $(4))_$$corner.log 2>&1 & extract_jobs="$$extract_jobs $$!"; \
	done; \
	for job in $$extract_jobs; do wait $$job || { tail -20 $(basename $(4))_*.log; exit 1; }; done
endef

# rounds of transition, hold and setup repair, incremental routing and fill
# A repaired net has no extracted parasitics until the next extraction, so each round starts from
# an extraction of the one before, the first from one of stepping A, and rounds end when one starts
# clean.
ECO_ROUNDS = 4
$(STEPPING_B_DIR)/6_eco.key: FORCE
	@$(HASH) $@ --files $(ECO_START_FILES) eco/stepping_b.tcl $(SCRIPTS_DIR)/pin_vias.tcl eco/extract_round.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) \
		eco/atemoya_sfa_b.sdc $(SCRIPTS_DIR)/load.tcl $(RCX_RULES_MAX) $(RCX_RULES_MIN) --values "ECO_ROUNDS=$(ECO_ROUNDS)" \
		"ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)" "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" "THREADS=$(THREADS)" \
		"KIT_VIA_RESISTANCE=$(KIT_VIA_RESISTANCE)"
$(addprefix $(STEPPING_B_DIR)/,6_final.odb 6_final.def 6_final.v) &: $(STEPPING_B_DIR)/6_eco.key | $(ECO_SDC) $(ECO_SHIFT_SDC)
	@rm -rf $(STEPPING_B_DIR)/round_* $(ECO_REPORTS) && mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@start=$$(date +%s); from=$(ECO_START); parasitics=$(STEPPING_B_DIR)/round_0; mkdir -p $$parasitics; \
	$(call eco_extract,$(ECO_START)/6_final.def,$$parasitics,ss ff,$(ECO_LOGS)/6_eco_0_rcx.log); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		dir=$(STEPPING_B_DIR)/round_$$round; mkdir -p $$dir/reports; \
		$(ECO_ENV) ECO_ROUND=$$round ECO_FROM=$$from ECO_PARASITICS=$$parasitics ECO_ROUND_DIR=$$dir \
			$(call run_pnr,eco/stepping_b.tcl,$(ECO_LOGS)/6_eco_$$round.log); \
		echo "round $$round"; \
		grep -E "^(before|eco):|^nets to route|faults|violations:" $(ECO_LOGS)/6_eco_$$round.log; \
		if grep -q "^touched 0$$" $$dir/reports/eco_counts.txt; then break; fi; \
		from=$$dir; parasitics=$$dir; \
		test $$round -eq $(ECO_ROUNDS) && break; \
		$(call eco_extract,$$dir/6_final.def,$$dir,ss ff,$(ECO_LOGS)/6_eco_$${round}_rcx.log); \
	done; \
	for file in 6_final.odb 6_final.def 6_final.v; do cp $$from/$$file $(STEPPING_B_DIR)/$$file; done; \
	cp $$from/reports/* $(ECO_REPORTS)/; \
	echo "$(notdir $(STEPPING_B_DIR)) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.log

# parasitics at each corner, and timing on them
$(STEPPING_B_DIR)/6_spef.key: FORCE $(STEPPING_B_DIR)/6_final.odb
	@$(HASH) $@ --files $(STEPPING_B_DIR)/6_final.def $(SDC_FILE) $(SHIFT_SDC_FILE) eco/atemoya_sfa_b.sdc eco/extract_round.tcl \
		$(SCRIPTS_DIR)/extract.tcl $(SCRIPTS_DIR)/report.tcl $(SCRIPTS_DIR)/load.tcl $(RCX_RULES_MAX) $(RCX_RULES_NOM) $(RCX_RULES_MIN) \
		--values "KIT_VIA_RESISTANCE=$(KIT_VIA_RESISTANCE)"
$(STEPPING_B_DIR)/6_final_ss.spef: $(STEPPING_B_DIR)/6_spef.key | $(ECO_SDC) $(ECO_SHIFT_SDC)
	@start=$$(date +%s); $(call eco_extract,$(STEPPING_B_DIR)/6_final.def,$(STEPPING_B_DIR),ss tt ff,$(ECO_LOGS)/6_rcx.log); \
		EXTRACTED=1 $(ECO_ENV) $(call run_pnr,$(SCRIPTS_DIR)/extract.tcl,$(ECO_LOGS)/6_spef.log); $(ECO_TIME)
	@grep -E "^worst slack|^tns" $(ECO_LOGS)/6_spef.log
	@echo "transition misses: $$(grep -c VIOLATED $(ECO_REPORTS)/6_final_drv.rpt) pins"

$(STEPPING_B_DIR)/6_final.gds: $(STEPPING_B_DIR)/6_final.odb $(SCRIPTS_DIR)/stream.py
	@start=$$(date +%s); klayout -zz -rd design=$(DESIGN_NAME) -rd def_file=$(STEPPING_B_DIR)/6_final.def -rd gds_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)" \
		-rd cell_gds="$(CELL_GDS)" -r $(SCRIPTS_DIR)/stream.py > $(ECO_LOGS)/6_gds.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }; $(ECO_TIME)
	@tail -2 $(ECO_LOGS)/6_gds.log

# the checks of stepping A's flow against B's constraints and pending rows, the share and the frozen objects
eco-checks: $(STEPPING_B_DIR)/6_final_ss.spef
	@for mode in func shift; do \
		CHECK_MODE=$$mode $(ECO_ENV) $(call run_pnr,$(SCRIPTS_DIR)/flow_checks.tcl,$(ECO_LOGS)/flow_checks_$$mode.log); \
	done
	python3 $(SCRIPTS_DIR)/flow_checks.py --results $(ECO_REPORTS)/flow_checks_func.txt $(ECO_REPORTS)/flow_checks_shift.txt \
		--logs $(ECO_LOGS)/flow_checks_func.log $(ECO_LOGS)/flow_checks_shift.log --pending signoff/pending \
		--design $(DESIGN_NAME)_b
	@$(MAKE) --no-print-directory eco-share eco-frozen eco-frozen-detects

eco-share: $(STEPPING_B_DIR)/6_final.odb
	@cat $(ECO_REPORTS)/eco_counts.txt
	@awk '$$1 == "share_pct" { found = 1; if ($$2 > $(ECO_SHARE_LIMIT)) { print "FAIL share " $$2 "% over $(ECO_SHARE_LIMIT)%"; exit 1 } } \
		END { if (!found) { print "FAIL no share in the counts"; exit 1 } }' $(ECO_REPORTS)/eco_counts.txt

# no flop or macro moved or resized, and a damaged DEF that must fail
ECO_FROZEN = python3 eco/frozen_objects.py --start $(ECO_START)/6_final.def --lib $(SLOW_LIB) --lef $(MACRO_LEF_FILES)
eco-frozen: $(STEPPING_B_DIR)/6_final.odb
	$(ECO_FROZEN) --final $(STEPPING_B_DIR)/6_final.def
eco-frozen-detects: $(STEPPING_B_DIR)/6_final.odb
	@python3 eco/damage_def.py --def $(STEPPING_B_DIR)/6_final.def --out $(STEPPING_B_DIR)/frozen_bad.def
	@if $(ECO_FROZEN) --final $(STEPPING_B_DIR)/frozen_bad.def > $(ECO_LOGS)/frozen_bad.log 2>&1; then \
		cat $(ECO_LOGS)/frozen_bad.log; echo "the damaged layout passed"; exit 1; \
	else grep FAIL $(ECO_LOGS)/frozen_bad.log; echo "the damaged layout was caught"; fi

# clock tree and hold-buffer figures of stepping A's targets, on B
eco-clock-report: $(STEPPING_B_DIR)/6_final_ss.spef
	SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) python3 $(SCRIPTS_DIR)/clock_report.py \
		--def $(STEPPING_B_DIR)/6_final.def --spef $(STEPPING_B_DIR)/6_final_CORNER.spef --logs $(ECO_LOGS) \
		--insertion $(INSERTION_MIN) $(INSERTION_MAX) --skew $(SKEW_MAX) --slew-limit $(CLOCK_SLEW_LIMIT)
eco-hold-area: $(STEPPING_B_DIR)/6_final.odb
	python3 $(SCRIPTS_DIR)/hold_area.py --def $(STEPPING_B_DIR)/6_final.def --lef $(SC_LEF) --limit $(HOLD_AREA_LIMIT)

# views of stepping B for the chip, from B's routed database and constraints
# The abstract is built although B keeps A's outline and pins, and is compared with A's.
HANDOFF_B = $(STEPPING_B_DIR)/handoff
HANDOFF_B_NAME = $(DESIGN_NAME)_b
HANDOFF_B_ENV = $(ECO_ENV) HANDOFF_DIR=$(HANDOFF_B) HANDOFF_NAME=$(HANDOFF_B_NAME)
.PHONY: handoff-b
handoff-b: $(addprefix $(HANDOFF_B)/$(HANDOFF_B_NAME),.lef .v .gds $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(HANDOFF)/$(DESIGN_NAME).lef
	@ls -l $(HANDOFF_B)
	@sed 1,/^MACRO/d $(HANDOFF)/$(DESIGN_NAME).lef > $(ECO_LOGS)/abstract_a.lef
	@sed 1,/^MACRO/d $(HANDOFF_B)/$(HANDOFF_B_NAME).lef > $(ECO_LOGS)/abstract_b.lef
	@if diff -q $(ECO_LOGS)/abstract_a.lef $(ECO_LOGS)/abstract_b.lef > /dev/null; then \
		echo "abstract of stepping B equals stepping A's below the MACRO line"; \
	else diff $(ECO_LOGS)/abstract_a.lef $(ECO_LOGS)/abstract_b.lef | head -20; echo "abstracts of steppings A and B differ"; fi
$(HANDOFF_B)/$(HANDOFF_B_NAME).lef $(HANDOFF_B)/$(HANDOFF_B_NAME).v &: $(STEPPING_B_DIR)/6_final_ss.spef $(SCRIPTS_DIR)/handoff.tcl
	@mkdir -p $(HANDOFF_B)
	@start=$$(date +%s); $(HANDOFF_B_ENV) $(call run_pnr,$(SCRIPTS_DIR)/handoff.tcl,$(ECO_LOGS)/6_handoff.log); $(ECO_TIME)
$(HANDOFF_B)/$(HANDOFF_B_NAME)_%.sdc: $(STEPPING_B_DIR)/6_final_ss.spef $(SCRIPTS_DIR)/sdc_view.tcl | $(ECO_SDC) $(ECO_SHIFT_SDC)
	@mkdir -p $(HANDOFF_B)
	@start=$$(date +%s); VIEW_MODE=$* $(HANDOFF_B_ENV) $(call run_pnr,$(SCRIPTS_DIR)/sdc_view.tcl,$(ECO_LOGS)/6_sdc_$*.log); $(ECO_TIME)
$(HANDOFF_B)/view.sdc: $(STEPPING_B_DIR)/6_final_ss.spef
	@mkdir -p $(HANDOFF_B)
	grep -v "^set_driving_cell" $(ECO_SDC) > $@
$(HANDOFF_B)/$(HANDOFF_B_NAME)_%.lib: $(STEPPING_B_DIR)/6_final_ss.spef $(HANDOFF_B)/view.sdc $(SCRIPTS_DIR)/timing_view.tcl \
		$(SCRIPTS_DIR)/liberty_limits.py
	@start=$$(date +%s); VIEW_CORNER=$* $(HANDOFF_B_ENV) $(call run_pnr,$(SCRIPTS_DIR)/timing_view.tcl,$(ECO_LOGS)/6_view_$*.log); $(ECO_TIME)
	$(LIBERTY_LIMITS) $@ || { rm -f $@; exit 1; }
$(HANDOFF_B)/$(HANDOFF_B_NAME)_%.spef: $(STEPPING_B_DIR)/6_final_ss.spef
	@mkdir -p $(HANDOFF_B)
	cp $(STEPPING_B_DIR)/6_final_$*.spef $@
$(HANDOFF_B)/$(HANDOFF_B_NAME).gds: $(STEPPING_B_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_B)
	cp $< $@

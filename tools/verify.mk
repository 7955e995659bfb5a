DFT = build/dft
SIM = poppy
EQUIV = eqcheck

.PHONY: scan-shift scan-shift-detects scan-shift-b scan-shift-b-detects scan-shift-a1 scan-shift-a1-detects xcheck equiv

# simulation models of the kit's cells and SRAMs
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS = -DFUNCTIONAL -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	-v $(SRAM_DIR)/verilog/$(BANK_MACRO).v -v $(SRAM_DIR)/verilog/$(TABLE_MACRO).v

# scan shift through every chain of a stepping's routed netlist
# Flops get a unit clock-to-output delay and every other cell none, so that registers behind the
# clock gates take their scan data on the same edge as the others.
SCAN_STEPPING ?= a
SCAN_NETLIST ?= $(DFT)/scan_shift/a/6_final.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR = $(DFT)/scan_shift/$(SCAN_STEPPING)
define run_shift
	$(SIM) sim $(SIM_MODELS) -DUNIT_DELAY=#1 -nospecify $(1) tb/scan_shift_tb.sv --top scan_shift_tb \
		--seed 1 +lengths=$(2) > $(3) 2>&1
endef

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@awk '{ print NF }' $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.txt
	@start=$$(date +%s); $(call run_shift,$(SCAN_NETLIST),$(SCAN_DIR)/lengths.txt,$(SCAN_DIR)/shift.log); \
		status=$$?; grep -E "^chain|scan shift|Error" $(SCAN_DIR)/shift.log | head -40; \
		echo "scan shift of $(SCAN_NETLIST) $$(( $$(date +%s) - start )) s"; \
		test $$status -eq 0 && grep -q "scan shift: all 16 chains pass" $(SCAN_DIR)/shift.log

# a chain cut and two flops exchanged between chains must both fail the shift
scan-shift-detects: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@awk '{ print NF }' $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.txt
	@for damage in cut swap; do \
		python3 tests/cases/scan_shift_bad/damage.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
			--damage $$damage --out $(SCAN_DIR)/$$damage.v || exit 1; \
		if $(call run_shift,$(SCAN_DIR)/$$damage.v,$(SCAN_DIR)/lengths.txt,$(SCAN_DIR)/$$damage.log); then \
			echo "the netlist with damage '$$damage' passed the scan shift"; exit 1; \
		fi; \
		if grep -q "chains pass" $(SCAN_DIR)/$$damage.log; then exit 1; fi; \
		grep -E "^chain .*mismatches|scan shift:" $(SCAN_DIR)/$$damage.log; \
		echo "damage '$$damage' was caught"; \
	done

# stepping A's routed netlist, as its handoff view writes it
$(DFT)/scan_shift/a/6_final.v: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $< "$(FILL_CELLS)" $@ > $(@D)/netlist.tcl
	@$(call run_pnr,$(@D)/netlist.tcl,$(@D)/netlist.log)

# Steppings B and A1 keep stepping A's chains. Their folders are set in files read after this
# one, so a second make takes the targets above with their netlists.
SCAN_B = SCAN_STEPPING=b SCAN_NETLIST=$(STEPPING_B_DIR)/6_final.v SCAN_CHAINS=$(ECO_START)/scan_chains.txt
SCAN_A1 = SCAN_STEPPING=a1 SCAN_NETLIST=$(A1_DIR)/6_final.v SCAN_CHAINS=$(A1_START)/scan_chains.txt
scan-shift-b:
	@$(MAKE) --no-print-directory scan-shift $(SCAN_B)
scan-shift-b-detects:
	@$(MAKE) --no-print-directory scan-shift-detects $(SCAN_B)
scan-shift-a1:
	@$(MAKE) --no-print-directory scan-shift $(SCAN_A1)
scan-shift-a1-detects:
	@$(MAKE) --no-print-directory scan-shift-detects $(SCAN_A1)

# four-state check of the RTL: no control output unknown after reset
xcheck:
	@mkdir -p $(DFT)/xcheck
	@$(SIM) sim $(SIM_MODELS) $(RTL_FILES) tb/xcheck_tb.sv --top xcheck_tb --seed 1 \
		> $(DFT)/xcheck/xcheck.log 2>&1; status=$$?; \
		grep -E "^xcheck:|ERROR|: error" $(DFT)/xcheck/xcheck.log | head -20; \
		test $$status -eq 0 && grep -q "control outputs known" $(DFT)/xcheck/xcheck.log

# equivalence of the last netlist of the flow with the RTL
# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with everything one folder below. Stages of a second synthesis guide the search,
# and that synthesis must give the flow's netlist byte for byte.
EQUIV_DIR = $(DFT)/equiv
EQUIV_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/6_final.odb),$(LAYOUT_DIR)/6_final.odb,$(LAYOUT_DIR)/4_2_place.odb)
EQUIV_WALL = 1200
EQUIV_LIBS = $(SLOW_LIB) $(MACRO_LIB_FILES)
comma := ,
space := $(subst ,, )
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))')))

equiv: $(EQUIV_STAGE)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@start=$$(date +%s); \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_LIB_FILES="$(SLOW_LIB) $(MACRO_LIB_FILES)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(EQUIV_DIR)/synth.v SYNTH_STAT=$(EQUIV_DIR)/synth.stat \
	$(SYNTH) -e "rename synthesize synthesize_flow; proc synthesize {args} { synthesize_flow {*}\$$args -stages $(EQUIV_DIR)/in/stages }" \
		"source tools/synth.tcl" > $(EQUIV_DIR)/stages.log 2>&1 || { tail -20 $(EQUIV_DIR)/stages.log; exit 1; }; \
	cmp -s $(EQUIV_DIR)/synth.v $(FLOW)/1_synth.v || { echo "the stages do not belong to $(FLOW)/1_synth.v"; exit 1; }; \
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }; \
	printf 'read_db %s\nwrite_verilog %s\n' $(EQUIV_STAGE) $(EQUIV_DIR)/netlist.v > $(EQUIV_DIR)/netlist.tcl; \
	$(call run_pnr,$(EQUIV_DIR)/netlist.tcl,$(EQUIV_DIR)/netlist.log); \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text, ports = re.subn(r"\n\s*scan_out,", "", text, count=1); \
		text, outputs = re.subn(r"\boutput \[15:0\] scan_out;", "wire [15:0] scan_out;", text, count=1); \
		ports + outputs == 2 or sys.exit("scan_out not found in " + sys.argv[1]); \
		open(sys.argv[2], "w").write(text)' $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/in/netlist.v || exit 1; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(DESIGN_NAME)"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_sym, clk_fab]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml; \
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 run.log; echo "equivalence $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0

# the bench with its bound range and grant assertions, which the sign-off bench may not hold
UNIT_CHECK_RUNS = workload scenario_a reset_sym reset_fab reset_both early_stall enable modcod ahb short_sf drops
.PHONY: unit-checks
unit-checks:
	@mkdir -p $(DFT)/unit_checks
	@for run in $(UNIT_CHECK_RUNS); do \
		$(SIM) sim $(SIM_MODELS) $(RTL_FILES) tb/sfa_tb_pkg.sv tb/sfa_unit_checks.sv tb/atemoya_sfa_tb.sv \
			--top atemoya_sfa_tb --seed 1 +test=$$run > $(DFT)/unit_checks/$$run.log 2>&1; status=$$?; \
		grep -E "PASS|FAIL|ERROR|Assertion|error" $(DFT)/unit_checks/$$run.log | tail -3; \
		test $$status -eq 0 || { echo "unit checks: run $$run failed"; exit 1; }; \
	done; echo "unit checks: $(UNIT_CHECK_RUNS) pass"

# the read path alone under the worst bank pattern: crossbar, bank array and lane readers, at 8 and 9 lanes
READ_PATH_DIR ?= $(DFT)/read_path
READ_PATH_RUN = $(SIM) sim $(SIM_MODELS) $(RTL_FILES) tb/sfa_unit_checks.sv tests/read_path/read_path_tb.sv \
	--top read_path_tb --seed 1 --threads 4
.PHONY: read-path-bench read-path-bench-detects
read-path-bench:
	@mkdir -p $(READ_PATH_DIR)
	@for lanes in 8 9; do \
		$(READ_PATH_RUN) -GNUM_CARRIERS=$$lanes > $(READ_PATH_DIR)/lanes_$$lanes.log 2>&1; status=$$?; \
		grep -E "^read path|READ PATH|ERROR" $(READ_PATH_DIR)/lanes_$$lanes.log | head -12; \
		test $$status -eq 0 && grep -q "READ PATH PASS" $(READ_PATH_DIR)/lanes_$$lanes.log \
			|| { echo "read path bench: $$lanes lanes failed"; exit 1; }; \
	done; echo "read path bench: 8 and 9 lanes pass"

# read group 0 slowed to one word in two cycles must fail both the FIFO and the grant checks
read-path-bench-detects:
	@mkdir -p $(READ_PATH_DIR)
	@for lanes in 8 9; do \
		log=$(READ_PATH_DIR)/slow_group_$$lanes.log; \
		if $(READ_PATH_RUN) -GNUM_CARRIERS=$$lanes -DREAD_PATH_SLOW_GROUP > $$log 2>&1; then \
			echo "read path bench: the slow group passed with $$lanes lanes"; exit 1; \
		fi; \
		grep -E "failed [0-9]+ times|READ PATH" $$log; \
		grep -q "fifo_never_empty failed" $$log && grep -q "grant_bound failed" $$log || exit 1; \
		echo "read path bench: the slow group was caught with $$lanes lanes"; \
	done

# port-level benches: sequence-error drops, the bus after a fabric reset, and stepping A1's
# stream-error flag on first-beat drops
STREAM_BUS_DIR = $(DFT)/stream_bus
define run_stream_bus
	@mkdir -p $(STREAM_BUS_DIR)
	@start=$$(date +%s); $(SIM) sim $(SIM_MODELS) $(1) tb/sfa_tb_pkg.sv tests/stream_bus/stream_bus_tb.sv \
		--top stream_bus_tb --seed 1 --threads 2 +test=$(2) > $(STREAM_BUS_DIR)/$(2).log 2>&1; status=$$?; \
		grep -aE "ERROR|FATAL|Fatal|^carrier|write taken" $(STREAM_BUS_DIR)/$(2).log | head -30; \
		grep -a "^STREAM BUS" $(STREAM_BUS_DIR)/$(2).log; \
		echo "stream bus $(2): exit $$status, $$(( $$(date +%s) - start )) s"; \
		test $$status -eq 0 && grep -q "^STREAM BUS PASS: $(2)$$" $(STREAM_BUS_DIR)/$(2).log
endef

.PHONY: stream-bus-all stream-bus-drops stream-bus-restart-drop stream-bus-page-drop stream-bus-fabric-reset stream-bus-a1
stream-bus-all: stream-bus-drops stream-bus-fabric-reset stream-bus-a1
stream-bus-drops: stream-bus-restart-drop stream-bus-page-drop
stream-bus-restart-drop:
	$(call run_stream_bus,$(RTL_FILES),restart_drop)
stream-bus-page-drop:
	$(call run_stream_bus,$(RTL_FILES),page_drop)
stream-bus-fabric-reset:
	$(call run_stream_bus,$(RTL_FILES),fabric_reset_wait)

# runs on the patched copies of stepping A1
stream-bus-a1: a1-copies
	$(call run_stream_bus,$(A1_RTL_FILES),first_beat_flag)

# the superframe bench: configuration held for the running superframe, and a kept ticket that can never fit
SUPERFRAME_DIR = $(DFT)/superframe
SUPERFRAME_RUNS = hdr_gain sf_format sf_scramble_init pl_scramble_init kept_ticket kept_ticket_7
SUPERFRAME_RUN = $(SIM) sim $(SIM_MODELS) $(RTL_FILES) tb/sfa_tb_pkg.sv tests/superframe/superframe_tb.sv \
	--top superframe_tb --seed 1 --threads 2
.PHONY: superframe-bench superframe-bench-detects
superframe-bench:
	@mkdir -p $(SUPERFRAME_DIR)
	@failed=""; for run in $(SUPERFRAME_RUNS); do \
		start=$$(date +%s); \
		$(SUPERFRAME_RUN) +test=$$run > $(SUPERFRAME_DIR)/$$run.log 2>&1; status=$$?; \
		grep -m 2 "^ERROR" $(SUPERFRAME_DIR)/$$run.log; grep "superframe bench" $(SUPERFRAME_DIR)/$$run.log; \
		echo "$$run: exit $$status, $$(( $$(date +%s) - start )) s"; \
		test $$status -eq 0 && grep -q "superframe bench $$run: PASS" $(SUPERFRAME_DIR)/$$run.log \
			|| failed="$$failed $$run"; \
	done; \
	test -z "$$failed" || { echo "superframe bench: failed:$$failed"; exit 1; }; \
	echo "superframe bench: $(SUPERFRAME_RUNS) pass"

# every run with its write taken a strobe early, or without the shorter length, must fail
superframe-bench-detects:
	@mkdir -p $(SUPERFRAME_DIR)
	@for run in $(SUPERFRAME_RUNS); do \
		log=$(SUPERFRAME_DIR)/$$run.detect.log; \
		if $(SUPERFRAME_RUN) +test=$$run +detect > $$log 2>&1; then \
			echo "superframe bench: $$run passed with its bad input"; exit 1; \
		fi; \
		grep -q "superframe bench $$run: FAIL" $$log || { tail -5 $$log; exit 1; }; \
		grep -E "symbols differ|reads" $$log | head -3; \
		echo "superframe bench: $$run was caught"; \
	done

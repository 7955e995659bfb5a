# stepping A1's cones are mapped by gatesyn onto the spare kinds, with tools/eco_patch.tcl
A1_MAP_FILES = tools/eco_patch.tcl
A1_MAP_COMMAND = $(SYNTH) tools/eco_patch.tcl

# A's final netlist with the patch against A1's synthesized netlist, register by register
# A1's netlist has no scan chains, so scan_out leaves both netlists and scan_en and test_mode are
# held at 0. The checker runs in the real folder, with its inputs one folder below.
A1_EQUIV_DIR = $(A1_DIR)/equiv_patch

.PHONY: a1-patch-equiv

a1-patch-equiv: $(A1_DIR)/patch.json
	@rm -rf $(A1_EQUIV_DIR) && mkdir -p $(A1_EQUIV_DIR)/in
	@for pair in 1_synth.v:a1_synth.v a_patched.v:a_patched.v; do \
		python3 -c 'import re, sys; text = open(sys.argv[1]).read(); header = text.index(");"); \
			head, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header], count=1); \
			text, outputs = re.subn(r"\boutput\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", head + text[header:], count=1); \
			ports + outputs == 2 or sys.exit("scan_out not found in " + sys.argv[1]); \
			open(sys.argv[2], "w").write(text)' $(A1_DIR)/$${pair%%:*} $(A1_EQUIV_DIR)/in/$${pair##*:} || exit 1; \
	done
	@{ echo "input_paths: ['in/a1_synth.v', 'in/a_patched.v']"; \
	  echo "verilog_design1_top: $(DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(DESIGN_NAME)"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: strict"; \
	  echo "clock: [clk_sym, clk_fab]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(A1_EQUIV_DIR)/job.yaml
	@start=$$(date +%s); cd $$(realpath $(A1_EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -1 run.log; echo "equivalence of the patch $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0

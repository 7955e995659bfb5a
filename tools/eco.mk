# equivalence of stepping B's final netlist with stepping A's, register by register
# Both netlists hold the same scan chains, so no port is taken off and no input is held, and the
# proof covers the shift mode too. The checker runs in the real folder, as for equiv.
EQUIV_B_DIR = $(STEPPING_B_DIR)/equiv

.PHONY: equiv-b

equiv-b: $(STEPPING_B_DIR)/6_final.odb
	@rm -rf $(EQUIV_B_DIR) && mkdir -p $(EQUIV_B_DIR)/in
	@cp $(STEPPING_B_DIR)/stepping_a.v $(EQUIV_B_DIR)/in/stepping_a.v
	@cp $(STEPPING_B_DIR)/6_final.v $(EQUIV_B_DIR)/in/stepping_b.v
	@{ echo "input_paths: ['in/stepping_a.v', 'in/stepping_b.v']"; \
	  echo "verilog_design1_top: $(DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(DESIGN_NAME)"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: strict"; \
	  echo "clock: [clk_sym, clk_fab]"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_B_DIR)/job.yaml
	@start=$$(date +%s); cd $$(realpath $(EQUIV_B_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -2 run.log; echo "equivalence of stepping B $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0

# equivalence of stepping A1's final netlist with the synthesized netlist of its patched RTL
# The synthesized netlist has no chains and the new flops are on none, so, as for equiv,
# scan_out becomes a wire in both netlists and scan_en and test_mode are held at 0. The spare
# cells that stay unused load nothing and drop out of the proof.
EQUIV_A1_DIR = $(A1_DIR)/equiv
define scan_out_wire
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		header = re.search(r"module\s+$(DESIGN_NAME)\s*\((.*?)\);", text, re.S); \
		ports = [port.strip() for port in header[1].split(",")] if header else []; \
		"scan_out" in ports or sys.exit("scan_out not found in " + sys.argv[1]); \
		text = text[:header.start(1)] + ", ".join(port for port in ports if port != "scan_out") + text[header.end(1):]; \
		text, outputs = re.subn(r"\boutput \[15:0\] scan_out;", "wire [15:0] scan_out;", text, count=1); \
		outputs == 1 or sys.exit("scan_out not found in " + sys.argv[1]); \
		open(sys.argv[2], "w").write(text)' $(1) $(2)
endef

.PHONY: equiv-a1

equiv-a1: $(A1_DIR)/6_final.odb $(A1_DIR)/1_synth.v
	@rm -rf $(EQUIV_A1_DIR) && mkdir -p $(EQUIV_A1_DIR)/in
	@$(call scan_out_wire,$(A1_DIR)/1_synth.v,$(EQUIV_A1_DIR)/in/synth.v)
	@$(call scan_out_wire,$(A1_DIR)/6_final.v,$(EQUIV_A1_DIR)/in/final.v)
	@{ echo "input_paths: ['in/synth.v', 'in/final.v']"; \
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
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_A1_DIR)/job.yaml
	@start=$$(date +%s); cd $$(realpath $(EQUIV_A1_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -2 run.log; echo "equivalence of stepping A1 $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0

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

# stepping A1, logic side: patched copies of the RTL and bench, their synthesis, and the patch on spare cells
A1_DIR ?= build/stepping_a1
A1_START ?= $(LAYOUT_DIR)

# The cone map and the annealed assignment walk sets of names, whose order follows the hash seed,
# so the seed is fixed for a build to repeat.
export PYTHONHASHSEED = 0

# names are fixed here, before the synthesis of the copies sets RTL_FILES for itself
A1_RTL_FILES := $(addprefix $(A1_DIR)/,$(RTL_FILES))
A1_TB_SOURCES := $(wildcard tb/*)
A1_TB_FILES := $(addprefix $(A1_DIR)/,$(A1_TB_SOURCES))
A1_RTL_PATCH = eco/stepping_a1/rtl.patch
A1_BENCH_PATCH = eco/stepping_a1/bench.patch

# stepping A's final database is named by its absolute path, so that make never runs A's stages for A1
A1_START_ODB = $(abspath $(A1_START))/6_final.odb
A1_START_DEF = $(abspath $(A1_START))/6_final.def

.PHONY: a1-copies a1-synth a1-patch

a1-copies: $(A1_DIR)/design.json
a1-synth: $(A1_DIR)/1_synth.v
	@grep -m1 " cells$$" $(A1_DIR)/1_synth.stat
a1-patch: $(A1_DIR)/patch.json

# copies of rtl/ and tb/ with the patches applied, and a design description that names them
$(A1_DIR)/copies.key: FORCE
	@$(HASH) $@ --files design.json $(RTL_FILES) $(A1_TB_SOURCES) $(A1_RTL_PATCH) $(A1_BENCH_PATCH)
$(A1_DIR)/design.json $(A1_RTL_FILES) $(A1_TB_FILES) &: $(A1_DIR)/copies.key
	@rm -rf $(A1_DIR)/rtl $(A1_DIR)/tb && mkdir -p $(A1_DIR)
	cp -r rtl tb $(A1_DIR)/
	patch -d $(A1_DIR) -p1 --quiet --forward --no-backup-if-mismatch < $(A1_RTL_PATCH)
	test ! -s $(A1_BENCH_PATCH) || patch -d $(A1_DIR) -p1 --quiet --forward --no-backup-if-mismatch < $(A1_BENCH_PATCH)
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
		design["bench"]["plusargs"].append("+test=stream_error"); \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(A1_DIR)

# synthesis of the copies with stepping A's script and settings
$(A1_DIR)/1_synth.key: FORCE $(A1_DIR)/design.json $(MACRO_LIB_FILES) $(MACRO_LEF_FILES)
	@$(HASH) $@ --files $(A1_DIR)/design.json $(A1_RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk \
		$(SLOW_LIB) $(MACRO_LIB_FILES) $(MACRO_LEF_FILES) $(TECH_LEF) $(SC_LEF) \
		--values "DONT_USE_CELLS=$(DONT_USE_CELLS)" "THREADS=$(THREADS)"
$(A1_DIR)/1_synth.v: private RTL_FILES = $(A1_RTL_FILES)
$(A1_DIR)/1_synth.v: $(A1_DIR)/1_synth.key
	@mkdir -p $(A1_DIR)/logs
	@start=$$(date +%s); $(call run_synth,$@,$(A1_DIR)/1_synth.stat,$(A1_DIR)/logs/1_synth.log); \
		echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(A1_DIR)/logs/times.log

# stepping A's final netlist, written from its database
$(A1_DIR)/a_final.key: FORCE
	@$(HASH) $@ --files $(A1_START_ODB)
$(A1_DIR)/a_final.v: $(A1_DIR)/a_final.key
	@mkdir -p $(A1_DIR)/logs
	@printf 'read_db %s\nwrite_verilog %s\n' $(A1_START_ODB) $@ > $(A1_DIR)/a_final.tcl
	@$(call run_pnr,$(A1_DIR)/a_final.tcl,$(A1_DIR)/logs/a_final.log)

# changed registers and their cones, mapped onto the spare kinds, and A's netlist with that patch
# The mapping needs a buffer kind. cones.py takes every buffer out again, because buffers on long
# nets are placed by the layout step.
A1_SPARE_KINDS = inv_2 nand2_1 nand2_2 nor2_1 xor2_1 xnor2_1 a21oi_1 o21ai_1 a22oi_1 mux2_1 buf_4
A1_PATTERN_WORDS = 128
A1_MAP_ROUNDS = 8
A1_REUSE ?= near
A1_REUSE_REACH = 100
$(A1_DIR)/patch.key: FORCE $(A1_DIR)/1_synth.v $(A1_DIR)/a_final.v
	@$(HASH) $@ --files $(A1_DIR)/1_synth.v $(A1_DIR)/a_final.v $(A1_START_DEF) eco/stepping_a1/cones.py $(SLOW_LIB) \
		$(MACRO_LIB_FILES) $(A1_MAP_FILES) --values "A1_SPARE_KINDS=$(A1_SPARE_KINDS)" "A1_PATTERN_WORDS=$(A1_PATTERN_WORDS)" \
		"A1_MAP_ROUNDS=$(A1_MAP_ROUNDS)" "A1_MAP_COMMAND=$(A1_MAP_COMMAND)" "A1_REUSE=$(A1_REUSE)" "A1_REUSE_REACH=$(A1_REUSE_REACH)"
$(A1_DIR)/patch.json $(A1_DIR)/a_patched.v &: $(A1_DIR)/patch.key
	@mkdir -p $(A1_DIR)/logs && rm -f $(A1_DIR)/patch.json $(A1_DIR)/a_patched.v
	python3 eco/stepping_a1/cones.py --a-netlist $(A1_DIR)/a_final.v --a1-netlist $(A1_DIR)/1_synth.v \
		--def $(A1_START_DEF) --lib $(SLOW_LIB) --macro-lib $(MACRO_LIB_FILES) --kinds $(A1_SPARE_KINDS) \
		--words $(A1_PATTERN_WORDS) --map-rounds $(A1_MAP_ROUNDS) --map-command "$(A1_MAP_COMMAND)" --reuse $(A1_REUSE) --reuse-reach $(A1_REUSE_REACH) --work $(A1_DIR)/cones \
		--apply $(A1_DIR)/a_patched.v --out $(A1_DIR)/patch.json \
		> $(A1_DIR)/logs/cones.log 2>&1; status=$$?; cat $(A1_DIR)/logs/cones.log; test $$status -eq 0

# stepping A1: the changed nets routed over stepping A's wiring, every other wire and via held
# The router moves neighbours even of fixed or dont_touch nets, so it works on a scratch DEF in
# which every other net is a special net, and only the changed nets' wiring comes back.
A1_DIR ?= build/stepping_a1
A1_LOGS = $(A1_DIR)/logs
HELD_ROUTES = python3 eco/held_routes.py
HELD_ROUTES_LEF = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)
ROUTE_CHANGED_SETTINGS = MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT \
	GRT_CONGESTION_ITERATIONS ANTENNA_RATIO_MARGIN THREADS
ROUTE_CHANGED_ENV = ROUTE_SCRATCH_DEF=$(A1_DIR)/6_route_scratch.def ROUTE_ROUTED_DEF=$(A1_DIR)/6_route_routed.def \
	ROUTE_REPORTS=$(A1_DIR)/reports

$(A1_DIR)/6_route.key: FORCE $(A1_DIR)/6_eco.def $(A1_DIR)/changed_nets.txt
	@$(HASH) $@ --files $(A1_DIR)/6_eco.def $(A1_DIR)/changed_nets.txt eco/held_routes.py eco/route_changed.tcl \
		$(HELD_ROUTES_LEF) --values $(foreach name,$(ROUTE_CHANGED_SETTINGS),"$(name)=$($(name))")
$(A1_DIR)/6_route.def: $(A1_DIR)/6_route.key
	@mkdir -p $(A1_LOGS)
	@start=$$(date +%s); \
	$(HELD_ROUTES) scratch --def $(A1_DIR)/6_eco.def --changed $(A1_DIR)/changed_nets.txt --lef $(HELD_ROUTES_LEF) \
		--out $(A1_DIR)/6_route_scratch.def > $(A1_LOGS)/6_route_scratch.log 2>&1 \
		|| { cat $(A1_LOGS)/6_route_scratch.log; exit 1; }; \
	cat $(A1_LOGS)/6_route_scratch.log; \
	$(ROUTE_CHANGED_ENV) $(call run_pnr,eco/route_changed.tcl,$(A1_LOGS)/6_route.log); \
	grep -E "^(changed nets|router violations|antenna violations)" $(A1_LOGS)/6_route.log; \
	$(HELD_ROUTES) splice --def $(A1_DIR)/6_eco.def --changed $(A1_DIR)/changed_nets.txt --lef $(HELD_ROUTES_LEF) \
		--scratch $(A1_DIR)/6_route_scratch.def --routed $(A1_DIR)/6_route_routed.def --out $@ \
		> $(A1_LOGS)/6_route_splice.log 2>&1 || { cat $(A1_LOGS)/6_route_splice.log; exit 1; }; \
	cat $(A1_LOGS)/6_route_splice.log; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(A1_LOGS)/times.log

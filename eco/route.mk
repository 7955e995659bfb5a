# stepping A1: the changed nets routed over stepping A's wiring, every other wire and via held
# The router moves neighbours even of fixed or dont_touch nets, so it works on a scratch DEF in
# which every other net is a special net, and only the changed nets' wiring comes back.
A1_DIR ?= build/stepping_a1
A1_LOGS = $(A1_DIR)/logs
HELD_ROUTES = python3 eco/held_routes.py
HELD_ROUTES_LEF = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)

# The route runs on its own thread count, pinned, since the router's result may depend on it.
ROUTE_THREADS = 8
$(A1_DIR)/6_route.key $(A1_DIR)/6_route.def: THREADS = $(ROUTE_THREADS)

# detailed route calls in one session, and rounds that route held neighbours of the faults again
ROUTE_CALLS = 2
ROUTE_ROUNDS = 8
# iterations of one detailed route call, and the violations on changed nets that a call leaves
# to the next round
ROUTE_END_ITER = 8
ROUTE_LEAVE = 20
# held nets this close (um) to a pin without access or to a violation on a changed net are routed
# again with the changed nets
ROUTE_MARGIN = 1.0
# A round that leaves more violations on changed nets than this ends the rounds with its faults.
# The held neighbours of 2,300 violations take about a minute to find.
ROUTE_MAX_PLACES = 5000

ROUTE_CHANGED_SETTINGS = MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT \
	GRT_CONGESTION_ITERATIONS ANTENNA_RATIO_MARGIN THREADS ROUTE_CALLS ROUTE_ROUNDS ROUTE_MARGIN ROUTE_MAX_PLACES ROUTE_END_ITER ROUTE_LEAVE
ROUTE_EXTRA = $(A1_DIR)/route_extra_nets.txt
ROUTE_CHANGED_ENV = ROUTE_SCRATCH_DEF=$(A1_DIR)/6_route_scratch.def ROUTE_ROUTED_DEF=$(A1_DIR)/6_route_routed.def \
	ROUTE_REPORTS=$(A1_DIR)/reports ROUTE_CALLS=$(ROUTE_CALLS) ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_LEAVE=$(ROUTE_LEAVE) ROUTE_NEIGHBOURS=$(A1_DIR)/route_neighbours.txt \
	ROUTE_PLACES=$(A1_DIR)/route_places.txt ROUTE_ANTENNA_NETS=$(A1_DIR)/antenna_nets.txt
ROUTE_CHECK_ENV = ROUTE_CHECK_DEF=$(A1_DIR)/6_route.def ROUTE_REPORTS=$(A1_DIR)/reports ROUTE_CHANGED_NETS=$(A1_DIR)/route_nets.txt

$(A1_DIR)/6_route.key: FORCE $(A1_DIR)/6_eco.def $(A1_DIR)/changed_nets.txt
	@$(HASH) $@ --files $(A1_DIR)/6_eco.def $(A1_DIR)/changed_nets.txt eco/held_routes.py eco/route_changed.tcl \
		$(HELD_ROUTES_LEF) --values $(foreach name,$(ROUTE_CHANGED_SETTINGS),"$(name)=$($(name))")

# A round that ends on a pin without access or walled in, or with violations on changed nets, hands the held
# nets beside them to the next round, which routes them again with the changed nets. They are
# listed in route_extra_nets.txt. That round starts from the wiring that the last one left, the
# freed held nets from their own, so that the router repairs it rather than routing every changed
# net anew. Antenna faults left on changed nets fail nothing here and are
# listed in antenna_nets.txt for the layout step's diodes. The spliced DEF is checked again. Faults
# left after the last round are written to route_faults.txt, which fails a1-checks, and the layout
# goes on so that every later check sees them.
$(A1_DIR)/6_route.def: $(A1_DIR)/6_route.key
	@mkdir -p $(A1_LOGS)
	@start=$$(date +%s); rm -f $(ROUTE_EXTRA) $(A1_DIR)/antenna_nets.txt $(A1_DIR)/route_faults.txt $(A1_LOGS)/6_route_[0-9]*.log \
		$(A1_DIR)/6_route_routed.def; \
	touch $(ROUTE_EXTRA) $(A1_DIR)/route_faults.txt; \
	for round in $$(seq 1 $(ROUTE_ROUNDS)); do \
		previous=; test -f $(A1_DIR)/6_route_routed.def && previous="--previous $(A1_DIR)/6_route_routed.def"; \
		$(HELD_ROUTES) scratch --def $(A1_DIR)/6_eco.def --changed $(A1_DIR)/changed_nets.txt --extra $(ROUTE_EXTRA) $$previous \
			--lef $(HELD_ROUTES_LEF) --out $(A1_DIR)/6_route_scratch.def > $(A1_LOGS)/6_route_scratch.log 2>&1 \
			|| { cat $(A1_LOGS)/6_route_scratch.log; exit 1; }; \
		echo "round $$round: $$(cat $(A1_LOGS)/6_route_scratch.log), $$(( $$(date +%s) - start )) s in"; \
		rm -f $(A1_DIR)/route_neighbours.txt $(A1_DIR)/route_places.txt; \
		if ( $(ROUTE_CHANGED_ENV) $(call run_pnr,eco/route_changed.tcl,$(A1_LOGS)/6_route.log) ) > /dev/null; then \
			grep -E "^(changed nets|detailed route call|router violations|antenna violations)" $(A1_LOGS)/6_route.log; \
			break; \
		fi; \
		cp $(A1_LOGS)/6_route.log $(A1_LOGS)/6_route_$$round.log; \
		grep -E "^(detailed route call|router violations|held neighbours)|No access point" $(A1_LOGS)/6_route.log; \
		places=$$(cat $(A1_DIR)/route_places.txt 2>/dev/null | grep -c .); \
		if [ $$places -gt $(ROUTE_MAX_PLACES) ]; then \
			echo "changed nets not routed clean after round $$round: $$places violations, over $(ROUTE_MAX_PLACES)" \
				| tee $(A1_DIR)/route_faults.txt; break; \
		fi; \
		pins=$$(grep -o "No access point for [^ ]*" $(A1_LOGS)/6_route.log | cut -d" " -f5 | sort -u); \
		walled=$$($(call walled_pins,$(A1_LOGS)/6_route.log) | sort -u); \
		touch $(A1_DIR)/route_neighbours.txt $(A1_DIR)/route_places.txt; \
		$(HELD_ROUTES) neighbours --def $(A1_DIR)/6_eco.def --changed $(A1_DIR)/changed_nets.txt --extra $(ROUTE_EXTRA) \
			--lef $(HELD_ROUTES_LEF) --pins $$pins --walled $$walled --places $(A1_DIR)/route_places.txt --named $(A1_DIR)/route_neighbours.txt --margin $(ROUTE_MARGIN) \
			--out $(A1_DIR)/route_beside.txt || exit 1; \
		added=$$(sort -u $(A1_DIR)/route_beside.txt | grep -vxF -f $(ROUTE_EXTRA)); \
		if [ -z "$$added" -o $$round -eq $(ROUTE_ROUNDS) ]; then \
			echo "changed nets not routed clean after round $$round" | tee $(A1_DIR)/route_faults.txt; break; \
		fi; \
		echo "$$added" >> $(ROUTE_EXTRA); \
		echo "round $$round: held nets routed again: $$(echo $$added)"; \
	done; \
	$(HELD_ROUTES) splice --def $(A1_DIR)/6_eco.def --changed $(A1_DIR)/changed_nets.txt --extra $(ROUTE_EXTRA) \
		--lef $(HELD_ROUTES_LEF) --scratch $(A1_DIR)/6_route_scratch.def --routed $(A1_DIR)/6_route_routed.def --out $@ \
		> $(A1_LOGS)/6_route_splice.log 2>&1 || { cat $(A1_LOGS)/6_route_splice.log; exit 1; }; \
	cat $(A1_LOGS)/6_route_splice.log; \
	cat $(A1_DIR)/changed_nets.txt $(ROUTE_EXTRA) > $(A1_DIR)/route_nets.txt; \
	( $(ROUTE_CHECK_ENV) $(call run_pnr,eco/route_changed.tcl,$(A1_LOGS)/6_route_check.log) ) \
		|| echo "the spliced DEF has faults on changed nets (logs/6_route_check.log)" >> $(A1_DIR)/route_faults.txt; \
	grep -E "^spliced DEF" $(A1_LOGS)/6_route_check.log; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(A1_LOGS)/times.log

# checks run on every landing (make check); the flow targets come from the Makefile

CHECK_LOG := build/check

# The function checks, mostly simulation, run beside the flow and its checks. Both ECOs start on
# the routed stepping A as soon as its parasitics are written, beside the flow's own checks and the
# checks that follow. Stepping A1 is built by its own target, whose second make keeps the route of
# the changed nets from running twice (a1-ci). The scan shift of A and B waits for B's ECO, and A1's
# for A1's build, since they run on the routed netlists.
SCAN_CHECKS = scan-shift scan-shift-detects scan-shift-b scan-shift-b-detects
check:
	@mkdir -p $(CHECK_LOG)
	@rm -f $(CHECK_LOG)/results
	@$(MAKE) --no-print-directory check-step STEP=function \
		COMMAND="signoff run signoff/atemoya_sfa.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function" & \
	function=$$!; \
	$(MAKE) --no-print-directory check-step STEP=model COMMAND="python3 -m pytest -q -p no:cacheprovider model"; \
	if $(MAKE) --no-print-directory $(LAYOUT_DIR)/6_final_ss.spef > $(CHECK_LOG)/layout.log 2>&1; then \
		( $(MAKE) --no-print-directory check-step STEP=eco COMMAND="$(MAKE) --no-print-directory eco-checks equiv-b"; \
		  $(MAKE) --no-print-directory check-step STEP=scan COMMAND="$(MAKE) --no-print-directory $(SCAN_CHECKS)" ) & \
		eco=$$!; \
		$(MAKE) --no-print-directory check-step STEP=a1 COMMAND="$(MAKE) --no-print-directory a1-ci" & \
		a1=$$!; \
	else \
		tail -40 $(CHECK_LOG)/layout.log; \
		echo "eco fail" >> $(CHECK_LOG)/results; echo "scan fail" >> $(CHECK_LOG)/results; \
		echo "a1 fail" >> $(CHECK_LOG)/results; echo "scan-a1 fail" >> $(CHECK_LOG)/results; \
		eco=; a1=; \
	fi; \
	$(MAKE) --no-print-directory check-step STEP=flow COMMAND="$(MAKE) --no-print-directory ci-flow"; \
	$(MAKE) --no-print-directory check-step STEP=early COMMAND="$(MAKE) --no-print-directory early"; \
	$(MAKE) --no-print-directory check-step STEP=floorplan COMMAND="$(MAKE) --no-print-directory check-floorplan check-floorplan-detects"; \
	$(MAKE) --no-print-directory check-step STEP=xcheck COMMAND="$(MAKE) --no-print-directory xcheck"; \
	$(MAKE) --no-print-directory check-step STEP=units COMMAND="$(MAKE) --no-print-directory unit-checks read-path-bench read-path-bench-detects stream-bus-all superframe-bench superframe-bench-detects"; \
	$(MAKE) --no-print-directory check-step STEP=equiv COMMAND="$(MAKE) --no-print-directory equiv"; \
	wait $$function $$eco $$a1; \
	if [ -n "$$a1" ]; then \
		$(MAKE) --no-print-directory check-step STEP=scan-a1 COMMAND="$(MAKE) --no-print-directory scan-checks-a1"; \
	fi; \
	passed=$$(grep -c ' pass$$' $(CHECK_LOG)/results || true); \
	failed=$$(grep -c ' fail$$' $(CHECK_LOG)/results || true); \
	cat $(CHECK_LOG)/results; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq 12

# A1's scan shift needs its final layout, which a build that stops under a1-route leaves unwritten.
scan-checks-a1:
	@if [ -f $(A1_DIR)/6_final_ss.spef ]; then \
		$(MAKE) --no-print-directory scan-shift-a1 scan-shift-a1-detects; \
	elif grep -q "^a1-route " signoff/pending; then \
		echo "open a1-route: stepping A1 was not built, so its scan shift did not run"; \
	else \
		echo "FAIL stepping A1 was not built"; exit 1; \
	fi

check-step:
	@echo "== $(STEP): $(COMMAND)"
	@if $(COMMAND) > $(CHECK_LOG)/$(STEP).log 2>&1; then \
	  echo "$(STEP) pass" >> $(CHECK_LOG)/results; \
	else \
	  echo "$(STEP) fail" >> $(CHECK_LOG)/results; \
	  tail -40 $(CHECK_LOG)/$(STEP).log; \
	fi

.PHONY: check check-step scan-checks-a1

# protocol models, outside CI
model:
	model/murphi/run.sh

.PHONY: model

# the whole sign-off from a clean checkout: the layout to GDS, the command, and the project's own checks,
# then the same for steppings B and A1, which both start from stepping A's routed database. Their
# layouts are built beside stepping A's checks and sign-off, and their logs shown when they are due.
# Every check runs even when one before it fails, so that one run gives every verdict; the target
# fails at the end if any did. The figures of all three runs go to runs/signoff.csv for the record check.
# the sign-off's own parallel jobs, apart from the flow's thread count
SIGNOFF_JOBS ?= 8
SIGNOFF_A_CHECKS = clock-report hold-area scan-shift scan-shift-detects xcheck equiv check-floorplan
SIGNOFF_B_CHECKS = eco-checks eco-clock-report eco-hold-area equiv-b scan-shift-b scan-shift-b-detects
SIGNOFF_A1_CHECKS = a1-checks a1-clock-report a1-hold-area equiv-a1 scan-shift-a1 scan-shift-a1-detects
signoff:
	$(MAKE) --no-print-directory route gds handoff-a
	@mkdir -p build/logs; \
	$(MAKE) --no-print-directory stepping-b handoff-b > build/logs/stepping_b.log 2>&1 & b_build=$$!; \
	$(MAKE) --no-print-directory stepping-a1 handoff-a1 > build/logs/stepping_a1.log 2>&1 & a1_build=$$!; \
	failed=""; \
	for step in $(SIGNOFF_A_CHECKS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	signoff run signoff/atemoya_sfa.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/atemoya_sfa || failed="$$failed signoff-a"; \
	if wait $$b_build; then \
		cat build/logs/stepping_b.log; \
		for step in $(SIGNOFF_B_CHECKS); do \
			$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		done; \
		signoff run signoff/atemoya_sfa_b.toml -D stepping_a=$(ECO_START) -D stepping_b=$(STEPPING_B_DIR) -j $(SIGNOFF_JOBS) \
			--record --out build/signoff/atemoya_sfa_b || failed="$$failed signoff-b"; \
	else \
		cat build/logs/stepping_b.log; failed="$$failed stepping-b"; \
	fi; \
	if wait $$a1_build; then \
		cat build/logs/stepping_a1.log; \
		for step in $(SIGNOFF_A1_CHECKS); do \
			$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		done; \
		signoff run signoff/atemoya_sfa_a1.toml -D stepping_a=$(A1_START) -D stepping_a1=$(A1_DIR) -j $(SIGNOFF_JOBS) \
			--record --out build/signoff/atemoya_sfa_a1 || failed="$$failed signoff-a1"; \
	else \
		cat build/logs/stepping_a1.log; failed="$$failed stepping-a1"; \
	fi; \
	echo "failed:$${failed:- none}"; \
	test -z "$$failed"

.PHONY: signoff

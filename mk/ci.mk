ifndef CI_STEPS

CI_DIR = $(BUILD)/constraints/ci
CI_JOBS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# The function checks are mostly mutant runs, one simulation each, so they
# take 14 of the machine's 15 cores. The derivative's step took 298 s at 14
# against 343 s at 8.
CI_FUNCTION_JOBS ?= 14

# steps, in order; each one passes or fails on its own
CI_STEPS := ci-function-partition ci-function-top ci-function-$(TOP)_w place-partition ci-eqcheck-partition \
  check-floorplan-partition ci-early-partition place-top check-floorplan-top ci-early-top

.PHONY: test ci-function-partition ci-function-top ci-function-$(TOP)_w ci-eqcheck-partition ci-early-partition \
  ci-early-top

test:
	@mkdir -p $(CI_DIR); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result $$step, $$(( $$(date +%s) - start )) s, log $(CI_DIR)/$$step.log"; \
	  if [ $$result = FAIL ]; then tail -n 25 $(CI_DIR)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed" > $(CI_DIR)/summary.txt; \
	cat $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# sign-off of the sources and the testbench at every level
ci-function-partition:
	signoff run signoff/$(PARTITION).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(CI_DIR)/signoff/$(PARTITION).function

ci-function-top:
	signoff run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(CI_DIR)/signoff/$(TOP).function

# The derivative stops at these checks. With them CI came to 20 min 33 s,
# and its placement, floorplan check and early run would add about two more.
ci-function-$(TOP)_w:
	signoff run signoff/$(TOP)_w.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(CI_DIR)/signoff/$(TOP)_w.function

# equivalence of the placed partition with the RTL
# The three steps of the proof took about 25 s of the checker's time on four
# threads (runs/equivalence.rst), so CI gives it four.
ci-eqcheck-partition:
	$(MAKE) --no-print-directory eqcheck-partition THREADS=4

# constraints and taps of both placed levels
# The top's early run reads the partition's routed views at all three corners.
ci-early-partition:
	$(MAKE) --no-print-directory place-partition
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/6_spares.def -j $(CI_JOBS) --out $(CI_DIR)/signoff/$(PARTITION).early

ci-early-top:
	$(MAKE) --no-print-directory place-top views-partition
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/6_spares.def -j $(CI_JOBS) --out $(CI_DIR)/signoff/$(TOP).early

endif

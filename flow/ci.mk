CI_LEVELS = slice lookup mbalen_rc
CI_CHECKS = lock,design,bench,mutants,coverage
CI_LOGS = build/ci
SIGNOFF = signoff
# mutant runs take most of the cores
SIGNOFF_THREADS ?= 12

# placed and synthesized views that the early runs judge
EARLY_slice = build/slice/4_gpl.odb
EARLY_lookup = build/lookup/1_synth.v
EARLY_mbalen_rc = build/mbalen_rc/1_synth.v

FLOORPLAN_CHECK = $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: ci check-floorplan-slice check-floorplan-lookup check-floorplan-mbalen_rc check-floorplan-fault

# Every step runs, even after a failure, and the last line counts them.
# Each partial sign-off run has a folder of its own, since a run empties
# its folder and the whole runs keep theirs under build/signoff.
ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	step() { \
	  name=$$1; shift; start=$$(date +%s); \
	  if "$$@" > $(CI_LOGS)/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$name ($$(($$(date +%s) - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name ($$(($$(date +%s) - start)) s), $(CI_LOGS)/$$name.log:"; \
	    tail -n 25 $(CI_LOGS)/$$name.log | sed 's/^/      /'; \
	  fi; \
	}; \
	for level in $(CI_LEVELS); do \
	  step signoff-$$level $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) --out $(CI_LOGS)/signoff-$$level -j $(SIGNOFF_THREADS); \
	done; \
	step bench-last-band $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-last-band; \
	step gpl-slice $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gpl-slice; \
	step check-floorplan-slice $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-slice; \
	step check-floorplan-fault $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-fault; \
	step synth-lookup $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-lookup; \
	step synth-mbalen_rc $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-mbalen_rc; \
	step early-slice $(SIGNOFF) run signoff/slice.toml --early $(EARLY_slice) --out $(CI_LOGS)/early-slice -j $(THREADS); \
	step early-lookup $(SIGNOFF) run signoff/lookup.toml --early $(EARLY_lookup) --out $(CI_LOGS)/early-lookup -j $(THREADS); \
	step early-mbalen_rc $(SIGNOFF) run signoff/mbalen_rc.toml --early $(EARLY_mbalen_rc) --out $(CI_LOGS)/early-mbalen_rc -j $(THREADS); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# floorplan and scan targets on the globally placed slice
check-floorplan-slice:
	STAGE=global LEVEL=slice FLOORPLAN=build/slice/2_floorplan.odb PLACED=$(EARLY_slice) $(FLOORPLAN_CHECK)

# the same on detailed placement, outside CI
check-floorplan-lookup check-floorplan-mbalen_rc: check-floorplan-%:
	LEVEL=$* FLOORPLAN=build/$*/2_floorplan.odb PLACED=build/$*/5_place.odb $(FLOORPLAN_CHECK)

# The check must fail on a damaged copy of the placed slice, and on a
# missing database.
check-floorplan-fault:
	@mkdir -p build/faults
	PLACED=$(EARLY_slice) FAULTY=build/faults/slice.odb $(OPENROAD) tests/faults/floorplan_fault.tcl
	@if STAGE=global LEVEL=slice FLOORPLAN=build/slice/2_floorplan.odb PLACED=build/faults/slice.odb \
	    $(FLOORPLAN_CHECK) > build/faults/slice.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@grep -q '^FAIL  macros/pairs/fakeram_256x128' build/faults/slice.log || { echo "no SRAM pair fault seen"; exit 1; }
	@grep -q '^FAIL  pins/sides .*iss_valid on south' build/faults/slice.log || { echo "no pin side fault seen"; exit 1; }
	@if STAGE=global LEVEL=slice FLOORPLAN=build/slice/2_floorplan.odb PLACED=build/faults/missing.odb \
	    $(FLOORPLAN_CHECK) > build/faults/missing.log 2>&1; then \
	  echo "check_floorplan passed without its database"; exit 1; \
	fi
	@grep -q '^FAIL  inputs' build/faults/missing.log || { echo "no missing-file failure seen"; exit 1; }
	@echo "check_floorplan failed on both faults, as it must"

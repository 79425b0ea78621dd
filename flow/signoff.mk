OWN = build/own
OWN_LEVELS = slice lookup mbalen_rc
SIGNOFF_RUN_THREADS = 4
PYTHON = python3
STA = sta -no_init -no_splash -exit
MACRO_MODELS = model/macros/fakeram_256x128.v model/macros/fakeregfile_64x64.v model/macros/fakeram7_64x256.v

# Own checks read the final databases and netlists. OWN_STAGE=place runs
# them on the placed databases instead, where the flat timing must fail
# for want of parasitics.
OWN_STAGE ?= final
ifeq ($(OWN_STAGE),place)
own_netlist = $(OWN)/$(1)/5_place.v
own_odb = build/$(1)/5_place.odb
OWN_PARTIAL = 1
else
own_netlist = build/$(1)/final.v
own_odb = build/$(1)/final.odb
OWN_PARTIAL = 0
endif

# Placed netlists, written afresh for OWN_STAGE=place. They must not depend
# on the placed databases, or make would run the flow to bring those up to
# date.
$(OWN)/%/5_place.v: FORCE
	@mkdir -p $(@D)
	@test -f build/$*/5_place.odb || { echo "FAIL  inputs  no file build/$*/5_place.odb"; exit 1; }
	ODB=build/$*/5_place.odb NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1
OWN_NETLISTS = $(if $(filter place,$(OWN_STAGE)),$(foreach level,$(OWN_LEVELS),$(call own_netlist,$(level))))

# runs every step, even after a failure, and ends with one line that counts them
define own_steps
	@mkdir -p $(OWN)/logs; passed=0; failed=0; \
	step() { \
	  name=$$1; shift; start=$$(date +%s); \
	  if "$$@" > $(OWN)/logs/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$name ($$(($$(date +%s) - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name ($$(($$(date +%s) - start)) s), $(OWN)/logs/$$name.log:"; \
	    grep -E '^FAIL' $(OWN)/logs/$$name.log | head -n 8 | sed 's/^/      /'; \
	    tail -n 2 $(OWN)/logs/$$name.log | sed 's/^/      /'; \
	  fi; \
	}; \
	$(1) \
	echo "$(2): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# sub-makes name this file too unless the root Makefile includes it
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  $(if $(shell grep -s 'flow/signoff.mk' $(firstword $(MAKEFILE_LIST))),,-f flow/signoff.mk)
OWN_CHECKS = check-flat-timing check-scan-shift-slice check-scan-shift-lookup check-scan-shift-mbalen_rc \
  check-four-state-rtl check-four-state-netlist check-slvt check-utilization check-ir-spread check-ir-shares
OWN_FAULTS = check-flat-timing-fault check-scan-shift-fault check-four-state-fault check-slvt-fault \
  check-utilization-fault check-ir-spread-fault check-ir-shares-fault

.PHONY: signoff own-checks own-faults $(OWN_CHECKS) $(OWN_FAULTS)

# From a clean checkout: every level to GDS and views, a whole sign-off run
# of each, then the own checks.
signoff:
	$(call own_steps, \
	  step build $(MAKE) --no-print-directory gds views; \
	  for level in $(OWN_LEVELS); do \
	    step signoff-$$level $(SIGNOFF) run signoff/$$level.toml --record -j $(SIGNOFF_RUN_THREADS); \
	  done; \
	  for check in $(OWN_CHECKS); do \
	    step $$check $(OWN_MAKE) $$check; \
	  done;,signoff)

own-checks:
	$(call own_steps, \
	  for check in $(OWN_CHECKS); do \
	    step $$check $(OWN_MAKE) $$check; \
	  done;,own checks)

own-faults:
	$(call own_steps, \
	  for check in $(OWN_FAULTS); do \
	    step $$check $(OWN_MAKE) $$check; \
	  done;,own faults)

# flat timing of the top over all five partitions, both modes at SS and FF
check-flat-timing: $(OWN_NETLISTS)
	NETLIST_mbalen_rc=$(call own_netlist,mbalen_rc) NETLIST_lookup=$(call own_netlist,lookup) \
	NETLIST_slice=$(call own_netlist,slice) PARTIAL=$(OWN_PARTIAL) OUT=$(OWN)/flat_timing JOBS=$(THREADS) \
	  $(STA) scripts/flat_timing.tcl

# scan shift through every chain, each partition alone and the top over them
check-scan-shift-slice check-scan-shift-lookup: check-scan-shift-%: $(OWN_NETLISTS)
	$(PYTHON) scripts/scan_shift.py --top $($*_MODULE) --netlist $(call own_netlist,$*) \
	  $(addprefix --model ,$(MACRO_MODELS)) --out $(OWN)/scan_shift/$*

check-scan-shift-mbalen_rc: $(OWN_NETLISTS)
	$(PYTHON) scripts/scan_shift.py --top mbalen_rc --netlist $(call own_netlist,mbalen_rc) \
	  --block $(call own_netlist,lookup) --block $(call own_netlist,slice) \
	  $(addprefix --model ,$(MACRO_MODELS)) --out $(OWN)/scan_shift/mbalen_rc

# control outputs after reset from an all-X start, on the RTL and on the netlists
check-four-state-rtl:
	$(PYTHON) scripts/four_state.py --design design.json --out $(OWN)/four_state/rtl

check-four-state-netlist: $(OWN_NETLISTS)
	$(PYTHON) scripts/four_state.py --netlist $(call own_netlist,mbalen_rc) \
	  --block $(call own_netlist,lookup) --block $(call own_netlist,slice) \
	  $(addprefix --model ,$(MACRO_MODELS)) --out $(OWN)/four_state/netlist

check-slvt:
	LEVELS='$(OWN_LEVELS)' $(foreach level,$(OWN_LEVELS),ODB_$(level)=$(call own_odb,$(level))) \
	  $(OPENROAD) scripts/slvt_share.tcl

check-utilization:
	LEVELS='$(OWN_LEVELS)' $(foreach level,$(OWN_LEVELS),PLACED_$(level)=$(call own_odb,$(level))) \
	  $(OPENROAD) scripts/utilization.tcl

# the drops that the last whole sign-off run of each level reported, from
# its --out folder if it had one
$(foreach level,$(OWN_LEVELS),$(eval IR_REPORT_$(level) ?= build/signoff/$(level)/report.json))
check-ir-shares:
	$(PYTHON) scripts/ir_shares.py $(foreach level,$(OWN_LEVELS),--$(level) $(IR_REPORT_$(level))) \
	  --top-spread $(OWN)/ir_spread

# The top's static drop with each partition's current drawn along its
# supply pins (scripts/ir_spread.tcl), on the top's final database, with the
# powers and feed points of the last whole sign-off runs; the top's share is
# 2.5% of the supply.
IR_SPREAD_INPUTS = ODB=$(call own_odb,mbalen_rc) \
  INSTANCES=$(dir $(IR_REPORT_mbalen_rc))power/instances.tsv \
  PARTITIONS='rc_slice $(IR_REPORT_slice) rc_lookup $(IR_REPORT_lookup)' MACRO_MW=none LIMIT=2.5
check-ir-spread:
	@mkdir -p $(OWN)/ir_spread
	$(PYTHON) scripts/power_sources.py signoff/mbalen_rc.toml > $(OWN)/ir_spread/sources.txt
	@failed=0; for net in VDD VSS; do \
	  $(IR_SPREAD_INPUTS) SOURCES=$(OWN)/ir_spread/sources.txt NET=$$net OUT=$(OWN)/ir_spread \
	    $(OPENROAD) scripts/ir_spread.tcl > $(OWN)/ir_spread/$$net.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)|worst' $(OWN)/ir_spread/$$net.log; \
	done; test $$failed -eq 0

# Each own check must fail on a deliberate fault, and on a missing input.
FAULTS = build/faults

check-flat-timing-fault: $(OWN_NETLISTS)
	@mkdir -p $(FAULTS)/flat_timing
	$(PYTHON) tests/faults/flat_timing_fault.py constraints/mbalen_rc.sdc $(FAULTS)/flat_timing/mbalen_rc.sdc
	@if NETLIST_mbalen_rc=$(call own_netlist,mbalen_rc) NETLIST_lookup=$(call own_netlist,lookup) \
	    NETLIST_slice=$(call own_netlist,slice) PARTIAL=$(OWN_PARTIAL) SDC=$(FAULTS)/flat_timing/mbalen_rc.sdc \
	    MODES=func CORNERS=SS OUT=$(FAULTS)/flat_timing/run $(STA) scripts/flat_timing.tcl > $(FAULTS)/flat_timing/fault.log 2>&1; then \
	  echo "flat_timing passed with core_clk at 300 ps"; exit 1; \
	fi
	@grep -q '^FAIL  func/SS/setup ' $(FAULTS)/flat_timing/fault.log || { echo "no setup failure seen"; exit 1; }
	@if NETLIST_slice=$(FAULTS)/missing.v MODES=func CORNERS=SS OUT=$(FAULTS)/flat_timing/missing \
	    $(STA) scripts/flat_timing.tcl > $(FAULTS)/flat_timing/missing.log 2>&1; then \
	  echo "flat_timing passed without its netlist"; exit 1; \
	fi
	@grep -q '^FAIL  func/SS/inputs  no file $(FAULTS)/missing.v' $(FAULTS)/flat_timing/missing.log || { echo "no missing-file failure seen"; exit 1; }
	@echo "flat_timing failed on both faults, as it must"

check-scan-shift-fault: $(OWN_NETLISTS)
	@mkdir -p $(FAULTS)/scan_shift
	$(PYTHON) tests/faults/scan_fault.py $(call own_netlist,slice) $(FAULTS)/scan_shift/slice.v
	@if $(PYTHON) scripts/scan_shift.py --top rc_slice --netlist $(FAULTS)/scan_shift/slice.v \
	    $(addprefix --model ,$(MACRO_MODELS)) --out $(FAULTS)/scan_shift/run > $(FAULTS)/scan_shift/fault.log 2>&1; then \
	  echo "scan_shift passed a flop whose scan enable is tied low"; exit 1; \
	fi
	@grep -q '^FAIL  rc_slice/chain[0-3] ' $(FAULTS)/scan_shift/fault.log || { echo "no chain failure seen"; exit 1; }
	$(PYTHON) tests/faults/scan_gate_fault.py $(call own_netlist,mbalen_rc) $(FAULTS)/scan_shift/top.v
	@if $(PYTHON) scripts/scan_shift.py --top mbalen_rc --netlist $(FAULTS)/scan_shift/top.v \
	    --block $(call own_netlist,lookup) --block $(call own_netlist,slice) \
	    $(addprefix --model ,$(MACRO_MODELS)) --out $(FAULTS)/scan_shift/top > $(FAULTS)/scan_shift/top.log 2>&1; then \
	  echo "scan_shift passed a chain end whose gate scan_en does not open"; exit 1; \
	fi
	@grep -q '^FAIL  mbalen_rc/trace .*chain 0: ' $(FAULTS)/scan_shift/top.log || { echo "no trace failure seen"; exit 1; }
	@if $(PYTHON) scripts/scan_shift.py --top rc_slice --netlist $(FAULTS)/missing.v \
	    --out $(FAULTS)/scan_shift/missing > $(FAULTS)/scan_shift/missing.log 2>&1; then \
	  echo "scan_shift passed without its netlist"; exit 1; \
	fi
	@grep -q '^FAIL  inputs  no file' $(FAULTS)/scan_shift/missing.log || { echo "no missing-file failure seen"; exit 1; }
	@echo "scan_shift failed on all three faults, as it must"

check-four-state-fault:
	@mkdir -p $(FAULTS)/four_state
	$(PYTHON) tests/faults/four_state_fault.py design.json $(FAULTS)/four_state/copy
	@if $(PYTHON) scripts/four_state.py --design $(FAULTS)/four_state/copy/design.json \
	    --out $(FAULTS)/four_state/run > $(FAULTS)/four_state/fault.log 2>&1; then \
	  echo "four_state passed an output buffer without its reset"; exit 1; \
	fi
	@grep -q '^FAIL  out_valid ' $(FAULTS)/four_state/fault.log || { echo "no X on out_valid seen"; exit 1; }
	@if $(PYTHON) scripts/four_state.py --netlist $(FAULTS)/missing.v --out $(FAULTS)/four_state/missing \
	    > $(FAULTS)/four_state/missing.log 2>&1; then \
	  echo "four_state passed without its netlist"; exit 1; \
	fi
	@grep -q '^FAIL  inputs  no file' $(FAULTS)/four_state/missing.log || { echo "no missing-file failure seen"; exit 1; }
	@echo "four_state failed on both faults, as it must"

check-slvt-fault:
	@mkdir -p $(FAULTS)/slvt
	PLACED=$(call own_odb,slice) FAULTY=$(FAULTS)/slvt/slice.odb $(OPENROAD) tests/faults/slvt_fault.tcl > $(FAULTS)/slvt/make.log 2>&1
	@if LEVELS=slice ODB_slice=$(FAULTS)/slvt/slice.odb $(OPENROAD) scripts/slvt_share.tcl > $(FAULTS)/slvt/fault.log 2>&1; then \
	  echo "slvt_share passed a third of the cells in SLVT"; exit 1; \
	fi
	@grep -q '^FAIL  slice ' $(FAULTS)/slvt/fault.log || { echo "no share failure seen"; exit 1; }
	@if LEVELS=slice ODB_slice=$(FAULTS)/missing.odb $(OPENROAD) scripts/slvt_share.tcl > $(FAULTS)/slvt/missing.log 2>&1; then \
	  echo "slvt_share passed without its database"; exit 1; \
	fi
	@grep -q '^FAIL  inputs/slice  no file' $(FAULTS)/slvt/missing.log || { echo "no missing-file failure seen"; exit 1; }
	@echo "slvt_share failed on both faults, as it must"

check-utilization-fault:
	@mkdir -p $(FAULTS)/utilization
	PLACED=$(call own_odb,mbalen_rc) FAULTY=$(FAULTS)/utilization/mbalen_rc.odb $(OPENROAD) tests/faults/utilization_fault.tcl > $(FAULTS)/utilization/make.log 2>&1
	@if LEVELS=mbalen_rc PLACED_mbalen_rc=$(FAULTS)/utilization/mbalen_rc.odb $(OPENROAD) scripts/utilization.tcl \
	    > $(FAULTS)/utilization/fault.log 2>&1; then \
	  echo "utilization passed a channel of 24 um"; exit 1; \
	fi
	@grep -q '^FAIL  mbalen_rc/channels ' $(FAULTS)/utilization/fault.log || { echo "no channel failure seen"; exit 1; }
	@if LEVELS=slice FLOORPLAN_slice=$(FAULTS)/missing.odb PLACED_slice=$(call own_odb,slice) $(OPENROAD) scripts/utilization.tcl \
	    > $(FAULTS)/utilization/missing.log 2>&1; then \
	  echo "utilization passed without its floorplan"; exit 1; \
	fi
	@grep -q '^FAIL  inputs/slice  no file' $(FAULTS)/utilization/missing.log || { echo "no missing-file failure seen"; exit 1; }
	@echo "utilization failed on both faults, as it must"

# a top fed at one point of one bump, and a run without the power report
check-ir-spread-fault:
	@mkdir -p $(FAULTS)/ir_spread
	@$(PYTHON) scripts/power_sources.py signoff/mbalen_rc.toml | awk '/^VDD/ && !n {print; n = 1}' > $(FAULTS)/ir_spread/one_bump.txt
	@test -s $(FAULTS)/ir_spread/one_bump.txt || { echo "no VDD feed point in signoff/mbalen_rc.toml"; exit 1; }
	@if $(IR_SPREAD_INPUTS) SOURCES=$(FAULTS)/ir_spread/one_bump.txt NET=VDD OUT=$(FAULTS)/ir_spread \
	    $(OPENROAD) scripts/ir_spread.tcl > $(FAULTS)/ir_spread/fault.log 2>&1; then \
	  echo "ir_spread passed a top fed at one point"; exit 1; \
	fi
	@grep -q '^FAIL  VDD  worst drop' $(FAULTS)/ir_spread/fault.log || { echo "no drop failure seen"; exit 1; }
	@if $(IR_SPREAD_INPUTS) INSTANCES=$(FAULTS)/missing.tsv SOURCES=$(FAULTS)/ir_spread/one_bump.txt NET=VDD \
	    OUT=$(FAULTS)/ir_spread $(OPENROAD) scripts/ir_spread.tcl > $(FAULTS)/ir_spread/missing.log 2>&1; then \
	  echo "ir_spread passed without a power report"; exit 1; \
	fi
	@grep -q '^FAIL  no file' $(FAULTS)/ir_spread/missing.log || { echo "no missing-file failure seen"; exit 1; }
	@echo "ir_spread failed on both faults, as it must"

check-ir-shares-fault:
	@mkdir -p $(FAULTS)/ir_shares
	$(PYTHON) tests/faults/ir_fault.py $(FAULTS)/ir_shares
	@$(PYTHON) scripts/ir_shares.py $(foreach level,$(OWN_LEVELS),--$(level) $(FAULTS)/ir_shares/good/$(level)/report.json) \
	  > $(FAULTS)/ir_shares/good.log 2>&1 || { echo "ir_shares failed on drops within the shares"; exit 1; }
	@if $(PYTHON) scripts/ir_shares.py $(foreach level,$(OWN_LEVELS),--$(level) $(FAULTS)/ir_shares/bad/$(level)/report.json) \
	    > $(FAULTS)/ir_shares/fault.log 2>&1; then \
	  echo "ir_shares passed 2.9% in the top"; exit 1; \
	fi
	@grep -q '^FAIL  mbalen_rc ' $(FAULTS)/ir_shares/fault.log || { echo "no top share failure seen"; exit 1; }
	@grep -q '^FAIL  sum ' $(FAULTS)/ir_shares/fault.log || { echo "no sum failure seen"; exit 1; }
	@if $(PYTHON) scripts/ir_shares.py --slice $(FAULTS)/missing.json > $(FAULTS)/ir_shares/missing.log 2>&1; then \
	  echo "ir_shares passed without a report"; exit 1; \
	fi
	@grep -q '^FAIL  slice  no file' $(FAULTS)/ir_shares/missing.log || { echo "no missing-file failure seen"; exit 1; }
	@echo "ir_shares failed on both faults, as it must"

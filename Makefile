THREADS ?= 4
LEVELS = slice lookup mbalen_rc

export TMPDIR = /tmp
OPENROAD = openroad -no_init -no_splash -exit
PYTHON_KLAYOUT = klayout -b -r

include $(foreach level,$(LEVELS),flow/levels/$(level).mk)
include flow/ci.mk
include flow/model.mk

RTL = $(sort $(wildcard rtl/*.v rtl/*.vh))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

.PHONY: synth place cts route gds
synth: $(foreach level,$(LEVELS),synth-$(level))
place: place-slice place-lookup place-mbalen_rc

define level_targets
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1) clean-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
gpl-$(1): build/$(1)/4_gpl.odb
place-$(1): build/$(1)/5_place.odb build/$(1)/reports/place.txt
clean-$(1):
	rm -rf build/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

cts route gds:
	@echo "$@: the clock tree, routing and GDS stages are not in the flow yet" >&2
	@exit 1

cts-% route-% gds-%:
	@echo "$@: the clock tree, routing and GDS stages are not in the flow yet" >&2
	@exit 1

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE
FORCE:

# each stage reruns when the content of its inputs changes, never on dates alone
define update_key
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

level_env = LEVEL=$(1) BUILD=build/$(1) MODULE=$($(1)_MODULE) SDC=$($(1)_SDC) \
  BLACKBOXES='$($(1)_BLACKBOXES)' ABC_DELAY=$($(1)_ABC_DELAY) BLOCKS='$($(1)_BLOCKS)' \
  TOP_LAYER=$($(1)_TOP_LAYER) DENSITY=$($(1)_DENSITY) SCAN_CHAINS='$($(1)_SCAN_CHAINS)' \
  SPARES='$($(1)_SPARES)' THREADS=$(THREADS)

# level, step, command and extra settings
define run
	@echo "$(1) $(2)"
	@$(call level_env,$(1)) $(4) $(3) > build/$(1)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(2).log; exit 1; }
endef

# synthesis
build/%/synth.key: FORCE
	$(call update_key,$(RTL) flow/common.tcl flow/synth.tcl,$($*_MODULE) $($*_BLACKBOXES) $($*_ABC_DELAY))

build/%/1_synth.v: build/%/synth.key
	$(call run,$*,1_synth,yosys -c flow/synth.tcl)

# floorplan, scan swap, macros, pins and taps
build/%/floorplan.key: build/%/1_synth.v $$(addsuffix .lef,$$($$*_BLOCKS)) $$(addsuffix .lib,$$($$*_BLOCKS)) FORCE
	$(call update_key,$< $(addsuffix .lef,$($*_BLOCKS)) $(addsuffix .lib,$($*_BLOCKS)) $($*_SDC) $(CONSTRAINTS) flow/common.tcl $($*_FLOORPLAN) flow/scan_swap.tcl,$(THREADS) $($*_TOP_LAYER))

build/%/2_floorplan.odb: build/%/floorplan.key
	$(call run,$*,2_floorplan,$(OPENROAD) $($*_FLOORPLAN))

# power grid
build/%/pdn.key: build/%/2_floorplan.odb FORCE
	$(call update_key,$< flow/common.tcl $($*_PDN),)

build/%/3_pdn.odb: build/%/pdn.key
	$(call run,$*,3_pdn,$(OPENROAD) $($*_PDN))

# global placement, scan chains and spare cells
build/%/gpl.key: build/%/3_pdn.odb FORCE
	$(call update_key,$< $(addsuffix .lib,$($*_BLOCKS)) $($*_SDC) $(CONSTRAINTS) flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(THREADS) $($*_DENSITY) $($*_SCAN_CHAINS) $($*_SPARES))

build/%/4_gpl.odb: build/%/gpl.key
	$(call run,$*,4_gpl,$(OPENROAD) flow/global_place.tcl)

# port buffers, repair and detailed placement
build/%/place.key: build/%/4_gpl.odb FORCE
	$(call update_key,$< $(addsuffix .lib,$($*_BLOCKS)) $($*_SDC) $(CONSTRAINTS) flow/common.tcl flow/detail_place.tcl,$(THREADS))

build/%/5_place.odb: build/%/place.key
	$(call run,$*,5_place,$(OPENROAD) flow/detail_place.tcl)

# timing at ss, counts and a picture
build/%/report.key: build/%/5_place.odb FORCE
	$(call update_key,$< $(addsuffix .lib,$($*_BLOCKS)) $($*_SDC) $(CONSTRAINTS) flow/common.tcl flow/report.tcl flow/image.py,)

build/%/reports/place.txt: build/%/report.key
	@mkdir -p $(@D)
	$(call run,$*,report,$(OPENROAD) flow/report.tcl)
	$(call run,$*,image,$(PYTHON_KLAYOUT) flow/image.py)
	@cat $@

# abstract and timing view of a partition
build/%/abstract.key: build/%/5_place.odb FORCE
	$(call update_key,$< $($*_VIEW_SDC) $(CONSTRAINTS) flow/common.tcl flow/abstract.tcl,)

define abstract_rule
.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/$($(1)_MODULE).lef

build/$(1)/$($(1)_MODULE).lef build/$(1)/$($(1)_MODULE).lib &: build/$(1)/abstract.key
	$$(call run,$(1),abstract,$(OPENROAD) flow/abstract.tcl,SDC=$($(1)_VIEW_SDC))
endef
$(foreach level,slice lookup,$(eval $(call abstract_rule,$(level))))

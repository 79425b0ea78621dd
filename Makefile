THREADS ?= 4
# threads of a level's stages, unless it sets its own
level_threads = $(or $($(1)_THREADS),$(THREADS))
LEVELS = slice lookup mbalen_rc

export TMPDIR = /tmp
OPENROAD = openroad -no_init -no_splash -exit
PYTHON_KLAYOUT = klayout -b -r

include $(foreach level,$(LEVELS),flow/levels/$(level).mk)
include flow/ci.mk
include flow/model.mk
include flow/bench.mk
-include flow/signoff.mk

RTL = $(sort $(wildcard rtl/*.v rtl/*.vh))

.PHONY: synth place cts route final gds views handoff
synth: $(foreach level,$(LEVELS),synth-$(level))
place: place-slice place-lookup place-mbalen_rc
cts: cts-slice cts-lookup cts-mbalen_rc
route: route-slice route-lookup route-mbalen_rc
final: final-slice final-lookup final-mbalen_rc
views: views-slice views-lookup views-mbalen_rc

# the partitions side by side, then the top on their views
gds:
	$(MAKE) --no-print-directory -j 2 gds-slice gds-lookup
	$(MAKE) --no-print-directory gds-mbalen_rc

define level_targets
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1) clean-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
gpl-$(1): build/$(1)/4_gpl.odb
place-$(1): build/$(1)/5_place.odb build/$(1)/reports/place.txt
.PHONY: cts-$(1) grt-$(1) route-$(1) repair-$(1) eco-$(1) swap-$(1) fix-$(1) patch-$(1) final-$(1) gds-$(1)
cts-$(1): build/$(1)/6_cts.odb
grt-$(1): build/$(1)/7_grt.odb
route-$(1): build/$(1)/8_route.odb
eco-$(1): build/$(1)/9_eco.odb
swap-$(1): build/$(1)/9_swap.odb
repair-$(1): build/$(1)/10_repair.odb
fix-$(1): build/$(1)/10_fix.odb
patch-$(1): build/$(1)/11_patch.odb
final-$(1): build/$(1)/final.odb build/$(1)/reports/final_func.txt build/$(1)/reports/final_shift.txt build/$(1)/routed.png
gds-$(1): build/$(1)/final.gds
clean-$(1):
	rm -rf build/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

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

# The partitions' views that a level is built on: the routed ones, or for a
# level with EARLY_VIEWS those from the partitions' global route, so that the
# top is placed, clocked and routed while its partitions route. Timing
# reports, the ECO, the GDS and sign-off always take the routed views.
flow_blocks = $(if $(filter 1,$($(1)_EARLY_VIEWS)),$(foreach block,$($(1)_BLOCKS),$(dir $(block))early/$(notdir $(block))),$($(1)_BLOCKS))

level_env = LEVEL=$(1) BUILD=build/$(1) MODULE=$($(1)_MODULE) SDC=$($(1)_SDC) \
  BLACKBOXES='$($(1)_BLACKBOXES)' ABC_DELAY=$($(1)_ABC_DELAY) BLOCKS='$(call flow_blocks,$(1))' \
  TOP_LAYER=$($(1)_TOP_LAYER) DENSITY=$($(1)_DENSITY) SCAN_CHAINS='$($(1)_SCAN_CHAINS)' \
  SPARES='$($(1)_SPARES)' CLOCK_TUNE=$($(1)_CLOCK_TUNE) \
  GRT_REPAIR=$($(1)_GRT_REPAIR) GRT_RES_AWARE=$($(1)_GRT_RES_AWARE) FANOUT_TREE=$(or $($(1)_FANOUT_TREE),0) THREADS=$(call level_threads,$(1))

# level, step, command and extra settings
define run
	@echo "$(1) $(2)"
	@mkdir -p build/$(1)/reports
	@$(call level_env,$(1)) $(4) $(3) > build/$(1)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(2).log; exit 1; }
endef

# synthesis
build/%/synth.key: FORCE
	$(call update_key,$(RTL) flow/common.tcl flow/synth.tcl,$($*_MODULE) $($*_BLACKBOXES) $($*_ABC_DELAY))

build/%/1_synth.v: build/%/synth.key
	$(call run,$*,1_synth,yosys -c flow/synth.tcl)

# floorplan, scan swap, macros, pins and taps
build/%/floorplan.key: build/%/1_synth.v $$(addsuffix .lef,$$(call flow_blocks,$$*)) $$(addsuffix _SS.lib,$$(call flow_blocks,$$*)) FORCE
	$(call update_key,$< $(addsuffix .lef,$(call flow_blocks,$*)) $(addsuffix _SS.lib,$(call flow_blocks,$*)) $($*_CONSTRAINTS) flow/common.tcl $($*_FLOORPLAN) flow/scan_swap.tcl,$(call level_threads,$*) $($*_TOP_LAYER))

build/%/2_floorplan.odb: build/%/floorplan.key
	$(call run,$*,2_floorplan,$(OPENROAD) $($*_FLOORPLAN))

# power grid
build/%/pdn.key: build/%/2_floorplan.odb FORCE
	$(call update_key,$< flow/common.tcl $($*_PDN),)

build/%/3_pdn.odb: build/%/pdn.key
	$(call run,$*,3_pdn,$(OPENROAD) $($*_PDN))

# global placement, scan chains and spare cells
build/%/gpl.key: build/%/3_pdn.odb FORCE
	$(call update_key,$< $(addsuffix _SS.lib,$(call flow_blocks,$*)) $($*_CONSTRAINTS) flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(call level_threads,$*) $($*_DENSITY) $($*_SCAN_CHAINS) $($*_SPARES))

build/%/4_gpl.odb: build/%/gpl.key
	$(call run,$*,4_gpl,$(OPENROAD) flow/global_place.tcl)

# port buffers, repair and detailed placement
build/%/place.key: build/%/4_gpl.odb FORCE
	$(call update_key,$< $(addsuffix _SS.lib,$(call flow_blocks,$*)) $($*_CONSTRAINTS) flow/common.tcl flow/detail_place.tcl$(if $(filter-out 0,$(or $($*_FANOUT_TREE),0)), flow/fanout_tree.tcl),$(call level_threads,$*)$(if $(filter-out 0,$(or $($*_FANOUT_TREE),0)), fanout-tree-$($*_FANOUT_TREE)))

build/%/5_place.odb: build/%/place.key
	$(call run,$*,5_place,$(OPENROAD) flow/detail_place.tcl)

# timing at ss, counts and a picture
build/%/report.key: build/%/5_place.odb FORCE
	$(call update_key,$< $(addsuffix _SS.lib,$(call flow_blocks,$*)) $($*_CONSTRAINTS) flow/common.tcl flow/report.tcl flow/image.py,)

build/%/reports/place.txt: build/%/report.key
	@mkdir -p $(@D)
	$(call run,$*,report,$(OPENROAD) flow/report.tcl)
	$(call run,$*,image,$(PYTHON_KLAYOUT) flow/image.py)
	@cat $@

# the partitions' views at both corners that the stages from the tree on read
block_views = $(foreach block,$($(1)_BLOCKS),$(block).lef $(block)_SS.lib $(block)_FF.lib)
flow_views = $(foreach block,$(call flow_blocks,$(1)),$(block).lef $(block)_SS.lib $(block)_FF.lib)

# clock tree, and setup and hold repair at ss and ff; the top's own tree
# steps (flow/cts_top.tcl) count for the top alone
build/%/cts.key: build/%/5_place.odb $$(call flow_views,$$*) FORCE
	$(call update_key,$< $(call flow_views,$*) $($*_CONSTRAINTS) flow/common.tcl flow/summary.tcl flow/cts.tcl flow/clock_tune.tcl$(if $(filter mbalen_rc,$*), flow/cts_top.tcl),$(call level_threads,$*) $($*_CLOCK_TUNE))

build/%/6_cts.odb: build/%/cts.key
	$(call run,$*,6_cts,$(OPENROAD) flow/cts.tcl)

# global route, antenna and timing repair
build/%/grt.key: build/%/6_cts.odb FORCE
	$(call update_key,$< $(call flow_views,$*) $($*_CONSTRAINTS) flow/common.tcl flow/summary.tcl flow/global_route.tcl,$(call level_threads,$*) $($*_LAYER_ADJUST) $($*_GRT_REPAIR) $($*_GRT_RES_AWARE))

build/%/7_grt.odb: build/%/grt.key
	$(call run,$*,7_grt,$(OPENROAD) flow/global_route.tcl,LAYER_ADJUST='$($*_LAYER_ADJUST)')

# detailed route, the longest stage, with the two partitions side by side
# threads, unless a level sets its own
ROUTE_THREADS ?= 7
route_threads = $(or $($(1)_ROUTE_THREADS),$(ROUTE_THREADS))
build/%/route.key: build/%/7_grt.odb FORCE
	$(call update_key,$< flow/common.tcl flow/detail_route.tcl,$(call route_threads,$*)$(if $($*_ROUTE_END_ITER), $($*_ROUTE_END_ITER)))

build/%/8_route.odb: build/%/route.key
	$(call run,$*,8_route,$(OPENROAD) flow/detail_route.tcl,THREADS=$(call route_threads,$*) ROUTE_END_ITER=$($*_ROUTE_END_ITER))

# timing ECO on the routed database: extraction, repair, legalization of
# new and resized cells, and routing of the nets they touched, at the
# route's threads unless a level sets its own
eco_threads = $(or $($(1)_ECO_THREADS),$(call route_threads,$(1)))
build/%/eco.key: build/%/8_route.odb $$(call block_views,$$*) FORCE
	$(call update_key,$< $(call block_views,$*) $($*_CONSTRAINTS) flow/common.tcl flow/summary.tcl flow/eco.tcl flow/hold_trim.tcl flow/apply_swaps.tcl flow/extract.tcl flow/route_again.tcl flow/reroute.tcl,$(call eco_threads,$*) $($*_LAYER_ADJUST) $($*_GRT_RES_AWARE)$(if $($*_ECO_END_ITER), $($*_ECO_END_ITER))$(if $($*_ECO_GRT), $($*_ECO_GRT))$(if $($*_ECO_ESTIMATE), $($*_ECO_ESTIMATE))$(if $($*_ECO_MOVES), $($*_ECO_MOVES))$(if $($*_ECO_ROUTE), route-$($*_ECO_ROUTE))$(if $($*_ECO_CLOCK_SLEW), clock-slew-$($*_ECO_CLOCK_SLEW))$(if $($*_ECO_SPLIT), split-$($*_ECO_SPLIT))$(if $($*_ECO_SLEW), slew-$($*_ECO_SLEW))$(if $($*_ECO_TRIM_HOLD), trim-hold-$($*_ECO_TRIM_HOLD))$(if $($*_ECO_SLEW_MARGIN), slew-margin-$($*_ECO_SLEW_MARGIN)))

build/%/9_eco.odb: build/%/eco.key
	$(call run,$*,9_eco,$(OPENROAD) flow/eco.tcl,THREADS=$(call eco_threads,$*) BLOCKS='$($*_BLOCKS)' LAYER_ADJUST='$($*_LAYER_ADJUST)' ROUTE_END_ITER=$($*_ECO_END_ITER) ECO_GRT=$($*_ECO_GRT) ECO_ESTIMATE=$($*_ECO_ESTIMATE) ECO_MOVES=$($*_ECO_MOVES) ECO_ROUTE=$($*_ECO_ROUTE) ECO_CLOCK_SLEW=$($*_ECO_CLOCK_SLEW) ECO_SPLIT=$($*_ECO_SPLIT) ECO_SLEW=$($*_ECO_SLEW) ECO_TRIM_HOLD=$($*_ECO_TRIM_HOLD) ECO_SLEW_MARGIN=$($*_ECO_SLEW_MARGIN))

# threshold-voltage swaps on the routed ECO database against its own
# extraction, for a level that sets POST_SWAP; no wire changes
build/%/swap.key: build/%/9_eco.odb $$(call block_views,$$*) FORCE
	$(call update_key,$< $(call block_views,$*) $($*_CONSTRAINTS) flow/common.tcl flow/summary.tcl flow/post_swap.tcl flow/apply_swaps.tcl flow/extract.tcl,$(call eco_threads,$*)$(if $($*_SWAP_HOLD_GUARD), hold-guard-$($*_SWAP_HOLD_GUARD)))

build/%/9_swap.odb: build/%/swap.key
	$(call run,$*,9_swap,$(OPENROAD) flow/post_swap.tcl,THREADS=$(call eco_threads,$*) BLOCKS='$($*_BLOCKS)' SWAP_HOLD_GUARD=$($*_SWAP_HOLD_GUARD))

# DRC repair, for a level that sets DRC_REPAIR: the wires at the violations
# that the router left, in the detailed route or in the ECO, are routed again
# (DRC_REPAIR 1), or, for DRC_REPAIR supply, the supply via stacks at the
# shorts that it left are taken out (flow/supply_short.tcl)
eco_db = $(if $(filter 1,$($(1)_ECO)),$(if $(filter 1,$($(1)_POST_SWAP)),9_swap,9_eco),8_route)
eco_drc = $(if $(filter 1,$($(1)_ECO)),eco_drc.rpt,route_drc.rpt)
repair_script = $(if $(filter supply,$($(1)_DRC_REPAIR)),flow/supply_short.tcl,flow/drc_repair.tcl flow/route_retry.tcl flow/reroute.tcl)
build/%/repair.key: build/%/$$(call eco_db,$$*).odb FORCE
	$(call update_key,$< build/$*/reports/$(call eco_drc,$*) flow/common.tcl $(call repair_script,$*),$(call route_threads,$*) $($*_DRC_REPAIR))

build/%/10_repair.odb: build/%/repair.key
	$(call run,$*,10_repair,$(OPENROAD) $(firstword $(call repair_script,$*)),THREADS=$(call route_threads,$*) REPAIR_IN=$(call eco_db,$*) REPAIR_DRC=$(call eco_drc,$*))

# A second ECO, for a level that sets FIX: flow/eco.tcl again on the last
# routed database, with the constraints read on its extraction, the
# partitions' views derated as at sign-off, its own route (FIX_ROUTE) and
# margins (FIX_SLEW_MARGIN, FIX_HOLD_MARGIN)
fix_in = $(if $(filter 1 supply,$($(1)_DRC_REPAIR)),10_repair,$(call eco_db,$(1)))
build/%/fix.key: build/%/$$(call fix_in,$$*).odb $$(call block_views,$$*) FORCE
	$(call update_key,$< $(call block_views,$*) $($*_CONSTRAINTS) flow/common.tcl flow/summary.tcl flow/eco.tcl flow/hold_trim.tcl flow/apply_swaps.tcl flow/extract.tcl flow/route_again.tcl flow/reroute.tcl,$(call eco_threads,$*) $($*_LAYER_ADJUST) $($*_GRT_RES_AWARE) $($*_ECO_GRT) $($*_ECO_ESTIMATE) $($*_ECO_MOVES) $($*_ECO_CLOCK_SLEW) $($*_ECO_SPLIT) $($*_ECO_SLEW) $($*_ECO_TRIM_HOLD) $($*_ECO_END_ITER) route-$($*_FIX_ROUTE) slew-margin-$($*_FIX_SLEW_MARGIN) hold-margin-$($*_FIX_HOLD_MARGIN) block-derate)

build/%/10_fix.odb: build/%/fix.key
	$(call run,$*,10_fix,$(OPENROAD) flow/eco.tcl,THREADS=$(call eco_threads,$*) BLOCKS='$($*_BLOCKS)' LAYER_ADJUST='$($*_LAYER_ADJUST)' ROUTE_END_ITER=$($*_ECO_END_ITER) ECO_IN=$(call fix_in,$*) ECO_OUT=10_fix ECO_TAG=fix ECO_SDC_ON_SPEF=1 ECO_BLOCK_DERATE=1 ECO_GRT=$($*_ECO_GRT) ECO_ESTIMATE=$($*_ECO_ESTIMATE) ECO_MOVES=$($*_ECO_MOVES) ECO_ROUTE=$($*_FIX_ROUTE) ECO_CLOCK_SLEW=$($*_ECO_CLOCK_SLEW) ECO_SPLIT=$($*_ECO_SPLIT) ECO_SLEW=$($*_ECO_SLEW) ECO_TRIM_HOLD=$($*_ECO_TRIM_HOLD) ECO_SLEW_MARGIN=$($*_FIX_SLEW_MARGIN) ECO_HOLD_MARGIN=$($*_FIX_HOLD_MARGIN))

# A last patch of the routed database, for a level that sets PATCH
# (flow/patch.tcl): threshold-voltage swaps where setup comes within
# PATCH_SETUP_MARGIN ps, guarded by PATCH_HOLD_GUARD ps of hold, then the
# partition pins within PATCH_SLEW_MARGIN percent of the slew limit moved
# to copies of their drivers halfway to them, with only the changed nets
# routed again
patch_in = $(if $(filter 1,$($(1)_FIX)),10_fix,$(call fix_in,$(1)))
build/%/patch.key: build/%/$$(call patch_in,$$*).odb $$(call block_views,$$*) FORCE
	$(call update_key,$< $(call block_views,$*) $($*_CONSTRAINTS) flow/common.tcl flow/summary.tcl flow/patch.tcl flow/apply_swaps.tcl flow/route_retry.tcl flow/guides.tcl flow/reroute.tcl flow/extract.tcl,$(call eco_threads,$*) $($*_LAYER_ADJUST) slew-margin-$($*_PATCH_SLEW_MARGIN) setup-margin-$($*_PATCH_SETUP_MARGIN) hold-guard-$($*_PATCH_HOLD_GUARD))

build/%/11_patch.odb: build/%/patch.key
	$(call run,$*,11_patch,$(OPENROAD) flow/patch.tcl,THREADS=$(call eco_threads,$*) BLOCKS='$($*_BLOCKS)' LAYER_ADJUST='$($*_LAYER_ADJUST)' PATCH_IN=$(call patch_in,$*) PATCH_SLEW_MARGIN=$($*_PATCH_SLEW_MARGIN) PATCH_SETUP_MARGIN=$($*_PATCH_SETUP_MARGIN) PATCH_HOLD_GUARD=$($*_PATCH_HOLD_GUARD))

# fill, extraction, netlists and DEF, from the last of the detailed route,
# the ECO, the DRC repair, the second ECO and the patch that the level
# runs
routed_db = $(if $(filter 1,$($(1)_PATCH)),11_patch,$(call patch_in,$(1)))
build/%/final.key: build/%/$$(call routed_db,$$*).odb FORCE
	$(call update_key,$< flow/common.tcl flow/final.tcl,$(call level_threads,$*))

# One recipe writes all five; other rules name final.odb alone, since GNU
# make 4.4.1 makes a grouped pattern rule again whenever two of its targets
# are prerequisites, though its key is unchanged (seen in runs R7 and R8).
build/%/final.odb build/%/final.v build/%/final.def build/%/final_ss.spef build/%/final_ff.spef: build/%/final.key
	$(call run,$*,final,$(OPENROAD) flow/final.tcl,ROUTED=$(call routed_db,$*))

# timing with the extracted parasitics, one mode a session
build/%/reports/final_func.txt: build/%/final.odb $$(call block_views,$$*) $$($$*_CONSTRAINTS) flow/summary.tcl flow/final_report.tcl
	$(call run,$*,final_func,$(OPENROAD) flow/final_report.tcl,SDC=$($*_SIGNOFF_SDC) MODE=func BLOCKS='$($*_BLOCKS)')

build/%/reports/final_shift.txt: build/%/final.odb $$(call block_views,$$*) $$($$*_CONSTRAINTS) flow/summary.tcl flow/final_report.tcl
	$(call run,$*,final_shift,$(OPENROAD) flow/final_report.tcl,SDC=$($*_SIGNOFF_SDC) MODE=shift BLOCKS='$($*_BLOCKS)')

# static drop of the top at typical, fed at bumps on M9
.PHONY: ir-mbalen_rc
ir-mbalen_rc: build/mbalen_rc/reports/ir_VDD.csv

build/mbalen_rc/reports/ir_VDD.csv: build/mbalen_rc/final.odb $$(call block_views,mbalen_rc) $(mbalen_rc_CONSTRAINTS) flow/common.tcl flow/ir_top.tcl
	$(call run,mbalen_rc,ir,$(OPENROAD) flow/ir_top.tcl,SDC=$(mbalen_rc_SIGNOFF_SDC) BLOCKS='$(mbalen_rc_BLOCKS)')

build/%/routed.png: build/%/final.odb flow/image.py
	$(call run,$*,routed_image,$(PYTHON_KLAYOUT) flow/image.py,STAGE=final IMAGE=$@)

# stream out, the partitions' GDS as instances in the top
build/%/final.gds: build/%/final.odb $$(addsuffix .lef,$$($$*_BLOCKS)) $$(foreach block,$$($$*_BLOCKS),$$(dir $$(block))final.gds) flow/gds.py
	$(call run,$*,gds,$(PYTHON_KLAYOUT) flow/gds.py,BLOCKS='$($*_BLOCKS)')

# views of a routed partition for the top, one corner a session
define view_rules
.PHONY: views-$(1)
views-$(1): build/$(1)/$($(1)_MODULE).lef $(foreach corner,SS TT FF,build/$(1)/$($(1)_MODULE)_$(corner).lib)

build/$(1)/$($(1)_MODULE).lef: build/$(1)/final.odb flow/common.tcl flow/abstract.tcl
	$$(call run,$(1),abstract,$(OPENROAD) flow/abstract.tcl)

build/$(1)/$($(1)_MODULE)_%.lib: build/$(1)/final.odb $($(1)_CONSTRAINTS) flow/common.tcl flow/timing_view.tcl
	$$(call run,$(1),view_$$*,$(OPENROAD) flow/timing_view.tcl,SDC=$($(1)_VIEW_SDC) CORNER=$$*)

# early views from the global route, for a top with EARLY_VIEWS
.PHONY: early-views-$(1)
early-views-$(1): build/$(1)/early/$($(1)_MODULE).lef $(foreach corner,SS TT FF,build/$(1)/early/$($(1)_MODULE)_$(corner).lib)

build/$(1)/early/$($(1)_MODULE).lef: build/$(1)/7_grt.odb flow/common.tcl flow/abstract.tcl
	$$(call run,$(1),early_abstract,$(OPENROAD) flow/abstract.tcl,VIEW_DB=7_grt VIEW_DIR=build/$(1)/early)

build/$(1)/early/$($(1)_MODULE)_%.lib: build/$(1)/7_grt.odb $($(1)_CONSTRAINTS) flow/common.tcl flow/timing_view.tcl
	$$(call run,$(1),early_view_$$*,$(OPENROAD) flow/timing_view.tcl,SDC=$($(1)_VIEW_SDC) CORNER=$$* VIEW_DB=7_grt VIEW_DIR=build/$(1)/early)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# layout, views, netlist, parasitics and constraints of every level, as handed on
handoff_files = final.gds $($(1)_MODULE).lef $(foreach corner,SS TT FF,$($(1)_MODULE)_$(corner).lib) final.v final_ss.spef final_ff.spef

define handoff_rule
.PHONY: handoff-$(1)
handoff-$(1): build/$(1)/final.odb build/$(1)/final.gds build/$(1)/$($(1)_MODULE).lef $(foreach corner,SS TT FF,build/$(1)/$($(1)_MODULE)_$(corner).lib)
	@mkdir -p build/handoff/$(1)
	cp $(addprefix build/$(1)/,$(call handoff_files,$(1))) $($(1)_VIEW_SDC) build/handoff/$(1)/
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))

# bump points on the top's m9 straps, for power.sources in its sign-off configuration
.PHONY: power-sources
power-sources: build/mbalen_rc/final.odb
	@$(call level_env,mbalen_rc) OUT=build/mbalen_rc/power_sources.toml $(OPENROAD) flow/power_sources.tcl > build/mbalen_rc/power_sources.log 2>&1 \
	  || { tail -n 5 build/mbalen_rc/power_sources.log; exit 1; }
	@cat build/mbalen_rc/power_sources.toml

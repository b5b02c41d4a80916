THREADS ?= 8
BUILD := build
KIT := $(BUILD)/kit

SDC_det_branch ?= constraints/det_branch/func.sdc
SDC_det_top ?= constraints/det_top/func.sdc

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export KIT_DIR := $(KIT)
export THREADS

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP := flow/lib/stamp

.DELETE_ON_ERROR:
.PHONY: FORCE kit synth place \
	branch-synth branch-floorplan branch-scan branch-grid branch-gplace branch-stitch branch-place branch-views \
	branch-cts branch-grt branch-route branch-eco branch-final branch-gds branch-final-views \
	top-synth top-floorplan top-scan top-grid top-gplace top-stitch top-place \
	top-cts top-grt top-route top-eco top-final top-gds \
	check-withdrawn branch-signoff top-signoff post-layout-checks signoff bump-sources handoff ci clean-branch clean-top

place: branch-place top-place
synth: branch-synth top-synth

# TECHNOLOGY
$(BUILD)/stamps/kit.sum: FORCE
	@$(STAMP) $@ scripts/tech/build_kit.tcl

$(KIT)/kit.tcl: $(BUILD)/stamps/kit.sum
	tclsh scripts/tech/build_kit.tcl $(KIT)

kit: $(KIT)/kit.tcl

# LEVEL STAGES
# A stage reruns when the checksum of its inputs changes. Each stamp lists the
# upstream database, the scripts the stage sources and the level's settings.
# $(1) level, $(2) stage, $(3) upstream result, $(4) further inputs
define stage_rules
$(BUILD)/$(1)/stamps/$(2).sum: FORCE $(3) $(KIT)/kit.tcl
	@STAMP_SETTINGS="$$(SDC_$(1))" $(STAMP) $$@ $(3) $(KIT)/kit.tcl flow/lib/common.tcl \
		flow/lib/$(2).tcl flow/$(1)/setup.tcl $(4) $$(wildcard constraints/$(1)/*.tcl) \
		$$(wildcard flow/$(1)/$(2)_*.tcl flow/$(1)/channels.tcl)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) \
		$(OPENROAD) flow/lib/$(2).tcl -log $(BUILD)/$(1)/logs/$(2).log
endef

# $(1) level
define synth_rules
# The listed files and every file in rtl/. The list must not depend on the
# last run: it once took the files of rtl_files.txt where that existed and
# all of rtl/ where not, so that a fresh build synthesized each level a
# second time at the next make (CI: check-withdrawn took 342 s doing so).
$(1)_rtl := $$(sort $$(shell tclsh flow/lib/design_files.tcl designs/$(1).json 2>/dev/null) $$(wildcard rtl/*.v))

# Only the synthesis lines of the level's settings count here, so that a
# floorplan setting does not resynthesize.
$(BUILD)/$(1)/stamps/synth.sum: FORCE $(KIT)/kit.tcl
	@STAMP_SETTINGS="$$$$(grep -E '^set design\((name|json|black_boxes|clock_period|abc_target)\)' flow/$(1)/setup.tcl)" \
		$(STAMP) $$@ $(KIT)/kit.tcl $(KIT)/memories.txt flow/lib/synth.tcl flow/lib/abc_delay.script \
		flow/lib/det_clock_gate_asap7.v flow/lib/design_files.tcl designs/$(1).json $$($(1)_rtl)

$(BUILD)/$(1)/synth/$(1).synth.v: $(BUILD)/$(1)/stamps/synth.sum
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1)/synth yosys -c flow/lib/synth.tcl -q -l $(BUILD)/$(1)/logs/synth.log
	scripts/tech/check_withdrawn_macro $$@
endef

$(foreach level,det_branch det_top,$(eval $(call synth_rules,$(level))))

# The top's floorplan takes the branch's abstract, and its timing stages the
# branch's timing view as well.
BRANCH_LEF := $(BUILD)/det_branch/views/det_branch_place.lef
BRANCH_LIB := $(BUILD)/det_branch/views/det_branch_place_slow.lib
BRANCH_VIEWS := $(BRANCH_LEF) $(BRANCH_LIB)
TIMING_VIEWS_det_branch :=
TIMING_VIEWS_det_top := $(BRANCH_LIB)

$(eval $(call stage_rules,det_branch,floorplan,$(BUILD)/det_branch/synth/det_branch.synth.v,flow/det_branch/floorplan.tcl))
$(eval $(call stage_rules,det_top,floorplan,$(BUILD)/det_top/synth/det_top.synth.v $(BRANCH_LEF),flow/det_top/floorplan.tcl))

define placement_rules
$(eval $(call stage_rules,$(1),scan,$(BUILD)/$(1)/floorplan.odb,flow/$(1)/clock.tcl))
$(eval $(call stage_rules,$(1),grid,$(BUILD)/$(1)/scan.odb,flow/$(1)/grid.tcl))
$(eval $(call stage_rules,$(1),gplace,$(BUILD)/$(1)/grid.odb $(TIMING_VIEWS_$(1)),$(SDC_$(1)) flow/$(1)/clock.tcl))
$(eval $(call stage_rules,$(1),stitch,$(BUILD)/$(1)/gplace.odb,flow/$(1)/clock.tcl))
$(eval $(call stage_rules,$(1),place,$(BUILD)/$(1)/stitch.odb $(TIMING_VIEWS_$(1)),$(SDC_$(1)) flow/$(1)/clock.tcl flow/lib/image.tcl))
endef

$(foreach level,det_branch det_top,$(eval $(call placement_rules,$(level))))

# CLOCK TREE, ROUTING AND FINISH
# From the clock tree on, the top times the branches by the routed branch's
# views.
BRANCH_FINAL_VIEWS := $(BUILD)/det_branch/views/det_branch_final.lef \
	$(foreach corner,slow typical fast,$(BUILD)/det_branch/views/det_branch_final_$(corner).lib)
ROUTED_VIEWS_det_branch :=
ROUTED_VIEWS_det_top := $(BRANCH_FINAL_VIEWS)
GDS_BLOCKS_det_branch :=
GDS_BLOCKS_det_top := $(BUILD)/det_branch/final/det_branch.gds
GDS_PAIRS_det_branch :=
GDS_PAIRS_det_top := $(BRANCH_LEF) $(BUILD)/det_branch/final/det_branch.gds

# The finish stage takes the database that the level's setup names.
FINAL_SOURCE_det_branch := $(shell sed -n 's/^set design(final_source) \([a-z]*\).*/\1/p' flow/det_branch/setup.tcl)
FINAL_SOURCE_det_top := $(shell sed -n 's/^set design(final_source) \([a-z]*\).*/\1/p' flow/det_top/setup.tcl)

define backend_rules
$(eval $(call stage_rules,$(1),cts,$(BUILD)/$(1)/place.odb $(ROUTED_VIEWS_$(1)),$(SDC_$(1)) flow/$(1)/clock.tcl))
$(eval $(call stage_rules,$(1),grt,$(BUILD)/$(1)/cts.odb $(ROUTED_VIEWS_$(1)),$(SDC_$(1)) flow/$(1)/clock.tcl flow/lib/congestion_image.tcl))
$(eval $(call stage_rules,$(1),route,$(BUILD)/$(1)/grt.odb,flow/lib/route_take_off.tcl))
$(eval $(call stage_rules,$(1),final,$(BUILD)/$(1)/$(FINAL_SOURCE_$(1)).odb,flow/lib/route_image.tcl))

# The ECO stage swaps threshold voltages in the functional SDC (its repair
# mode reads the shift SDC itself), after the level's own edits where it has
# them (flow/<level>/eco_edits.tcl), and the finish stage takes its result
# where the level's setup names eco as design(final_source).
$(BUILD)/$(1)/stamps/eco.sum: FORCE $(BUILD)/$(1)/route.odb $(ROUTED_VIEWS_$(1)) $(KIT)/kit.tcl
	@STAMP_SETTINGS="$$(SDC_$(1))" $(STAMP) $$@ $(BUILD)/$(1)/route.odb $(ROUTED_VIEWS_$(1)) $(KIT)/kit.tcl \
		flow/lib/common.tcl flow/lib/eco.tcl flow/lib/vt_swap.tcl flow/lib/eco_judge.tcl flow/lib/eco_repair.tcl \
		flow/lib/eco_route.tcl flow/lib/eco_fix.tcl flow/lib/eco_clock_slew.tcl flow/lib/route_take_off.tcl flow/lib/supply_pads.tcl \
		flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(SDC_$(1)) constraints/$(1)/shift.sdc \
		$$(wildcard constraints/$(1)/*.tcl flow/$(1)/eco_*.tcl)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/stamps/eco.sum
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) STAGE=eco BUILD_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) \
		$(OPENROAD) flow/lib/eco.tcl -log $(BUILD)/$(1)/logs/eco.log

$(BUILD)/$(1)/stamps/gds.sum: FORCE $(BUILD)/$(1)/final.odb $(GDS_BLOCKS_$(1))
	@$(STAMP) $$@ $(BUILD)/$(1)/final.odb flow/lib/gds.sh $(GDS_BLOCKS_$(1))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/stamps/gds.sum
	flow/lib/gds.sh $(1) $(BUILD)/$(1) $(GDS_PAIRS_$(1)) > $(BUILD)/$(1)/logs/gds.log 2>&1
endef

$(foreach level,det_branch det_top,$(eval $(call backend_rules,$(level))))

# Estimated views of the placed branch, for the top's floorplan and placement.
$(BUILD)/det_branch/stamps/views.sum: FORCE $(BUILD)/det_branch/place.odb $(KIT)/kit.tcl
	@STAMP_SETTINGS="$(SDC_det_branch)" $(STAMP) $@ $(BUILD)/det_branch/place.odb $(KIT)/kit.tcl \
		flow/lib/common.tcl flow/lib/views.tcl flow/det_branch/setup.tcl flow/det_branch/clock.tcl $(SDC_det_branch)

$(BRANCH_VIEWS) &: $(BUILD)/det_branch/stamps/views.sum
	@mkdir -p $(BUILD)/det_branch/logs
	LEVEL=det_branch BUILD_DIR=$(BUILD)/det_branch SDC=$(SDC_det_branch) VIEW=place CORNER=slow \
		$(OPENROAD) flow/lib/views.tcl -log $(BUILD)/det_branch/logs/views.log

# Views of the routed branch, one corner a session.
$(BUILD)/det_branch/stamps/final_views.sum: FORCE $(BUILD)/det_branch/final.odb $(KIT)/kit.tcl
	@STAMP_SETTINGS="$(SDC_det_branch)" $(STAMP) $@ $(BUILD)/det_branch/final.odb $(KIT)/kit.tcl \
		flow/lib/common.tcl flow/lib/views.tcl flow/det_branch/setup.tcl flow/det_branch/clock.tcl $(SDC_det_branch) \
		constraints/det_branch/common.tcl

$(BRANCH_FINAL_VIEWS) &: $(BUILD)/det_branch/stamps/final_views.sum
	@mkdir -p $(BUILD)/det_branch/logs
	for corner in slow typical fast; do \
		LEVEL=det_branch BUILD_DIR=$(BUILD)/det_branch SDC=$(SDC_det_branch) VIEW=final CORNER=$$corner \
			$(OPENROAD) flow/lib/views.tcl -log $(BUILD)/det_branch/logs/views_final_$$corner.log || exit 1; \
	done

# TARGETS
branch-synth: $(BUILD)/det_branch/synth/det_branch.synth.v
branch-floorplan: $(BUILD)/det_branch/floorplan.odb
branch-scan: $(BUILD)/det_branch/scan.odb
branch-grid: $(BUILD)/det_branch/grid.odb
branch-gplace: $(BUILD)/det_branch/gplace.odb
branch-stitch: $(BUILD)/det_branch/stitch.odb
branch-place: $(BUILD)/det_branch/place.odb
branch-views: $(BRANCH_VIEWS)
branch-cts: $(BUILD)/det_branch/cts.odb
branch-grt: $(BUILD)/det_branch/grt.odb
branch-route: $(BUILD)/det_branch/route.odb
branch-eco: $(BUILD)/det_branch/eco.odb
branch-final: $(BUILD)/det_branch/final.odb
branch-gds: $(BUILD)/det_branch/final/det_branch.gds
branch-final-views: $(BRANCH_FINAL_VIEWS)

top-synth: $(BUILD)/det_top/synth/det_top.synth.v
top-floorplan: $(BUILD)/det_top/floorplan.odb
top-scan: $(BUILD)/det_top/scan.odb
top-grid: $(BUILD)/det_top/grid.odb
top-gplace: $(BUILD)/det_top/gplace.odb
top-stitch: $(BUILD)/det_top/stitch.odb
top-place: $(BUILD)/det_top/place.odb
top-cts: $(BUILD)/det_top/cts.odb
top-grt: $(BUILD)/det_top/grt.odb
top-route: $(BUILD)/det_top/route.odb
top-eco: $(BUILD)/det_top/eco.odb
top-final: $(BUILD)/det_top/final.odb
top-gds: $(BUILD)/det_top/final/det_top.gds

check-withdrawn: $(BUILD)/det_branch/synth/det_branch.synth.v $(BUILD)/det_top/synth/det_top.synth.v
	scripts/tech/check_withdrawn_macro $^

# SIGN-OFF
# The branch is judged first, because the top's levels check reads its run.
# signoff exits 0 for OPEN, where every miss is on the pending list.
TOP_VIEWS := $(BUILD)/det_top/views/det_top_final.lef \
	$(foreach corner,slow typical fast,$(BUILD)/det_top/views/det_top_final_$(corner).lib)

branch-signoff: $(BUILD)/det_branch/final/det_branch.gds $(BRANCH_FINAL_VIEWS)
	signoff run signoff/det_branch.toml -j $(THREADS)

top-signoff: $(BUILD)/det_top/final/det_top.gds branch-signoff
	signoff run signoff/det_top.toml -j $(THREADS)

post-layout-checks: $(BUILD)/det_top/final/det_top.gds $(BUILD)/det_branch/final/det_branch.gds $(BRANCH_FINAL_VIEWS)
	python3 scripts/checks/post_layout.py --build $(BUILD)

signoff: top-signoff post-layout-checks

# The top's power sources for sign-off are its bump landings, as the grid
# stage placed them.
bump-sources: $(BUILD)/det_top/grid.odb
	python3 scripts/tech/bump_sources.py $(BUILD)/det_top/reports/bumps.txt signoff/det_top.power.toml

# HAND-OFF
# The top's views of the routed layout, one corner a session as for the
# branch. The hand-off itself collects both levels under $(BUILD)/handoff,
# checks them and lists every file in a manifest; it exits non-zero while any
# check fails.
$(BUILD)/det_top/stamps/final_views.sum: FORCE $(BUILD)/det_top/final.odb $(BRANCH_FINAL_VIEWS) $(KIT)/kit.tcl
	@STAMP_SETTINGS="$(SDC_det_top)" $(STAMP) $@ $(BUILD)/det_top/final.odb $(BRANCH_FINAL_VIEWS) $(KIT)/kit.tcl \
		flow/lib/common.tcl flow/lib/views.tcl flow/det_top/setup.tcl flow/det_top/clock.tcl $(SDC_det_top) \
		$(wildcard constraints/det_top/*.tcl)

$(TOP_VIEWS) &: $(BUILD)/det_top/stamps/final_views.sum
	@mkdir -p $(BUILD)/det_top/logs
	for corner in slow typical fast; do \
		LEVEL=det_top STAGE=final BUILD_DIR=$(BUILD)/det_top SDC=$(SDC_det_top) VIEW=final CORNER=$$corner \
			$(OPENROAD) flow/lib/views.tcl -log $(BUILD)/det_top/logs/views_final_$$corner.log || exit 1; \
	done

handoff: $(BUILD)/det_branch/final/det_branch.gds $(BRANCH_FINAL_VIEWS) $(BUILD)/det_top/final/det_top.gds $(TOP_VIEWS)
	sh scripts/handoff/build_handoff.sh $(BUILD) $(BUILD)/handoff

ci:
	bash scripts/ci.sh

clean-branch:
	rm -rf $(BUILD)/det_branch

clean-top:
	rm -rf $(BUILD)/det_top

# top tceq_top: synthesis with the partition as a black box, then one layout stage a checkpoint

TOP := $(GRADE_BUILD)/tceq_top
TOP_SYNTH := $(TOP)/synth
TOP_RTL ?= $(shell tools/design_files.py tceq_top)
TOP_COMMON := flow/top/settings.tcl flow/top/plan.tcl $(GRADE_TOP_SETTINGS)

# hold repair in stages of its own at FF alone, where a speed grade splits it (flow/tceq_sc.mk)
ifeq ($(HOLD_SPLIT),1)
TOP_GLOBAL_ROUTE_IN := $(TOP)/9_hold.odb
TOP_DETAILED_ROUTE_IN := $(TOP)/10_hold.odb
TOP_ECO_IN := $(TOP)/11_hold.odb
else
TOP_GLOBAL_ROUTE_IN := $(TOP)/9_clock_repair.odb
TOP_DETAILED_ROUTE_IN := $(TOP)/10_global_route.odb
TOP_ECO_IN := $(TOP)/11_detailed_route.odb
endif

# constraints and the partition's final views: real prerequisites, so that a top built from a clean
# checkout waits for the partition (file names picked when make starts had the first clean build
# take stand-ins and fail at the GDS merge)
TOP_SDC := constraints/tceq_top.func.sdc
# the partition that the top places: this build's, or a derivative's given one (GRADE_TOP_SC)
TOP_SC := $(or $(GRADE_TOP_SC),$(SC))
TOP_SC_VIEWS := $(TOP_SC)/views
TOP_SC_LEF := $(TOP_SC_VIEWS)/tceq_sc.lef
TOP_SC_LIB_SS := $(TOP_SC_VIEWS)/tceq_sc_ss.lib
TOP_SC_LIB_TT := $(TOP_SC_VIEWS)/tceq_sc_tt.lib
TOP_SC_LIB_FF := $(TOP_SC_VIEWS)/tceq_sc_ff.lib
TOP_SC_GDS := $(TOP_SC)/final/final.gds
# the tap store's macro: release 1.4's, or a derivative's (GRADE_TOP_STORE)
TOP_STORE := $(or $(GRADE_TOP_STORE),fakeram7_64x256)
TOP_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/$(TOP_STORE).lib $(TOP_SC_LIB_SS)
TOP_VIEWS := $(TOP_SC_LEF) $(TOP_SDC)
# registers inside the partition, counted into the chip's mean clock arrival at the tree
TOP_SC_DB := $(TOP_SC)/12_final.odb
TOP_SC_CLOCK := $(TOP)/partition_clock.tcl
TOP_ENV := TOP_SDC=$(TOP_SDC) TOP_SC_LEF=$(TOP_SC_LEF) TOP_SC_LIB_SS=$(TOP_SC_LIB_SS) \
  TOP_SC_LIB_TT=$(TOP_SC_LIB_TT) TOP_SC_LIB_FF=$(TOP_SC_LIB_FF) TOP_SC_GDS=$(TOP_SC_GDS)

.PHONY: synth-top floorplan-top macros-top pins-top power-top global-place-top scan-stitch-top \
  place-top clock-tree-top clock-repair-top global-route-top detailed-route-top eco-top fill-top final-top early-top picture-top test-floorplan-top top-run

synth-top: $(TOP_SYNTH)/synth.v
floorplan-top: $(TOP)/1_floorplan.odb
macros-top: $(TOP)/2_macros.odb
pins-top: $(TOP)/3_pins.odb
power-top: $(TOP)/4_power.odb
global-place-top: $(TOP)/5_global_place.odb
scan-stitch-top: $(TOP)/6_scan_stitch.odb
place-top: $(TOP)/7_place_repair.odb
clock-tree-top: $(TOP)/8_clock_tree.odb
clock-repair-top: $(TOP)/9_clock_repair.odb
global-route-top: $(TOP)/10_global_route.odb
detailed-route-top: $(TOP)/11_detailed_route.odb
eco-top: $(TOP)/11_1_eco.odb
fill-top: $(TOP)/12_fill.odb
final-top: $(TOP)/final/final.def

# the partition's files that the top reads but that are written beside a view or the final database
$(TOP_SC_VIEWS)/tceq_sc_ss.spef $(TOP_SC_VIEWS)/tceq_sc.ss.sdc: $(TOP_SC_LIB_SS)
	@test -e $@ && touch $@

$(TOP_SC_GDS): $(TOP_SC_DB)
	@test -e $@ && touch $@

$(TOP_SYNTH)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_SC_LIB_SS) | $(TOP_SC_LIB_TT) $(TOP_SC_LIB_FF) $(TOP_SC_GDS)
	$(call synthesize,tceq_top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RTL),tceq_sc,$(TOP_MACRO_LIBS),)

$(TOP)/1_floorplan.odb: $(TOP_SYNTH)/synth.v flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/floorplan.tcl,$^,$(TOP_ENV))

$(TOP)/2_macros.odb: $(TOP)/1_floorplan.odb flow/top/macros.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/macros.tcl,$^,$(TOP_ENV))

$(TOP)/3_pins.odb: $(TOP)/2_macros.odb flow/top/pins.tcl $(TOP_COMMON) $(TOP_VIEWS) $(GRADE_TOP_PINS)
	$(call layout_stage,$@,flow/top/pins.tcl,$^,$(TOP_ENV))

$(TOP)/4_power.odb: $(TOP)/3_pins.odb flow/top/pdn.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/pdn.tcl,$^,$(TOP_ENV))

$(TOP)/5_global_place.odb: $(TOP)/4_power.odb flow/top/global_place.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/global_place.tcl,$^,$(TOP_ENV))

$(TOP)/6_scan_stitch.odb: $(TOP)/5_global_place.odb flow/top/scan_stitch.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/scan_stitch.tcl,$^,$(TOP_ENV))

$(TOP)/7_place_repair.odb: $(TOP)/6_scan_stitch.odb flow/top/place_repair.tcl flow/top/ties.tcl flow/eco/spares.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/place_repair.tcl,$^,$(TOP_ENV))

$(TOP)/partition_clock.tcl: $(TOP_SC_DB) flow/top/partition_clock.tcl $(TOP_SC_VIEWS)/tceq_sc_ss.spef $(TOP_SC_VIEWS)/tceq_sc.ss.sdc
	$(call layout_stage,$@,flow/top/partition_clock.tcl,$^,TOP_SC_SPEF=$(TOP_SC_VIEWS)/tceq_sc_ss.spef TOP_SC_SDC=$(TOP_SC_VIEWS)/tceq_sc.ss.sdc)

$(TOP)/8_clock_tree.odb: $(TOP)/7_place_repair.odb flow/top/clock_tree.tcl $(TOP_SC_CLOCK) $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/clock_tree.tcl,$^,$(TOP_ENV) TOP_SC_CLOCK=$(TOP_SC_CLOCK))

$(TOP)/9_clock_repair.odb: $(TOP)/8_clock_tree.odb flow/top/clock_repair.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/clock_repair.tcl,$^,$(TOP_ENV))

$(TOP)/9_hold.odb: $(TOP)/9_clock_repair.odb flow/top/hold.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/hold.tcl,$^,$(TOP_ENV) HOLD_STEP=placed)

$(TOP)/10_global_route.odb: $(TOP_GLOBAL_ROUTE_IN) flow/top/global_route.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/global_route.tcl,$^,$(TOP_ENV))

$(TOP)/10_hold.odb: $(TOP)/10_global_route.odb flow/top/hold.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/hold.tcl,$^,$(TOP_ENV) HOLD_STEP=global)

$(TOP)/11_detailed_route.odb: $(TOP_DETAILED_ROUTE_IN) flow/top/detailed_route.tcl tools/hooks/top_after_detailed_route.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/detailed_route.tcl,$^,$(TOP_ENV))

$(TOP)/11_hold.odb: $(TOP)/11_detailed_route.odb flow/top/hold.tcl tools/hooks/top_after_detailed_route.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/hold.tcl,$^,$(TOP_ENV) HOLD_STEP=routed)

# ECO stage: the changes of flow/top/eco.list on the routed database, timing in both modes at SS and FF
# the ECO list: the committed one, or a speed grade's (grade/GRADE.vars.mk)
TOP_ECO_LIST ?= flow/top/eco.list
TOP_ECO := flow/top/eco.tcl $(TOP_ECO_LIST) flow/eco/eco.tcl flow/eco/scene.tcl flow/eco/extract.tcl flow/eco/spares.tcl \
  constraints/tceq_top.shift.sdc $(TOP_SC_LIB_FF)
$(TOP)/11_1_eco.odb: $(TOP_ECO_IN) $(TOP_ECO) tools/hooks/top_after_detailed_route.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/eco.tcl,$^,$(TOP_ENV) ECO_ROUTER="$(call router_at,2)" ECO_LIST=$(TOP_ECO_LIST))

$(TOP)/12_fill.odb: $(TOP)/11_1_eco.odb flow/top/fill.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/fill.tcl,$^,$(TOP_ENV))

$(TOP)/13_final.odb: $(TOP)/12_fill.odb flow/top/final.tcl tools/hooks/top_write_gds.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/final.tcl,$^,$(TOP_ENV))

$(TOP)/final/final.def: $(TOP)/13_final.odb
	@test -e $@ && touch $@

# sign-off's supply feed points: generated from the power stage's report and committed, since
# sign-off reads them without the build; supply-check fails when the committed copy differs
TOP_SUPPLY := signoff/tceq_top.supply.toml
define supply_text
	{ echo "# generated by flow/top/pdn.tcl (stage power-top, make supply-top): supply feed points on M9 under 16 um pads, same-rail pads 50 um apart"; \
	  echo "[power]"; cat $(TOP)/reports/4_power.VDD.sources.toml; echo; cat $(TOP)/reports/4_power.VSS.sources.toml; }
endef

.PHONY: supply-top supply-check
supply-top: $(TOP)/4_power.odb
	$(supply_text) > $(TOP_SUPPLY)

supply-check: $(TOP)/4_power.odb
	$(supply_text) | cmp -s - $(TOP_SUPPLY) || { echo "FAIL $(TOP_SUPPLY) differs from the power stage's feed points: make supply-top"; exit 1; }
	@echo "supply-check: $(TOP_SUPPLY) matches the power stage"

# constraints and taps of the placed top, before routing
early-top: $(TOP)/7_place_repair.odb
	$(SIGNOFF) run signoff/tceq_top.toml --early $(TOP)/7_place_repair.def --out build/flowtop/early

# pictures: the floorplan with pins before the grid, and the grid
picture-top: $(TOP)/3_pins.png $(TOP)/4_power.png

$(TOP)/%.png: $(TOP)/%.odb flow/top/picture.tcl
	TOP_SC_LEF=$(TOP_SC_LEF) TOP_PICTURE_DEF=$(TOP)/$*.def TOP_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/picture.tcl > $(TOP)/$*.picture.log 2>&1

# the floorplan's settings against the plan, on the power stage's database; then the check
# must refuse a damaged copy of it
TOP_CHECKS := $(TOP)/checks
# a derivative's own expectations and listed misses (l256/scripts.mk)
TOP_CHECK_ENV ?=
test-floorplan-top: $(TOP)/4_power.odb tests/floorplan_top/check.tcl tests/floorplan_top/damage.tcl
	mkdir -p $(TOP_CHECKS)
	$(call layout_stage,$(TOP_CHECKS)/floorplan.odb,tests/floorplan_top/check.tcl,$(TOP)/4_power.odb tests/floorplan_top/check.tcl $(TOP_COMMON),$(TOP_ENV) $(TOP_CHECK_ENV))
	$(call layout_stage,$(TOP_CHECKS)/damaged.odb,tests/floorplan_top/damage.tcl,$(TOP)/4_power.odb tests/floorplan_top/damage.tcl,$(TOP_ENV) $(TOP_CHECK_ENV))
	$(call layout_stage,$(TOP_CHECKS)/damaged_refused.odb,tests/floorplan_top/check.tcl,$(TOP_CHECKS)/damaged.odb tests/floorplan_top/check.tcl,$(TOP_ENV) $(TOP_CHECK_ENV) TOP_CHECK_DAMAGED=1)
	grep "check: FAIL" $(TOP_CHECKS)/damaged_refused.log
	@echo "floorplan_top: 2 passed, 0 failed"

# a script of one's own on a stage's database, for reading paths: make top-run SCRIPT=x.tcl DB=build/tceq_top/N.odb
top-run:
	mkdir -p $(TOP)/scratch
	rm -f $(TOP)/scratch/out.odb.sha256
	-$(call layout_stage,$(TOP)/scratch/out.odb,$(SCRIPT),$(DB) $(SCRIPT),$(TOP_ENV))

# the base of this release, rebuilt: the routed database through the ECO stage with an empty list, then
# fill and final, in $(TOP_BASE). Release 1.2 is a new all-layer base: its own layouts are the base,
# recorded by sum, and the top's release layout is the supply ECO of flow/top/eco.list on it. The
# base's final DEF and GDS must equal the recorded ones, as must the partition's, which has no
# change listed (sums of the release candidate rc1, runs record top-pr-07; the checks of 1.1 against
# 1.0 run from 1.1's commit 7ad71f5)
TOP_BASE := $(TOP)/base
BASE_TOP_DEF_SHA256 := 8ff60bb512e6caffc42e5110f84334170ec07ef55238147e9f55cdcacb9ee2d2
BASE_SC_DEF_SHA256 := 4abe0cc19388a41ba50c46bfa32218247a6dc586c6a4e502e5eece61476e89f5
BASE_TOP_GDS_SHA256 := d8cd0a1bb417dac063687c01cf60637a4b94c4dab7eaff42c6d0a5cc69e7db59
BASE_SC_GDS_SHA256 := 7c3526eedf9eb92476215be06a62da4f3859111f8ee754e57df597d6782566ab

.PHONY: base-top base-check
base-top: $(TOP_BASE)/final/final.def

$(TOP_BASE)/11_1_eco.odb: $(TOP)/11_detailed_route.odb $(TOP_ECO) flow/eco/empty.list tools/hooks/top_after_detailed_route.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/eco.tcl,$^,$(TOP_ENV) ECO_ROUTER="$(call router_at,2)" ECO_LIST=flow/eco/empty.list)

$(TOP_BASE)/12_fill.odb: $(TOP_BASE)/11_1_eco.odb flow/top/fill.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/fill.tcl,$^,$(TOP_ENV))

$(TOP_BASE)/13_final.odb: $(TOP_BASE)/12_fill.odb flow/top/final.tcl tools/hooks/top_write_gds.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call layout_stage,$@,flow/top/final.tcl,$^,$(TOP_ENV))

$(TOP_BASE)/final/final.def: $(TOP_BASE)/13_final.odb
	@test -e $@ && touch $@

# both bases equal the recorded layouts of release 1.2, byte for byte; a file that differs fails
base-check: $(TOP_BASE)/final/final.def $(SC)/final/final.def
	@printf '%s  %s\n' $(BASE_TOP_DEF_SHA256) $(TOP_BASE)/final/final.def $(BASE_TOP_GDS_SHA256) $(TOP_BASE)/final/final.gds \
	  $(BASE_SC_DEF_SHA256) $(SC)/final/final.def $(BASE_SC_GDS_SHA256) $(SC)/final/final.gds \
	  | sha256sum -c - || { echo "FAIL a base differs from the recorded base of release 1.2"; exit 1; }
	@echo "base-check: the top's base and the partition equal the recorded base of release 1.2 (final DEF and GDS)"

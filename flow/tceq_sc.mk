# partition tceq_sc: synthesis, then one layout stage a checkpoint

SC := $(GRADE_BUILD)/tceq_sc
SC_SYNTH := $(SC)/synth
SC_SDC := constraints/tceq_sc.func.sdc
SC_SDCS := constraints/tceq_sc.func.sdc constraints/tceq_sc.shift.sdc
SC_COMMON := flow/sc/common.tcl flow/settings/tceq_sc.tcl $(SC_SDCS) $(GRADE_SC_SETTINGS)

# hold repair in stages of its own at FF alone, where a speed grade splits it (HOLD_SPLIT = 1 with
# sc_hold_split 1 in its settings): after the tree's repair, global route and detailed route
ifeq ($(HOLD_SPLIT),1)
SC_GLOBAL_ROUTE_IN := $(SC)/8_hold.odb
SC_DETAILED_ROUTE_IN := $(SC)/9_hold.odb
SC_ECO_IN := $(SC)/10_hold.odb
else
SC_GLOBAL_ROUTE_IN := $(SC)/8_clock_repair.odb
SC_DETAILED_ROUTE_IN := $(SC)/9_global_route.odb
SC_ECO_IN := $(SC)/10_detailed_route.odb
endif

# rtl: the design's list where it stands, else the package, the wrappers and the partition's modules
SC_RTL ?= $(shell tools/design_files.py tceq_sc)

.PHONY: synth-sc floorplan-sc scan-swap-sc power-sc global-place-sc scan-stitch-sc place-sc check-sc \
  clock-tree-sc clock-repair-sc global-route-sc detailed-route-sc eco-sc fill-sc final-sc views-sc \
  equivalence-sc early-sc picture-sc test-floorplan test-checks

synth-sc: $(SC_SYNTH)/synth.v
floorplan-sc: $(SC)/1_floorplan.odb
scan-swap-sc: $(SC)/2_scan_swap.odb
power-sc: $(SC)/3_power.odb
global-place-sc: $(SC)/4_global_place.odb
scan-stitch-sc: $(SC)/5_scan_stitch.odb
place-sc: $(SC)/6_place_repair.odb
clock-tree-sc: $(SC)/7_clock_tree.odb
clock-repair-sc: $(SC)/8_clock_repair.odb
global-route-sc: $(SC)/9_global_route.odb
detailed-route-sc: $(SC)/10_detailed_route.odb
eco-sc: $(SC)/10_1_eco.odb
fill-sc: $(SC)/11_fill.odb
final-sc: $(SC)/final/final.def
views-sc: $(SC)/views/tceq_sc.lef $(SC)/views/tceq_sc_ss.lib $(SC)/views/tceq_sc_tt.lib $(SC)/views/tceq_sc_ff.lib

$(SC_SYNTH)/synth.v: $(SC_RTL) $(SC_SDCS) tools/synth.tcl tools/tools.mk
	$(call synthesize,tceq_sc,$(SC_SYNTH),$(SC_SDC),$(SC_RTL),,,rst_sync_n)

$(SC)/1_floorplan.odb: $(SC_SYNTH)/synth.v flow/sc/floorplan.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/floorplan.tcl,$^)

$(SC)/2_scan_swap.odb: $(SC)/1_floorplan.odb flow/sc/scan_swap.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/scan_swap.tcl,$^)

$(SC)/3_power.odb: $(SC)/2_scan_swap.odb flow/sc/power.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/power.tcl,$^)

$(SC)/4_global_place.odb: $(SC)/3_power.odb flow/sc/global_place.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/global_place.tcl,$^)

$(SC)/5_scan_stitch.odb: $(SC)/4_global_place.odb flow/sc/scan_stitch.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/scan_stitch.tcl,$^)

$(SC)/6_place_repair.odb: $(SC)/5_scan_stitch.odb flow/sc/place_repair.tcl flow/eco/spares.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/place_repair.tcl,$^)

$(SC)/7_clock_tree.odb: $(SC)/6_place_repair.odb flow/sc/clock_tree.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/clock_tree.tcl,$^)

$(SC)/8_clock_repair.odb: $(SC)/7_clock_tree.odb flow/sc/clock_repair.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/clock_repair.tcl,$^)

$(SC)/8_hold.odb: $(SC)/8_clock_repair.odb flow/sc/hold.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/hold.tcl,$^,HOLD_STEP=placed)

$(SC)/9_global_route.odb: $(SC_GLOBAL_ROUTE_IN) flow/sc/global_route.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/global_route.tcl,$^)

$(SC)/9_hold.odb: $(SC)/9_global_route.odb flow/sc/hold.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/hold.tcl,$^,HOLD_STEP=global)

$(SC)/10_detailed_route.odb: $(SC_DETAILED_ROUTE_IN) flow/sc/detailed_route.tcl $(SC_COMMON) $(wildcard tools/hooks/*.tcl)
	$(call layout_stage,$@,flow/sc/detailed_route.tcl,$^)

$(SC)/10_hold.odb: $(SC)/10_detailed_route.odb flow/sc/hold.tcl $(SC_COMMON) $(wildcard tools/hooks/*.tcl)
	$(call layout_stage,$@,flow/sc/hold.tcl,$^,HOLD_STEP=routed)

# ECO stage: the changes of flow/sc/eco.list on the routed database, timing in both modes at SS and FF
SC_ECO := flow/sc/eco.tcl flow/sc/eco.list flow/eco/eco.tcl flow/eco/scene.tcl flow/eco/extract.tcl flow/eco/spares.tcl
$(SC)/10_1_eco.odb: $(SC_ECO_IN) $(SC_ECO) tools/hooks/after_detailed_route.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/eco.tcl,$^,ECO_ROUTER="$(call router_at,2)")

$(SC)/11_fill.odb: $(SC)/10_1_eco.odb flow/sc/fill.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/fill.tcl,$^)

$(SC)/12_final.odb: $(SC)/11_fill.odb flow/sc/final.tcl $(SC_COMMON) tools/hooks/write_gds.tcl
	$(call layout_stage,$@,flow/sc/final.tcl,$^)

$(SC)/final/final.def: $(SC)/12_final.odb
	@test -e $@ && touch $@

# views, each in a session of its own
$(SC)/views/tceq_sc.lef: $(SC)/12_final.odb flow/sc/views.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/views.tcl,$^,VIEW=lef)

$(SC)/views/tceq_sc_%.lib: $(SC)/12_final.odb flow/sc/views.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/views.tcl,$^,VIEW=$*)

# checks of the placed partition: unconstrained endpoints, legal cells, connected supplies
check-sc: $(SC)/checks/placed.pass

$(SC)/checks/placed.pass: $(SC)/6_place_repair.odb flow/sc/checks.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/checks.tcl,$^)

# equivalence in mode func, in two proofs: the synthesized netlist with the RTL, the placed and
# stitched netlist with the synthesized one
$(SC)/equivalence/synth.pass: $(SC_SYNTH)/synth.v $(EQUIVALENCE)
	mkdir -p $(@D)
	echo $(SC_RTL) | tr ' ' '\n' > $(@D)/rtl.f
	$(STAMP) $@ $(SC_SYNTH)/synth.v $(SC_RTL) $(EQUIVALENCE) -- \
	  bash -c '$(EQUIVALENCE) tceq_sc $(SC)/equivalence/synth $(@D)/rtl.f $(SC_SYNTH)/synth.v $(SC_SYNTH)/stages && touch $@'

$(SC)/equivalence/placed.pass: $(SC)/6_place_repair.odb $(SC_SYNTH)/synth.v $(EQUIVALENCE)
	mkdir -p $(@D)
	$(STAMP) $@ $(SC_SYNTH)/synth.v $(SC)/6_place_repair.v $(EQUIVALENCE) -- \
	  bash -c '$(EQUIVALENCE) tceq_sc $(SC)/equivalence/placed $(SC_SYNTH)/synth.v $(SC)/6_place_repair.v $(SC_SYNTH)/stages && touch $@'

equivalence-sc: $(SC)/equivalence/synth.pass $(SC)/equivalence/placed.pass

# early sign-off of the placed partition: constraints, exceptions and taps in every mode and corner
early-sc: $(SC)/6_place_repair.odb
	$(SIGNOFF) run signoff/tceq_sc.toml --early $(SC)/6_place_repair.def --out build/flow/early_sc

# the placed partition against the floorplan and scan targets; a bad copy must fail
test-floorplan: $(SC)/6_place_repair.odb
	tests/floorplan/run.sh flow/settings/tceq_sc.tcl $(SC)/6_place_repair.def $(CELL_LEFS)

# pictures of the placed and the final partition, drawn from their DEF
picture-sc: $(SC)/pictures/6_place_repair.png $(SC)/pictures/12_final.png

$(SC)/pictures/%.png: $(SC)/%.odb flow/sc/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SC)/$*.def PICTURE_PNG=$@ $(OPENROAD) -log $(SC)/pictures/$*.log flow/sc/picture.tcl > /dev/null

# the placement checks must refuse each fault they stand for, in damaged copies
test-checks: $(SC)/6_place_repair.odb
	ROUTER="$(ROUTER)" tests/floorplan/checks_fail.sh $(SC)/6_place_repair.odb

# the ECO stage refuses cell changes in metal-only mode, lists that do not parse or name no mode, and
# counts a limit that the constraints tighten (on the routed database: extraction needs wires)
.PHONY: test-eco-refuse test-eco-scene-refuse
test-eco-refuse: $(SC)/6_place_repair.odb
	ECO_ROUTER="$(call router_at,2)" tests/eco/refuse.sh lists build/checks/eco_refuse $<

test-eco-scene-refuse: $(SC)/10_detailed_route.odb
	ECO_ROUTER="$(call router_at,2)" tests/eco/refuse.sh scene build/checks/eco_refuse $<

# the ECO stage in mode all mends a listed change that breaks timing and limits (tests/eco/repair.sh)
.PHONY: test-eco-repair
test-eco-repair: $(SC)/10_detailed_route.odb
	ECO_ROUTER="$(call router_at,2)" ROUTER="$(ROUTER)" tests/eco/repair.sh build/checks/eco_repair $<

# release 1.3: the tap-save change as a metal-only ECO on release 1.2's routed partition. rtl/ and the
# flow stay 1.2's, so that make rebuilds the base; the change is eco/eco1.patch on a copy
# (eco/eco1.mk, build/eco1/src), and the ECO stage rewires spare cells from eco/eco1.sc.list.
#   partition  build/tceq_sc/12_final.odb (1.2)  ->  ECO stage  ->  final (DEF, netlist, GDS)  ->  views
#   top        build/tceq_top/12_fill.odb (1.2)  ->  final with the ECO'd partition's GDS  ->  views
# The top's own layout is 1.2's: its final stage only merges the new partition into its GDS.

ECO1 := build/eco1
ECO1_SC := $(ECO1)/tceq_sc
ECO1_TOP := $(ECO1)/tceq_top
ECO1_SC_LIST := eco/eco1.sc.list
ECO1_SC_VIEWS := $(ECO1_SC)/views
ECO1_SC_DB := $(ECO1_SC)/12_final.odb

.PHONY: synth-sc-eco1 eco-sc-eco1 final-sc-eco1 views-sc-eco1 final-top-eco1 views-top-eco1 eco1-layouts \
  equivalence-sc-eco1 eco1-top-same test-eco1-top-same reports-eco1

# synthesis of the patched copy: files.synth of signoff/tceq_sc_eco1.toml, which equivalence proves
# the ECO'd netlist against
synth-sc-eco1: $(ECO1_SC)/synth/synth.v
$(ECO1_SC)/synth/synth.v: $(ECO1)/src/.applied $(SC_SDCS) tools/synth.tcl tools/tools.mk
	$(call synthesize,tceq_sc,$(ECO1_SC)/synth,$(SC_SDC),$(ECO1_SC_RTL),,,rst_sync_n)

# the ECO stage on release 1.2's signed-off partition, metal only: the list's gates on spare cells,
# the changed nets routed, timing at SS and FF in both modes
eco-sc-eco1: $(ECO1_SC)/11_eco.odb
$(ECO1_SC)/11_eco.odb: $(SC)/12_final.odb $(ECO1_SC_LIST) $(SC_ECO) tools/hooks/after_detailed_route.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/eco.tcl,$^,ECO_ROUTER="$(call router_at,2)" ECO_LIST=$(ECO1_SC_LIST))

final-sc-eco1: $(ECO1_SC)/final/final.def
$(ECO1_SC_DB): $(ECO1_SC)/11_eco.odb flow/sc/final.tcl $(SC_COMMON) tools/hooks/write_gds.tcl
	$(call layout_stage,$@,flow/sc/final.tcl,$^)

$(ECO1_SC)/final/final.def $(ECO1_SC)/final/final.gds $(ECO1_SC)/final/final.v: $(ECO1_SC_DB)
	@test -e $@ && touch $@

# views, each in a session of its own, as release 1.2's
views-sc-eco1: $(ECO1_SC_VIEWS)/tceq_sc.lef $(ECO1_SC_VIEWS)/tceq_sc_ss.lib $(ECO1_SC_VIEWS)/tceq_sc_tt.lib $(ECO1_SC_VIEWS)/tceq_sc_ff.lib
$(ECO1_SC_VIEWS)/tceq_sc.lef: $(ECO1_SC_DB) flow/sc/views.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/views.tcl,$^,VIEW=lef)

$(ECO1_SC_VIEWS)/tceq_sc_%.lib: $(ECO1_SC_DB) flow/sc/views.tcl $(SC_COMMON)
	$(call layout_stage,$@,flow/sc/views.tcl,$^,VIEW=$*)

$(ECO1_SC_VIEWS)/tceq_sc_ss.spef $(ECO1_SC_VIEWS)/tceq_sc_tt.spef $(ECO1_SC_VIEWS)/tceq_sc_ff.spef: $(ECO1_SC_VIEWS)/tceq_sc_%.spef: $(ECO1_SC_VIEWS)/tceq_sc_%.lib
	@test -e $@ && touch $@

# the top: release 1.2's filled database through its final stage, with the ECO'd partition's views
# and GDS
ECO1_TOP_ENV := TOP_SDC=$(TOP_SDC) TOP_SC_LEF=$(ECO1_SC_VIEWS)/tceq_sc.lef TOP_SC_LIB_SS=$(ECO1_SC_VIEWS)/tceq_sc_ss.lib \
  TOP_SC_LIB_TT=$(ECO1_SC_VIEWS)/tceq_sc_tt.lib TOP_SC_LIB_FF=$(ECO1_SC_VIEWS)/tceq_sc_ff.lib TOP_SC_GDS=$(ECO1_SC)/final/final.gds
ECO1_TOP_VIEWS := $(ECO1_SC_VIEWS)/tceq_sc.lef $(ECO1_SC_VIEWS)/tceq_sc_ss.lib $(ECO1_SC_VIEWS)/tceq_sc_tt.lib \
  $(ECO1_SC_VIEWS)/tceq_sc_ff.lib $(ECO1_SC)/final/final.gds $(TOP_SDC)

final-top-eco1: $(ECO1_TOP)/final/final.def
$(ECO1_TOP)/13_final.odb: $(TOP)/12_fill.odb flow/top/final.tcl tools/hooks/top_write_gds.tcl $(TOP_COMMON) $(ECO1_TOP_VIEWS)
	$(call layout_stage,$@,flow/top/final.tcl,$^,$(ECO1_TOP_ENV))

$(ECO1_TOP)/final/final.def $(ECO1_TOP)/final/final.gds $(ECO1_TOP)/final/final.v: $(ECO1_TOP)/13_final.odb
	@test -e $@ && touch $@

# the top's views for chip integration, one session each, SS last (flow/handoff.mk)
views-top-eco1: $(ECO1_TOP)/views/tceq_top.lef $(ECO1_TOP)/views/tceq_top_ss.lib $(ECO1_TOP)/views/tceq_top_tt.lib $(ECO1_TOP)/views/tceq_top_ff.lib
$(ECO1_TOP)/views/tceq_top.lef: $(ECO1_TOP)/13_final.odb flow/top/views.tcl $(TOP_COMMON)
	$(call layout_stage,$@,flow/top/views.tcl,$^,$(ECO1_TOP_ENV) VIEW=lef)

$(ECO1_TOP)/views/tceq_top_%.lib: $(ECO1_TOP)/13_final.odb flow/top/views.tcl $(TOP_COMMON)
	$(call layout_stage,$@,flow/top/views.tcl,$^,$(ECO1_TOP_ENV) VIEW=$*)

$(ECO1_TOP)/views/tceq_top_tt.lib: | $(ECO1_TOP)/views/tceq_top_ff.lib
$(ECO1_TOP)/views/tceq_top_ss.lib: | $(ECO1_TOP)/views/tceq_top_tt.lib

eco1-layouts: final-sc-eco1 views-sc-eco1 final-top-eco1

# equivalence of the ECO'd partition in mode func: the patched copy's synthesis with its RTL, and the
# ECO'd final netlist with that synthesis
$(ECO1_SC)/equivalence/synth.pass: $(ECO1_SC)/synth/synth.v $(EQUIVALENCE)
	mkdir -p $(@D)
	echo $(ECO1_SC_RTL) | tr ' ' '\n' > $(@D)/rtl.f
	$(STAMP) $@ $(ECO1_SC)/synth/synth.v $(ECO1_SC_RTL) $(EQUIVALENCE) -- \
	  bash -c '$(EQUIVALENCE) tceq_sc $(ECO1_SC)/equivalence/synth $(@D)/rtl.f $(ECO1_SC)/synth/synth.v $(ECO1_SC)/synth/stages && touch $@'

$(ECO1_SC)/equivalence/final.pass: $(ECO1_SC)/final/final.v $(ECO1_SC)/synth/synth.v $(EQUIVALENCE)
	mkdir -p $(@D)
	$(STAMP) $@ $(ECO1_SC)/synth/synth.v $(ECO1_SC)/final/final.v $(EQUIVALENCE) -- \
	  bash -c '$(EQUIVALENCE) tceq_sc $(ECO1_SC)/equivalence/final $(ECO1_SC)/synth/synth.v $(ECO1_SC)/final/final.v $(ECO1_SC)/synth/stages && touch $@'

equivalence-sc-eco1: $(ECO1_SC)/equivalence/synth.pass $(ECO1_SC)/equivalence/final.pass

# the top's own layout is release 1.2's base byte for byte. It stands in for the [frozen] keeps of
# placement, pins, outline and base layers, which the frozen check refuses on a start equal to the
# final layout; a copy with one component moved must fail
eco1-top-same: $(ECO1_TOP)/final/final.def $(TOP_BASE)/final/final.def
	cmp $(TOP_BASE)/final/final.def $(ECO1_TOP)/final/final.def
	@echo "eco1-top-same: the top's DEF of release 1.3 equals release 1.2's base"

test-eco1-top-same: $(TOP_BASE)/final/final.def
	mkdir -p $(ECO1)/checks
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' \
	  $(TOP_BASE)/final/final.def > $(ECO1)/checks/moved.def
	! cmp -s $(TOP_BASE)/final/final.def $(ECO1)/checks/moved.def
	@echo "test-eco1-top-same: a DEF with one component moved is refused"

# the project's reports on the ECO'd hierarchy (tests/reports.mk), with the patched RTL for the
# four-state start
ECO1_REPORT_VARS := REPORT_SC_FINAL=$(ECO1_SC)/final REPORT_TOP_FINAL=$(ECO1_TOP)/final \
  REPORT_SC_LEF=$(ECO1_SC_VIEWS)/tceq_sc.lef SIGNOFF_SC_OUT=build/signoff/tceq_sc_eco1 SIGNOFF_TOP_OUT=build/signoff/tceq_top_eco1 \
  RTL_FILES="$(ECO1_TOP_RTL)"
reports-eco1: eco1-layouts eco1-source
	$(MAKE) reports-sc reports $(ECO1_REPORT_VARS)

# the logic difference: the LMS write-back's enable cone in release 1.2's final netlist and in the
# patched copy's synthesis (runs record eco-02 states the gates that the change needs from it)
ECO1_CONE_PIN := u_lms.write_valid$$_DFF_P_/D
.PHONY: eco1-logic-diff
eco1-logic-diff: $(ECO1_SC)/synth/synth.v $(SC)/final/final.def
	{ python3 flow/eco/cone.py $(SC)/final/final.v '$(ECO1_CONE_PIN)' 3 && \
	  python3 flow/eco/cone.py $(ECO1_SC)/synth/synth.v '$(ECO1_CONE_PIN)' 3; } > $(ECO1)/logic_diff.txt
	cat $(ECO1)/logic_diff.txt

# picture of the ECO around the used spares, the changed nets highlighted (runs record eco-02)
ECO1_PICTURE_NETS := eco1_update eco1_update_n _21195_ _03584_ net1591
ECO1_PICTURE_SPARES := spare_9_nand1 spare_9_nor1
.PHONY: picture-eco1
picture-eco1: $(ECO1_SC)/final/final.def flow/eco/picture.tcl
	mkdir -p $(ECO1)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_MARGIN_UM=14 PICTURE_DEF=$(ECO1_SC)/final/final.def PICTURE_PNG=$(ECO1)/pictures/eco1.png \
	  PICTURE_NETS="$(ECO1_PICTURE_NETS)" PICTURE_INSTS="$(ECO1_PICTURE_SPARES)" \
	  $(subst -exit,-gui,$(OPENROAD)) flow/eco/picture.tcl > $(ECO1)/pictures/eco1.log 2>&1
	test -s $(ECO1)/pictures/eco1.png

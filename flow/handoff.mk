# hand-off: the top's views for chip integration, and the views of both levels with their constraints
.PHONY: views-top handoff handoff-sc handoff-timing handoff-timing-sc test-handoff-readback test-handoff-readback-sc

# views of the top for chip integration, each in a session of its own. Each timing view's session
# writes the one tceq_top.spef, so they run one after the other, SS last: the hand-off's SPEF is
# that of the SS session (the extraction is the same at every corner)
$(TOP)/views/tceq_top.lef: $(TOP)/13_final.odb flow/top/views.tcl $(TOP_COMMON)
	$(call layout_stage,$@,flow/top/views.tcl,$^,$(TOP_ENV) VIEW=lef)

$(TOP)/views/tceq_top_%.lib: $(TOP)/13_final.odb flow/top/views.tcl $(TOP_COMMON)
	$(call layout_stage,$@,flow/top/views.tcl,$^,$(TOP_ENV) VIEW=$*)

$(TOP)/views/tceq_top_tt.lib: | $(TOP)/views/tceq_top_ff.lib
$(TOP)/views/tceq_top_ss.lib: | $(TOP)/views/tceq_top_tt.lib

views-top: $(TOP)/views/tceq_top.lef $(TOP)/views/tceq_top_ss.lib $(TOP)/views/tceq_top_tt.lib $(TOP)/views/tceq_top_ff.lib

# hand-off views of both levels (flow/handoff/files.sh lists them): layouts, abstracts, Liberty at
# SS, TT and FF, final netlists, one SPEF a level, the constraints of each mode and corner with the
# port budgets' clock arrival resolved, the crossing table and a manifest; read back before it
# replaces build/handoff
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
# at most four threads for the hand-off's timer sessions
HANDOFF_THREADS := 4
HANDOFF_TIMER := $(call router_at,$(HANDOFF_THREADS))
# release 1.4: the speed grade's layouts (grade/g900.mk), at its period, against release 1.3's hand-off
HANDOFF_SC := $(G900)/tceq_sc
HANDOFF_TOP := $(G900)/tceq_top
HANDOFF_ENV := TIMER="$(HANDOFF_TIMER)" HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
  TCEQ_DSP_PERIOD_PS=$(G900_PERIOD_PS) HANDOFF_AGAINST=1.3 HANDOFF_DROPIN=signoff/frozen \
  SC_FINAL=$(HANDOFF_SC)/final SC_VIEWS=$(HANDOFF_SC)/views SC_DB=$(HANDOFF_SC)/12_final.odb \
  TOP_FINAL=$(HANDOFF_TOP)/final TOP_VIEWS=$(HANDOFF_TOP)/views TOP_DB=$(HANDOFF_TOP)/13_final.odb \
  CROSSINGS=build/reports/crossings/top/summary.txt
# the partition's hand-off alone, in the work folder, while the top has no final layout
HANDOFF_SC_ENV := $(HANDOFF_ENV) HANDOFF_LEVELS=tceq_sc HANDOFF_DIR=$(HANDOFF_WORK)/sc HANDOFF_WORK=$(HANDOFF_WORK)/sc_work

handoff: g900-layouts
	$(MAKE) GRADE=g900 views-top
	$(MAKE) crossings $(G900_REPORT_VARS)
	$(HANDOFF_ENV) flow/handoff/collect.sh

handoff-sc: g900-layouts
	$(HANDOFF_SC_ENV) flow/handoff/collect.sh

# each level timed from build/handoff alone, in a session of its own, against the generator's port
# records and sign-off's report of the same layout (the folders below, or others given on the line)
SIGNOFF_SC_OUT ?= build/signoff/tceq_sc_g900
SIGNOFF_TOP_OUT ?= build/signoff/tceq_top_g900
handoff-timing:
	$(HANDOFF_ENV) SIGNOFF_OUT=$(SIGNOFF_SC_OUT) FINAL_DEF=$(HANDOFF_SC)/final/final.def flow/handoff/time_level.sh tceq_sc
	$(HANDOFF_ENV) SIGNOFF_OUT=$(SIGNOFF_TOP_OUT) FINAL_DEF=$(HANDOFF_TOP)/final/final.def flow/handoff/time_level.sh tceq_top

handoff-timing-sc:
	$(HANDOFF_SC_ENV) SIGNOFF_OUT=$(SIGNOFF_SC_OUT) FINAL_DEF=$(HANDOFF_SC)/final/final.def flow/handoff/time_level.sh tceq_sc

# the read-back must refuse a hand-off with a file missing, empty, cut short or reading the helper
test-handoff-readback:
	$(HANDOFF_ENV) flow/handoff/refuse.sh $(HANDOFF) $(HANDOFF_WORK)/refuse

test-handoff-readback-sc:
	$(HANDOFF_SC_ENV) flow/handoff/refuse.sh $(HANDOFF_WORK)/sc $(HANDOFF_WORK)/refuse

# the drop-in check (flow/handoff/dropin.py) passes on the grade's partition abstract and refuses a
# copy with one pin moved by 0.1 um and a copy with a wider outline
.PHONY: test-dropin
test-dropin: g900-layouts
	mkdir -p $(HANDOFF_WORK)/dropin
	python3 flow/handoff/dropin.py $(HANDOFF_SC)/views/tceq_sc.lef signoff/frozen/tceq_sc_release13.def
	awk '!done && /^ *RECT / { $$2 = $$2 + 0.1; $$4 = $$4 + 0.1; done = 1 } { print }' $(HANDOFF_SC)/views/tceq_sc.lef \
	  > $(HANDOFF_WORK)/dropin/moved.lef
	! python3 flow/handoff/dropin.py $(HANDOFF_WORK)/dropin/moved.lef signoff/frozen/tceq_sc_release13.def
	sed 's/^\( *SIZE \)[0-9.]*/\199.999/' $(HANDOFF_SC)/views/tceq_sc.lef > $(HANDOFF_WORK)/dropin/wide.lef
	! python3 flow/handoff/dropin.py $(HANDOFF_WORK)/dropin/wide.lef signoff/frozen/tceq_sc_release13.def
	@echo "test-dropin: the abstract passes; a moved pin and a wider outline are refused"

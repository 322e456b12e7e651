# hand-off: the top's views for chip integration, and the views of both levels with their constraints
.PHONY: views-top handoff-1.8 handoff-sc handoff-timing-1.8 handoff-timing-sc test-handoff-readback test-handoff-readback-sc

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
# port budgets' clock arrival resolved and every value in force a figure, the crossing table and a
# manifest; read back before it replaces build/handoff. TCEQ_DSP_PERIOD_PS sets the grade's period
# in the generator's sessions, which source the committed SDC; HANDOFF_PERIOD_PS is the period that
# the read-back requires of each func file, read without TCEQ_DSP_PERIOD_PS
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
# at most four threads for the hand-off's timer sessions
HANDOFF_THREADS := 4
HANDOFF_TIMER := $(call router_at,$(HANDOFF_THREADS))
# release 1.8 (make handoff-1.8): the speed grade's layouts (grade/g900.mk), at its period, against
# release 1.4's hand-off (flow/handoff/release-1.4.sums), each file against its expected state and reason
# (flow/handoff/release-1.8.expect); both abstracts keep release 1.3's outline and pins (the drop-in).
# make handoff is the derivative's (l256/scripts.mk)
HANDOFF_SC := $(G900)/tceq_sc
HANDOFF_TOP := $(G900)/tceq_top
HANDOFF_ENV := TIMER="$(HANDOFF_TIMER)" HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
  TCEQ_DSP_PERIOD_PS=$(G900_PERIOD_PS) HANDOFF_PERIOD_PS=$(G900_PERIOD_PS) HANDOFF_AGAINST=1.4 \
  HANDOFF_EXPECT=flow/handoff/release-1.8.expect HANDOFF_DROPIN=signoff/frozen \
  SC_FINAL=$(HANDOFF_SC)/final SC_VIEWS=$(HANDOFF_SC)/views SC_DB=$(HANDOFF_SC)/12_final.odb \
  TOP_FINAL=$(HANDOFF_TOP)/final TOP_VIEWS=$(HANDOFF_TOP)/views TOP_DB=$(HANDOFF_TOP)/13_final.odb \
  CROSSINGS=build/reports/crossings/top/summary.txt HANDOFF_MAKE="make handoff-1.8"
# the partition's hand-off alone, in the work folder, while the top has no final layout
HANDOFF_SC_ENV := $(HANDOFF_ENV) HANDOFF_LEVELS=tceq_sc HANDOFF_DIR=$(HANDOFF_WORK)/sc HANDOFF_WORK=$(HANDOFF_WORK)/sc_work

handoff-1.8: g900-layouts
	$(MAKE) GRADE=g900 views-top
	$(MAKE) crossings $(G900_REPORT_VARS)
	$(HANDOFF_ENV) flow/handoff/collect.sh

handoff-sc: g900-layouts
	$(HANDOFF_SC_ENV) flow/handoff/collect.sh

# each level timed from build/handoff alone, in a session of its own, against the generator's port
# records and sign-off's report of the same layout (the folders below, or others given on the line)
SIGNOFF_SC_OUT ?= build/signoff/tceq_sc_g900
SIGNOFF_TOP_OUT ?= build/signoff/tceq_top_g900
handoff-timing-1.8:
	$(HANDOFF_ENV) SIGNOFF_OUT=$(SIGNOFF_SC_OUT) FINAL_DEF=$(HANDOFF_SC)/final/final.def flow/handoff/time_level.sh tceq_sc
	$(HANDOFF_ENV) SIGNOFF_OUT=$(SIGNOFF_TOP_OUT) FINAL_DEF=$(HANDOFF_TOP)/final/final.def flow/handoff/time_level.sh tceq_top

handoff-timing-sc:
	$(HANDOFF_SC_ENV) SIGNOFF_OUT=$(SIGNOFF_SC_OUT) FINAL_DEF=$(HANDOFF_SC)/final/final.def flow/handoff/time_level.sh tceq_sc

# sums of release 1.4's hand-off (flow/handoff/release-1.4.sums), which the manifest of release 1.5
# compares with: recorded from build/handoff once its manifest names the commit of release 1.4's
# layouts (the clean build top-pr-10, runs record handoff-06) and every file there matches its sum in
# that manifest, and the manifest lists every file
HANDOFF_14_COMMIT := 824b260
HANDOFF_14_SUMS := flow/handoff/release-1.4.sums
HANDOFF_14_NOTE := sums of the hand-off of release 1.4 (make handoff at commit $(HANDOFF_14_COMMIT) on the clean build \
  top-pr-10, runs record handoff-06); name, sha256 of the file, sha256 without its '\#' lines
manifest_sums = awk 'length($$3) == 64 && $$2 ~ /^[0-9]+$$/ { print $$3 "  " $$1 }' $(1)/MANIFEST.txt
.PHONY: handoff-sums-1.4
handoff-sums-1.4:
	grep -q '^# commit $(HANDOFF_14_COMMIT);' $(HANDOFF)/MANIFEST.txt \
	  || { echo "FAIL $(HANDOFF)/MANIFEST.txt names no commit $(HANDOFF_14_COMMIT)"; exit 1; }
	cd $(HANDOFF) && $(call manifest_sums,.) | sha256sum -c --quiet
	test "$$($(call manifest_sums,$(HANDOFF)) | wc -l)" = "$$(find $(HANDOFF) -maxdepth 1 -type f ! -name MANIFEST.txt | wc -l)" \
	  || { echo "FAIL $(HANDOFF) holds a file that its manifest does not list"; exit 1; }
	{ echo "# generated by flow/handoff/changes.py record build/handoff (make handoff-sums-1.4): $(HANDOFF_14_NOTE)"; \
	  python3 flow/handoff/changes.py record $(HANDOFF); } > $(HANDOFF_14_SUMS).new
	mv $(HANDOFF_14_SUMS).new $(HANDOFF_14_SUMS)
	@echo "handoff-sums-1.4: $$(grep -vc '^#' $(HANDOFF_14_SUMS)) files of $(HANDOFF) in $(HANDOFF_14_SUMS)"

# the read-back must refuse a hand-off with a file missing, empty, cut short, reading the helper,
# with release 1.3's clk_dsp period or testing TCEQ_DSP_PERIOD_PS (flow/handoff/refuse.sh)
test-handoff-readback:
	$(HANDOFF_ENV) flow/handoff/refuse.sh $(HANDOFF) $(HANDOFF_WORK)/refuse

test-handoff-readback-sc:
	$(HANDOFF_SC_ENV) flow/handoff/refuse.sh $(HANDOFF_WORK)/sc $(HANDOFF_WORK)/refuse

# the drop-in check (flow/handoff/dropin.py) passes on each level's abstract against release 1.3's
# pin and outline table, and refuses a copy of the partition's abstract with one pin moved by 0.1 um,
# a copy with a wider outline, and a copy of the partition's table with one pin moved by 0.1 um.
# The abstracts: the hand-off's, or the folder and levels given on the line (signoff-scripts-g900)
DROPIN_TABLES := signoff/frozen
DROPIN_ABSTRACTS ?= $(HANDOFF)
DROPIN_LEVELS ?= tceq_sc tceq_top
DROPIN_SC_TABLE := $(DROPIN_TABLES)/tceq_sc_release13.txt
# a refusal: exit 1 with one difference named, not a crash: $(call dropin_refuses,LEF,TABLE,OUT)
dropin_refuses = ! python3 flow/handoff/dropin.py $(1) $(2) > $(3) && cat $(3) && grep -q '^dropin: FAIL .*: 1 differ: ' $(3)
.PHONY: test-dropin
test-dropin:
	mkdir -p $(HANDOFF_WORK)/dropin
	for level in $(DROPIN_LEVELS); do \
	  python3 flow/handoff/dropin.py $(DROPIN_ABSTRACTS)/$$level.lef $(DROPIN_TABLES)/$${level}_release13.txt || exit 1; done
	awk '!done && /^ *RECT / { $$2 = $$2 + 0.1; $$4 = $$4 + 0.1; done = 1 } { print }' $(DROPIN_ABSTRACTS)/tceq_sc.lef \
	  > $(HANDOFF_WORK)/dropin/moved.lef
	$(call dropin_refuses,$(HANDOFF_WORK)/dropin/moved.lef,$(DROPIN_SC_TABLE),$(HANDOFF_WORK)/dropin/moved_lef.txt)
	sed 's/^\( *SIZE \)[0-9.]*/\199.999/' $(DROPIN_ABSTRACTS)/tceq_sc.lef > $(HANDOFF_WORK)/dropin/wide.lef
	$(call dropin_refuses,$(HANDOFF_WORK)/dropin/wide.lef,$(DROPIN_SC_TABLE),$(HANDOFF_WORK)/dropin/wide_lef.txt)
	awk '$$1 == "units" { step = $$2 / 10 } !done && $$1 == "pin" && $$4 == "regular" { $$8 = $$8 + step; done = 1 } { print }' \
	  $(DROPIN_SC_TABLE) > $(HANDOFF_WORK)/dropin/moved.txt
	$(call dropin_refuses,$(DROPIN_ABSTRACTS)/tceq_sc.lef,$(HANDOFF_WORK)/dropin/moved.txt,$(HANDOFF_WORK)/dropin/moved_table.txt)
	@echo "test-dropin: the abstracts pass; a moved pin, a wider outline and a moved pin of the table are refused"

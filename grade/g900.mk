# speed grade g900 (releases 1.4 and 1.8): release 1.3's function at a 1110 ps core period (900 MHz), a new
# all-layer implementation of both levels in build/g900 with release 1.3's outlines and pins.
#   g900-source   the grade's copy in build/g900/src: rtl/, model/ and tb/ with release 1.3's patch
#                 (eco/eco1.patch), the grade's own (grade/g900.patch, where it stands), release 1.8's
#                 repairs of the top (grade/repairs.patch) and the bench's checks of them
#                 (grade/repairs_bench.patch), and the patched model's vectors
#   g900-layouts  both levels, through the level make files with GRADE=g900 (grade/g900.vars.mk)

G900_PATCHES := eco/eco1.patch $(wildcard grade/g900.patch) grade/repairs.patch grade/repairs_bench.patch
# the model's cases whose vectors the patched model writes in the copy
G900_VECTOR_CASES := save_adapt

.PHONY: g900-source g900-layouts

g900-source: $(G900_SRC)/.applied

# the copy, the patches in order and the patched model's vectors; the copied files take the stamp's
# time, so that a rule on one of them is met once the stamp is
$(G900_SRC)/.applied: $(G900_PATCHES) $(ECO1_COPIED) grade/g900.mk
	rm -rf $(G900_SRC)
	mkdir -p $(G900_SRC)
	cp -r rtl model tb $(G900_SRC)/
	rm -rf $(G900_SRC)/model/__pycache__
	for patch in $(G900_PATCHES); do \
	  (cd $(G900_SRC) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/$$patch) || exit 1; done
	cd $(G900_SRC) && for case in $(G900_VECTOR_CASES); do python3 model/gen_vectors.py --case $$case || exit 1; done
	touch $@
	find $(G900_SRC) -type f -not -name .applied -exec touch -r $@ {} +

# release 1.4's copy, for the checks that must fail before the repairs: the grade's patches without
# grade/repairs.patch (release 1.4's RTL with release 1.8's bench), in a folder of its own
G900_R14_SRC := build/g900_r14/src
.PHONY: g900-r14-source test-g900-repairs-bench
g900-r14-source:
	$(MAKE) --no-print-directory G900_SRC=$(G900_R14_SRC) G900_PATCHES="$(filter-out grade/repairs.patch,$(G900_PATCHES))" \
	  g900-source

# the bench runs reenable and reset_ahb fail on release 1.4's RTL by the checks of the repairs (frames
# checks F1 to F3; writes cut by hresetn) and pass on the grade's copy (grade/repairs_bench.sh)
test-g900-repairs-bench: g900-source g900-r14-source
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=4 grade/repairs_bench.sh $(G900_SRC) $(G900_R14_SRC) build/g900_r14/bench

ifeq ($(GRADE),g900)
$(sort $(SC_RTL) $(TOP_RTL)): $(G900_SRC)/.applied
	@test -f $@
endif

# both levels' layouts and the partition's views
g900-layouts: g900-source
	$(MAKE) GRADE=g900 final-sc views-sc final-top

# trial of finding K2: the grade with hold repaired at FF alone, in stages of its own after the tree's
# repair, global route and detailed route (flow/sc/hold.tcl, flow/top/hold.tcl), in build/g900/k2split,
# against the grade's own hold buffers (flow/diag/hold_census.tcl on both final databases)
K2SPLIT := $(G900)/k2split
K2SPLIT_VARS := GRADE=g900 HOLD_SPLIT=1 GRADE_BUILD=$(K2SPLIT) GRADE_SC_SETTINGS=grade/k2split.sc.tcl \
  GRADE_TOP_SETTINGS=grade/k2split.top.tcl GRADE_ENV="TCEQ_GRADE=k2split TCEQ_DSP_PERIOD_PS=$(G900_PERIOD_PS)"
.PHONY: g900-k2-trial-sc g900-k2-trial-top
g900-k2-trial-sc: g900-source
	$(MAKE) $(K2SPLIT_VARS) final-sc
g900-k2-trial-top: g900-k2-trial-sc
	$(MAKE) $(K2SPLIT_VARS) final-top

# finding K2's premise, measured: hold misses at FF that the flow's repair sees with FF alone and with
# SS and FF loaded, on the grade's databases after the tree's repair, before any hold repair
# (flow/diag/hold_corners.tcl); the tables in build/g900/k2
G900_K2 := $(G900)/k2
.PHONY: g900-k2-corners
g900-k2-corners:
	mkdir -p $(G900_K2)
	$(MAKE) GRADE=g900 $(G900)/tceq_sc/8_clock_repair.odb $(G900)/tceq_top/9_clock_repair.odb
	for level in tceq_sc:$(G900)/tceq_sc/8_clock_repair.odb tceq_top:$(G900)/tceq_top/9_clock_repair.odb; do \
	  for corners in ff "ss ff"; do tag=$${level%%:*}_$$(echo $$corners | tr -d ' '); \
	    env TCEQ_GRADE=g900 TCEQ_DSP_PERIOD_PS=$(G900_PERIOD_PS) TOP_SDC=$(TOP_SDC) \
	      TOP_SC_LEF=$(G900)/tceq_sc/views/tceq_sc.lef TOP_SC_LIB_SS=$(G900)/tceq_sc/views/tceq_sc_ss.lib \
	      TOP_SC_LIB_TT=$(G900)/tceq_sc/views/tceq_sc_tt.lib TOP_SC_LIB_FF=$(G900)/tceq_sc/views/tceq_sc_ff.lib \
	      DIAG_LEVEL=$${level%%:*} HOLD_CORNERS="$$corners" STAGE_IN=$${level#*:} STAGE_OUT=$(G900_K2)/$$tag.odb \
	      DIAG_OUT=$(G900_K2)/$$tag.txt $(call router_at,4) -log $(G900_K2)/$$tag.log flow/diag/hold_corners.tcl > /dev/null \
	      || exit 1; \
	    test -s $(G900_K2)/$$tag.txt || exit 1; \
	  done; done
	head -n 8 $(G900_K2)/*.txt

# the project's reports on the grade's layouts (tests/reports.mk): flat timing, clock report and
# crossings at the grade's period, area, scan flush, the four-state start-up of the grade's RTL and
# the divider phase on its netlists. Insertion limits: the requirements' 595 and 714 ps as their
# shares of the 1,250 and 2,500 ps periods (47.6% and 28.56%), at 1,110 and 2,220 ps (floorplan
# document, Speed grade g900). Run before sign-off, they read their own extraction of the final DEFs.
G900_DSP_INSERTION_PS := 528
G900_DIVIDED_INSERTION_PS := 634
G900_REPORT_VARS := REPORT_SC_FINAL=$(G900)/tceq_sc/final REPORT_TOP_FINAL=$(G900)/tceq_top/final \
  REPORT_SC_LEF=$(G900)/tceq_sc/views/tceq_sc.lef SIGNOFF_SC_OUT=build/signoff/tceq_sc_g900 \
  SIGNOFF_TOP_OUT=build/signoff/tceq_top_g900 RTL_FILES="$(addprefix $(G900_SRC)/,$(shell tools/design_files.py tceq_top))" \
  TCEQ_DSP_PERIOD_PS=$(G900_PERIOD_PS) DSP_INSERTION_PS=$(G900_DSP_INSERTION_PS) \
  DIVIDED_INSERTION_PS=$(G900_DIVIDED_INSERTION_PS)
.PHONY: reports-g900
reports-g900: g900-source
	$(MAKE) reports-sc reports $(G900_REPORT_VARS)

# the grade's own scripts before its sign-off runs (make signoff): the supply feed points against the
# committed ones, the partition's equivalence, the ECO stage's refusals and repair and the spare
# cells on the grade's databases, the bench run of design review K1 at both periods, and the reports
.PHONY: signoff-scripts-g900 signoff-sc-g900 signoff-top-g900 release-g900
signoff-scripts-g900: g900-layouts
	$(MAKE) GRADE=g900 supply-check equivalence-sc test-eco-scene-refuse test-eco-repair test-spares
	$(MAKE) test-dropin DROPIN_ABSTRACTS=$(G900)/tceq_sc/views DROPIN_LEVELS=tceq_sc
	$(MAKE) test-g900-k1
	$(MAKE) reports-g900

# frozen starts of the grade's configurations (the [frozen] start of signoff/tceq_sc_g900.toml and
# signoff/tceq_top_g900.toml), in build/frozen: release 1.3's header, die, rows and pins from its
# committed pin and outline table (signoff/frozen/LEVEL_release13.txt, grade/frozen_table.py), with
# the components of the level's final DEF in build/g900 (grade/frozen_start.py). Sign-off's frozen
# check reads the start as a netlist too and fails on a start with no cell; the kept pins, pin order,
# outline and ports judge no component, so the build's own serve. A rule without GRADE: the final
# DEFs come from g900-layouts, which the sign-off targets make first
FROZEN := build/frozen
G900_STARTS := $(FROZEN)/tceq_sc_release13.def $(FROZEN)/tceq_top_release13.def
.PHONY: frozen-starts test-frozen-start
frozen-starts: $(G900_STARTS)

$(FROZEN)/%_release13.def: signoff/frozen/%_release13.txt grade/frozen_start.py $(G900)/%/final/final.def
	mkdir -p $(FROZEN)
	python3 grade/frozen_start.py $< $@ $(G900)/$*/final/final.def

# the whole runs write their figures to runs/signoff.csv (--record), which is committed after them
signoff-sc-g900: g900-layouts
	$(MAKE) $(FROZEN)/tceq_sc_release13.def
	$(SIGNOFF) run signoff/tceq_sc_g900.toml --record

signoff-top-g900: signoff-sc-g900
	$(MAKE) $(FROZEN)/tceq_top_release13.def
	$(SIGNOFF) run signoff/tceq_top_g900.toml --record

# the release bars on both levels of the grade, against the committed figures; nothing may be open
release-g900: g900-layouts
	$(MAKE) frozen-starts
	$(SIGNOFF) run signoff/tceq_sc_g900.toml --release --out build/release/tceq_sc_g900
	$(SIGNOFF) run signoff/tceq_top_g900.toml --release --out build/release/tceq_top_g900

# sign-off's frozen check on the starts, on the grade's final layouts as they stand: both
# configurations pass; the top's start with one pin moved by 0.1 um (a copy of the table and of the
# configuration) fails on that pin alone; the top's start serves keep = ["ports", "pin_order"] (the
# derivative l256) and fails it with two pins swapped along their edge. The copies and runs in
# FROZEN_TEST; a verdict is read from each run's report (frozen_items)
FROZEN_TEST ?= build/frozen_test
FROZEN_THREADS := 4
comma := ,
frozen_items = python3 -c 'import json; c = json.load(open("$(1)/report.json"))["checks"]["frozen"]; \
  print(c["status"], *(i["name"] + ":" + i["status"] for i in c["items"]))'
# $(call frozen_copy,NAME,AWK ON THE TABLE,SED ON THE CONFIGURATION): FROZEN_TEST/NAME with the top's
# table, start and configuration changed
define frozen_copy
	mkdir -p $(FROZEN_TEST)/$(1)
	awk '$(2)' signoff/frozen/tceq_top_release13.txt > $(FROZEN_TEST)/$(1)/tceq_top_release13.txt
	python3 grade/frozen_start.py $(FROZEN_TEST)/$(1)/tceq_top_release13.txt $(FROZEN_TEST)/$(1)/tceq_top_release13.def \
	  $(G900)/tceq_top/final/final.def
	sed -e 's#^start = .*#start = "$(FROZEN_TEST)/$(1)/tceq_top_release13.def"#' $(3) signoff/tceq_top_g900.toml \
	  > $(FROZEN_TEST)/$(1)/tceq_top_g900.toml
endef
# $(call frozen_run,CONFIGURATION,OUT,VERDICT): an --only frozen run whose report reads VERDICT
define frozen_run
	rm -rf $(2)
	$(SIGNOFF) run $(1) --only frozen -j $(FROZEN_THREADS) --out $(2) > $(2).log 2>&1; tail -n 4 $(2).log
	test "$$($(call frozen_items,$(2)))" = "$(3)" || { echo "test-frozen-start: $(2) reads '$$($(call frozen_items,$(2)))', not '$(3)'"; exit 1; }
endef
test-frozen-start: frozen-starts
	$(call frozen_run,signoff/tceq_sc_g900.toml,$(FROZEN_TEST)/frozen_sc,pass pins:pass pin_order:pass outline:pass)
	$(call frozen_run,signoff/tceq_top_g900.toml,$(FROZEN_TEST)/frozen_top,pass ports:pass pins:pass outline:pass)
	$(call frozen_copy,moved,$$1 == "units" { step = $$2 / 10 } !done && $$1 == "pin" && $$4 == "regular" { $$8 = $$8 + step; done = 1 } { print },)
	$(call frozen_run,$(FROZEN_TEST)/moved/tceq_top_g900.toml,$(FROZEN_TEST)/frozen_moved,fail ports:pass pins:fail outline:pass)
	$(call frozen_copy,pin_order,{ print },-e 's#^keep = .*#keep = ["ports"$(comma) "pin_order"]#')
	$(call frozen_run,$(FROZEN_TEST)/pin_order/tceq_top_g900.toml,$(FROZEN_TEST)/frozen_pin_order,pass ports:pass pin_order:pass)
	$(call frozen_copy,swapped,$$1 == "pin" && $$2 == "ahb_addr[0]" { $$8 = 2704 } $$1 == "pin" && $$2 == "ahb_addr[1]" { $$8 = 2576 } { print },-e 's#^keep = .*#keep = ["ports"$(comma) "pin_order"]#')
	$(call frozen_run,$(FROZEN_TEST)/swapped/tceq_top_g900.toml,$(FROZEN_TEST)/frozen_swapped,fail ports:pass pin_order:fail)
	@echo "test-frozen-start: both starts pass; a pin moved by 0.1 um and two pins swapped are refused"

# pictures of the grade's final layouts (README, runs record top-pr-10): the top with the partitions'
# abstracts and without the grid's wires, and the partition
.PHONY: picture-g900
picture-g900: g900-layouts
	mkdir -p $(G900)/pictures
	QT_QPA_PLATFORM=offscreen TOP_SC_LEF=$(G900)/tceq_sc/views/tceq_sc.lef TOP_PICTURE_DEF=$(G900)/tceq_top/final/final.def \
	  TOP_PICTURE=$(G900)/pictures/top.png TOP_PICTURE_NO_GRID=1 $(OPENROAD) flow/top/picture.tcl > $(G900)/pictures/top.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G900)/tceq_sc/final/final.def PICTURE_PNG=$(G900)/pictures/sc.png \
	  $(OPENROAD) -log $(G900)/pictures/sc.log flow/sc/picture.tcl > /dev/null
	test -s $(G900)/pictures/top.png && test -s $(G900)/pictures/sc.png

# release 1.8's layouts, rebuilt at a later commit, equal the signed-off ones byte for byte: final DEF
# and GDS of both levels of the clean build top-pr-14 (the partition is release 1.4's, top-pr-10's); a
# file that differs fails. Release 1.4's own top (DEF 708cdb6487aa, GDS 216f901e9fda) is held to its
# sums by this target at commit ed9674a and earlier
G900_SC_DEF_SHA256 := 600f74964d47eab04a0331269dc9f9e2e3e752dd09b094c80b24fa484219eed4
G900_TOP_DEF_SHA256 := 2479eba50d4720054981458b221aa58a03e953d79220e10858bbf38c0287856c
G900_SC_GDS_SHA256 := d776b234f97cdf3e69b571d74d022b0311240afee3f8c48476e6343a01c8499f
G900_TOP_GDS_SHA256 := 03e0092be7aae464d41b1d57a1f98f4fca192374e2a32e3230f1a0763e7c156d
.PHONY: g900-check
g900-check: g900-layouts
	@printf '%s  %s\n' $(G900_SC_DEF_SHA256) $(G900)/tceq_sc/final/final.def $(G900_SC_GDS_SHA256) $(G900)/tceq_sc/final/final.gds \
	  $(G900_TOP_DEF_SHA256) $(G900)/tceq_top/final/final.def $(G900_TOP_GDS_SHA256) $(G900)/tceq_top/final/final.gds \
	  | sha256sum -c - || { echo "FAIL a layout of release 1.8 differs from its signed-off sum"; exit 1; }
	@echo "g900-check: both levels of release 1.8 equal the layouts of top-pr-14 (final DEF and GDS)"

# speed grade g900 (release 1.4): release 1.3's function at a 1110 ps core period (900 MHz), a new
# all-layer implementation of both levels in build/g900 with release 1.3's outlines and pins.
#   g900-source   the grade's copy in build/g900/src: rtl/, model/ and tb/ with release 1.3's patch
#                 (eco/eco1.patch) and the grade's own (grade/g900.patch, where it stands), and the
#                 patched model's vectors
#   g900-layouts  both levels, through the level make files with GRADE=g900 (grade/g900.vars.mk)

G900_PATCHES := eco/eco1.patch $(wildcard grade/g900.patch)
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
	$(MAKE) test-dropin
	$(MAKE) test-g900-k1
	$(MAKE) reports-g900

# the whole runs write their figures to runs/signoff.csv (--record), which is committed after them
signoff-sc-g900: g900-layouts
	$(SIGNOFF) run signoff/tceq_sc_g900.toml --record

signoff-top-g900: signoff-sc-g900
	$(SIGNOFF) run signoff/tceq_top_g900.toml --record

# the release bars on both levels of the grade, against the committed figures; nothing may be open
release-g900: g900-layouts
	$(SIGNOFF) run signoff/tceq_sc_g900.toml --release --out build/release/tceq_sc_g900
	$(SIGNOFF) run signoff/tceq_top_g900.toml --release --out build/release/tceq_top_g900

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

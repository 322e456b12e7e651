# derivative l256 (releases 1.5 to 1.7): release 1.4's partition and a new top around it, in build/l256
#   l256-layouts          release 1.4's partition (make GRADE=g900 final-sc views-sc) and the
#                         derivative's top (make GRADE=l256 final-top)
#   signoff-sc-l256       the partition's whole sign-off run, tceq_sc_g900
#   signoff-top-l256      the derivative's whole sign-off run, tceq_top_l256
#   release-l256          the release bars on both

ifeq ($(GRADE),l256)
$(sort $(TOP_RTL)): $(L256_SRC)/.applied
	@test -f $@
endif

# release 1.4's pins on the derivative's outline, from the macros stage's die
$(L256)/tceq_top/pins.txt: signoff/frozen/tceq_top_release13.txt l256/pins_move.py $(L256)/tceq_top/2_macros.odb
	python3 l256/pins_move.py signoff/frozen/tceq_top_release13.txt $(L256)/tceq_top/2_macros.def $@

# the derivative's frozen start: release 1.3's (and 1.4's) top ports and pins from the committed table,
# with the components of the derivative's final DEF (grade/g900.mk, frozen starts); its [frozen]
# table keeps the ports and their order along each edge, not the pins' places
L256_START := $(FROZEN)/tceq_top_l256_release13.def
$(L256_START): signoff/frozen/tceq_top_release13.txt grade/frozen_start.py $(L256)/tceq_top/final/final.def
	mkdir -p $(FROZEN)
	python3 grade/frozen_start.py $< $@ $(L256)/tceq_top/final/final.def

.PHONY: l256-partition l256-layouts signoff-sc-l256 signoff-top-l256 release-l256 picture-l256

# the partition is release 1.4's: built by the grade's rules, read by the derivative's top
l256-partition: g900-source
	$(MAKE) GRADE=g900 final-sc views-sc

l256-layouts: l256-partition l256-source
	$(MAKE) GRADE=l256 final-top

# the whole runs write their figures to runs/signoff.csv (--record), which is committed after them
signoff-sc-l256: l256-partition
	$(MAKE) $(FROZEN)/tceq_sc_release13.def
	$(SIGNOFF) run signoff/tceq_sc_g900.toml --record

signoff-top-l256: signoff-sc-l256 l256-layouts
	$(MAKE) $(L256_START)
	$(SIGNOFF) run signoff/tceq_top_l256.toml --record

# the release bars on the partition and the derivative's top, against the committed figures
release-l256: l256-layouts
	$(MAKE) $(FROZEN)/tceq_sc_release13.def $(L256_START)
	$(SIGNOFF) run signoff/tceq_sc_g900.toml --release --out build/release/tceq_sc_g900
	$(SIGNOFF) run signoff/tceq_top_l256.toml --release --out build/release/tceq_top_l256

# the pictures of the derivative's top (README, runs records), with the partitions' abstracts and
# without the grid's wires: the final top, and the placed top, whose macros no wire hides
picture-l256: l256-layouts
	mkdir -p $(L256)/pictures
	QT_QPA_PLATFORM=offscreen TOP_SC_LEF=$(G900)/tceq_sc/views/tceq_sc.lef TOP_PICTURE_DEF=$(L256)/tceq_top/final/final.def \
	  TOP_PICTURE=$(L256)/pictures/top.png TOP_PICTURE_NO_GRID=1 $(OPENROAD) flow/top/picture.tcl > $(L256)/pictures/top.log 2>&1
	test -s $(L256)/pictures/top.png
	QT_QPA_PLATFORM=offscreen TOP_SC_LEF=$(G900)/tceq_sc/views/tceq_sc.lef TOP_PICTURE_DEF=$(L256)/tceq_top/7_place_repair.def \
	  TOP_PICTURE=$(L256)/pictures/placed.png TOP_PICTURE_NO_GRID=1 $(OPENROAD) flow/top/picture.tcl > $(L256)/pictures/placed.log 2>&1
	test -s $(L256)/pictures/placed.png

# derivative l256 (releases 1.5 and 1.6): the variables that make takes before the levels' make files when
# GRADE=l256, so that the top builds in build/l256 at the grade's period around release 1.4's partition
L256 := build/l256
L256_SRC := $(L256)/src

ifeq ($(GRADE),l256)
GRADE_BUILD := $(L256)
GRADE_ENV := TCEQ_GRADE=l256 TCEQ_DSP_PERIOD_PS=$(G900_PERIOD_PS)
GRADE_TOP_SETTINGS := grade/l256.top.tcl
# release 1.4's partition, built by the grade (make GRADE=g900 final-sc views-sc), read and never rebuilt here
GRADE_TOP_SC := $(G900)/tceq_sc
GRADE_TOP_STORE := fakeram7_256x32
# the top's pins: release 1.4's (release 1.3's table), moved onto the new outline by l256/pins_move.py
# after the macros stage (l256/l256.mk), read by the pins stage (grade/l256.top.tcl, plan(pins_table))
GRADE_TOP_PINS := $(L256)/tceq_top/pins.txt
HOLD_SPLIT := 0
TOP_ECO_LIST := grade/g900.top.list
TOP_RTL := $(addprefix $(L256_SRC)/,$(shell tools/design_files.py tceq_top))
endif

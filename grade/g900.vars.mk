# speed grade g900 (release 1.4): the variables that make takes before the levels' make files when
# GRADE=g900, so that the levels build the grade in its own folder at its period (grade/g900.mk)

# core period, ps: 900 MHz, leaves at 0.9 GBd (specification, Speed grades). 1,110 ps, not 1,111:
# the benches make clk_dsp from half the period at a resolution of 1 ps, so 1,111 ps would run at
# 1,112 ps (50,360 Mb/s decoded, under the grade's 50,400; design review S2); 1,110 ps runs as set
G900_PERIOD_PS := 1110
G900 := build/g900
G900_SRC := $(G900)/src

ifeq ($(GRADE),g900)
GRADE_BUILD := $(G900)
GRADE_ENV := TCEQ_GRADE=g900 TCEQ_DSP_PERIOD_PS=$(G900_PERIOD_PS)
GRADE_SC_SETTINGS := grade/g900.sc.tcl
GRADE_TOP_SETTINGS := grade/g900.top.tcl
# the top's pins: release 1.3's table, read by the pins stage (grade/g900.top.tcl, plan(pins_table))
GRADE_TOP_PINS := signoff/frozen/tceq_top_release13.txt
# hold repair in the repair stages' sessions (HOLD_SPLIT 0, as the settings' sc_hold_split and
# plan(hold_split)); the K2 trial of grade/g900.mk splits it
HOLD_SPLIT := 0
# the top's ECO stage may mend what is left with cells (mode all), as the partition's list already does
TOP_ECO_LIST := grade/g900.top.list
# release 1.3's function: the patched copy of grade/g900.mk
SC_RTL := $(addprefix $(G900_SRC)/,$(shell tools/design_files.py tceq_sc))
TOP_RTL := $(addprefix $(G900_SRC)/,$(shell tools/design_files.py tceq_top))
endif

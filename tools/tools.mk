# tools, kit files and the recipes that run them; tools/README.rst names the tool of each step

THREADS := 8
SHELL := /bin/bash

# kit: ASAP7 as the flow's platform holds it
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# liberty of one threshold and corner: $(call corner_libs,LVT,SS)
corner_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
# LVT first: it gives the units, the flops and the tie cells; SLVT for late paths
LIBS_SS := $(call corner_libs,LVT,SS) $(call corner_libs,SLVT,SS)
LIBS_TT := $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT)
LIBS_FF := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF)

# cells synthesis may not use: the platform's crowded small cells, scan flops (swapped in after the
# floorplan), clock gates (only instantiated ones), DFFHQx4 (no scan twin), falling-edge flops,
# and SLVT sequential cells (flops and gates stay LVT, so the scan swap keeps the threshold)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

GATESYN := gatesyn
# the router at N threads, for layout stages and timing sessions: $(call router_at,N)
router_at = laypnr -threads $(1) -no_splash -exit
LAYPNR := $(call router_at,$(THREADS))
OPENROAD := openroad -threads $(THREADS) -no_splash -exit
EQCHECK := eqcheck
SIGNOFF := signoff
STAMP := tools/stamp.sh

# neutral names for files outside tools/: the router at the flow's thread count, the equivalence
# hook (TOP WORKDIR GOLDEN CANDIDATE STAGES) and the simulation hook (FILES.f TOP LOG [OPTIONS])
ROUTER := $(LAYPNR)
EQUIVALENCE := tools/eqcheck.sh
SIMULATE := tools/simulate.sh

# a speed grade's environment (grade/GRADE.mk), in each synthesis and layout command and so in its stamp
GRADE_ENV ?=

# environment of every layout stage
export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_GDS KLAYOUT_TECH RC_TCL TRACKS_TCL LIBS_SS LIBS_TT LIBS_FF THREADS

# synthesis of one level: $(call synthesize,TOP,OUTDIR,SDC,RTL FILES,BLACKBOXES,EXTRA LIBS)
define synthesize
	mkdir -p $(2)
	$(STAMP) $(2)/synth.v $(4) $(3) tools/synth.tcl $(6) -- env $(GRADE_ENV) SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) \
	  SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(LIBS_SS) $(6)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="$(7)" \
	  bash -c '$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }'
	cp $(3) $(2)/synth.sdc
	grep -h "FLOW-040\|FLOW-042" $(2)/synth.log || true
endef

# one layout stage: $(call layout_stage,OUT,SCRIPT,INPUTS,ENV)
# the first input is the stage's starting point; the log and reports go beside the checkpoint
define layout_stage
	mkdir -p $(dir $(1))
	$(STAMP) $(1) $(3) $(2) tools/hooks.tcl $(wildcard tools/hooks/*.tcl) -- env $(GRADE_ENV) STAGE_OUT=$(1) STAGE_IN=$(firstword $(3)) $(4) \
	  bash -c 'rm -f $(basename $(1)).log; $(LAYPNR) -log $(basename $(1)).log $(2) > /dev/null 2>&1 || { tail -30 $(basename $(1)).log; exit 1; }'
	tools/log_check.sh $(basename $(1)).log
endef

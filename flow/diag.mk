# diagnosis of release 1.1's layouts (runs record rec-01): hold buffers by class with the clock
# latencies and slack of the endpoints that they serve, power by group and cell area by kind, on
# the final databases in build/ and sign-off's folders of both levels. Outputs in build/diag/.
# Included by the Makefile after tools/tools.mk.

DIAG_DIR := build/diag
DIAG_ROUTER := $(call router_at,4)
DIAG_SC_DB := build/tceq_sc/12_final.odb
DIAG_TOP_DB := build/tceq_top/13_final.odb
# outlines of the utilization (floorplan document, Utilization): the partition's rows, the top's own area
DIAG_SC_OUTLINE := 5884.6
DIAG_TOP_OUTLINE := 14962.3
DIAG_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/$(TOP_STORE).lef $(TOP_SC_LEF)

.PHONY: diagnosis
diagnosis:
	mkdir -p $(DIAG_DIR)
	CENSUS_DB=$(DIAG_SC_DB) CENSUS_OUT=$(DIAG_DIR)/census_sc.txt CENSUS_ENDS=$(DIAG_DIR)/ends_sc.tsv \
	  $(DIAG_ROUTER) -log $(DIAG_DIR)/census_sc.log flow/diag/hold_census.tcl > /dev/null
	CENSUS_DB=$(DIAG_TOP_DB) CENSUS_OUT=$(DIAG_DIR)/census_top.txt CENSUS_ENDS=$(DIAG_DIR)/ends_top.tsv \
	  $(DIAG_ROUTER) -log $(DIAG_DIR)/census_top.log flow/diag/hold_census.tcl > /dev/null
	for corner in FF SS; do \
	  DIAG_LEVEL=tceq_sc DIAG_CORNER=$$corner DIAG_DB=$(DIAG_SC_DB) DIAG_SDC=constraints/tceq_sc.func.sdc \
	    DIAG_SPEF=build/signoff/tceq_sc/parasitics/$$corner.spef DIAG_ENDS=$(DIAG_DIR)/ends_sc.tsv \
	    DIAG_OUT=$(DIAG_DIR)/paths_sc_$$corner.tsv \
	    $(DIAG_ROUTER) -log $(DIAG_DIR)/paths_sc_$$corner.log flow/diag/hold_paths.tcl > /dev/null || exit 1; \
	  DIAG_LEVEL=tceq_top DIAG_CORNER=$$corner DIAG_DB=$(DIAG_TOP_DB) DIAG_SDC=$(TOP_SDC) \
	    DIAG_SPEF=build/signoff/tceq_top/parasitics/$$corner.spef DIAG_ENDS=$(DIAG_DIR)/ends_top.tsv \
	    DIAG_OUT=$(DIAG_DIR)/paths_top_$$corner.tsv DIAG_SC_VIEWS=$(TOP_SC_VIEWS) \
	    $(DIAG_ROUTER) -log $(DIAG_DIR)/paths_top_$$corner.log flow/diag/hold_paths.tcl > /dev/null || exit 1; \
	done
	python3 flow/diag/hold_summary.py tceq_sc $(DIAG_DIR)/ends_sc.tsv $(DIAG_DIR)/paths_sc_FF.tsv $(DIAG_DIR)/paths_sc_SS.tsv $(DIAG_DIR)/hold_sc.rst
	python3 flow/diag/hold_summary.py tceq_top $(DIAG_DIR)/ends_top.tsv $(DIAG_DIR)/paths_top_FF.tsv $(DIAG_DIR)/paths_top_SS.tsv $(DIAG_DIR)/hold_top.rst
	DIAG_POWER=build/signoff/tceq_sc/power DIAG_DB=$(DIAG_SC_DB) DIAG_OUT=$(DIAG_DIR)/clock_pins_tceq_sc.tsv \
	  $(DIAG_ROUTER) -log $(DIAG_DIR)/clock_pins_tceq_sc.log flow/diag/clock_pins.tcl > /dev/null
	DIAG_POWER=build/signoff/tceq_top/power DIAG_DB=$(DIAG_TOP_DB) DIAG_OUT=$(DIAG_DIR)/clock_pins_tceq_top.tsv \
	  $(DIAG_ROUTER) -log $(DIAG_DIR)/clock_pins_tceq_top.log flow/diag/clock_pins.tcl > /dev/null
	python3 flow/diag/power_groups.py build/signoff/tceq_top build/signoff/tceq_sc $(DIAG_DIR)/clock_pins_tceq_top.tsv \
	  $(DIAG_DIR)/clock_pins_tceq_sc.tsv signoff/tceq_top.toml $(DIAG_DIR)/power.rst
	tests/diag/power_refuse.sh $(DIAG_DIR)
	python3 flow/diag/area_kinds.py $(DIAG_DIR)/area.rst tceq_sc:$(DIAG_DIR)/clock_pins_tceq_sc.tsv:$(DIAG_SC_OUTLINE) \
	  tceq_top:$(DIAG_DIR)/clock_pins_tceq_top.tsv:$(DIAG_TOP_OUTLINE) -- $(DIAG_LEFS)

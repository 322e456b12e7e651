# spare cells (flow/eco/spares.tcl) on the databases of both levels just before placement repair,
# where the flow adds them, and the checks' refusals:
#   make test-spares [SPARES_SHARE=0.005] [SPARES_OUT=FOLDER]
# The databases are read only, never rebuilt by this target. Outputs go to build/spares/test/, or the
# folder given: per level the DEF and netlist with spares and the run's log. The partition is the one
# that the top places (TOP_SC of flow/tceq_top.mk: a derivative's top places release 1.4's), and the
# top reads its tap store by TOP_STORE_MASTER (tests/reports.mk).

# share of each level's cell area proposed for spares
SPARES_SHARE ?= 0.005
SPARES_OUT := build/spares/test
SPARES_SC_DB := $(TOP_SC)/5_scan_stitch.odb
SPARES_TOP_DB := $(TOP)/6_scan_stitch.odb

.PHONY: test-spares

test-spares:
	$(TOP_ENV) ROUTER="$(call router_at,4)" tests/spares/run.sh $(SPARES_OUT) $(SPARES_SC_DB) $(SPARES_TOP_DB) $(SPARES_SHARE)

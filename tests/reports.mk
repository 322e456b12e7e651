# the project's own reports beside sign-off, on the final layouts: flat timing across the hierarchy,
# clock insertion and skew, ratio crossings, area, scan flush, a four-state start and the divider phase
# on the final netlists; each recipe fails on a miss, and on an input that is missing. Targets with -sc
# read the partition alone (the divider phase: the top's RTL with the partition's netlist). The final
# outputs are read as they stand: a report never starts a layout run. make signoff runs reports and
# reports-sc.

# at most four threads for a report's timing sessions
REPORT_THREADS := 4
REPORT_TIMER := $(call router_at,$(REPORT_THREADS))
REPORT_SC_FINAL := build/tceq_sc/final
REPORT_TOP_FINAL := build/tceq_top/final
REPORT_SC_LEF := build/tceq_sc/views/tceq_sc.lef
# the reports' folder: REPORT/LEVEL under it; a derivative gives its own (l256/scripts.mk)
REPORT_DIR := build/reports
REPORT_ENV := TIMER="$(REPORT_TIMER)" SC_FINAL=$(REPORT_SC_FINAL) TOP_FINAL=$(REPORT_TOP_FINAL) SC_LEF=$(REPORT_SC_LEF)

# the top's tap store, which the scripts of tests/ and flow/handoff/ read: its master (TOP_STORE of
# flow/tceq_top.mk, release 1.4's fakeram7_64x256 or a derivative's with GRADE) and its simulation
# model; a derivative's copy holds its model (l256/scripts.mk)
TOP_STORE_MASTER := $(TOP_STORE)
TOP_STORE_MODEL := tb/models/$(TOP_STORE_MASTER).sv
export TOP_STORE_MASTER TOP_STORE_MODEL

.PHONY: reports reports-sc flat-timing flat-timing-sc clock-report clock-report-sc crossings crossings-sc \
  area-report area-report-sc scan-flush scan-flush-sc four-state divider-phase-netlist divider-phase-netlist-sc \
  test-reports-refuse test-divider-phase-refuse

reports: flat-timing clock-report crossings area-report scan-flush four-state divider-phase-netlist
reports-sc: flat-timing-sc clock-report-sc crossings-sc area-report-sc scan-flush-sc divider-phase-netlist-sc

flat-timing:
	$(REPORT_ENV) tests/flat_timing/run.sh top $(REPORT_DIR)/flat_timing/top
flat-timing-sc:
	$(REPORT_ENV) tests/flat_timing/run.sh partition $(REPORT_DIR)/flat_timing/partition

clock-report:
	$(REPORT_ENV) tests/clock_report/run.sh top $(REPORT_DIR)/clock_report/top
clock-report-sc:
	$(REPORT_ENV) tests/clock_report/run.sh partition $(REPORT_DIR)/clock_report/partition

crossings:
	$(REPORT_ENV) tests/crossings/run.sh top $(REPORT_DIR)/crossings/top
crossings-sc:
	$(REPORT_ENV) tests/crossings/run.sh partition $(REPORT_DIR)/crossings/partition

area-report:
	$(REPORT_ENV) tests/area_report/run.sh top $(REPORT_DIR)/area_report/top
area-report-sc:
	$(REPORT_ENV) tests/area_report/run.sh partition $(REPORT_DIR)/area_report/partition

scan-flush:
	$(REPORT_ENV) tests/scan_flush/run.sh top $(REPORT_DIR)/scan_flush/top
scan-flush-sc:
	$(REPORT_ENV) tests/scan_flush/run.sh partition $(REPORT_DIR)/scan_flush/partition

# the four-state simulator runs behind the tools' hook $(SIMULATE)
four-state:
	SIMULATE=$(SIMULATE) tests/four_state/run.sh $(REPORT_DIR)/four_state

# the divider-phase check on the final netlists in the simulator, with the kit's cell models: random
# two-state starts (seeds 1 to 3) through reset, realignment and 16 forced counter states each; the
# top's netlist with the partition's, and the top's RTL with the partition's
divider-phase-netlist:
	$(REPORT_ENV) SIMULATE=$(SIMULATE) tests/divider_phase/netlist.sh top $(REPORT_DIR)/divider_phase/top
divider-phase-netlist-sc:
	$(REPORT_ENV) SIMULATE=$(SIMULATE) tests/divider_phase/netlist.sh partition $(REPORT_DIR)/divider_phase/partition

# each report refuses a bad input: a damaged netlist, a tightened target or a cut chain
test-reports-refuse:
	$(REPORT_ENV) tests/reports_refuse.sh

# the netlist divider-phase check refuses a swapped divider flop, a cut gate enable and a cut clear
test-divider-phase-refuse:
	$(REPORT_ENV) SIMULATE=$(SIMULATE) tests/divider_phase/refuse.sh

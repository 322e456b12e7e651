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
REPORT_ENV := TIMER="$(REPORT_TIMER)" SC_FINAL=$(REPORT_SC_FINAL) TOP_FINAL=$(REPORT_TOP_FINAL) SC_LEF=$(REPORT_SC_LEF)

.PHONY: reports reports-sc flat-timing flat-timing-sc clock-report clock-report-sc crossings crossings-sc \
  area-report area-report-sc scan-flush scan-flush-sc four-state divider-phase-netlist divider-phase-netlist-sc \
  test-reports-refuse test-divider-phase-refuse

reports: flat-timing clock-report crossings area-report scan-flush four-state divider-phase-netlist
reports-sc: flat-timing-sc clock-report-sc crossings-sc area-report-sc scan-flush-sc divider-phase-netlist-sc

flat-timing:
	$(REPORT_ENV) tests/flat_timing/run.sh top
flat-timing-sc:
	$(REPORT_ENV) tests/flat_timing/run.sh partition

clock-report:
	$(REPORT_ENV) tests/clock_report/run.sh top
clock-report-sc:
	$(REPORT_ENV) tests/clock_report/run.sh partition

crossings:
	$(REPORT_ENV) tests/crossings/run.sh top
crossings-sc:
	$(REPORT_ENV) tests/crossings/run.sh partition

area-report:
	$(REPORT_ENV) tests/area_report/run.sh top
area-report-sc:
	$(REPORT_ENV) tests/area_report/run.sh partition

scan-flush:
	$(REPORT_ENV) tests/scan_flush/run.sh top
scan-flush-sc:
	$(REPORT_ENV) tests/scan_flush/run.sh partition

# the four-state simulator runs behind the tools' hook $(SIMULATE)
four-state:
	SIMULATE=$(SIMULATE) tests/four_state/run.sh

# the divider-phase check on the final netlists in the simulator, with the kit's cell models: random
# two-state starts (seeds 1 to 3) through reset, realignment and 16 forced counter states each; the
# top's netlist with the partition's, and the top's RTL with the partition's
divider-phase-netlist:
	$(REPORT_ENV) SIMULATE=$(SIMULATE) tests/divider_phase/netlist.sh top
divider-phase-netlist-sc:
	$(REPORT_ENV) SIMULATE=$(SIMULATE) tests/divider_phase/netlist.sh partition

# each report refuses a bad input: a damaged netlist, a tightened target or a cut chain
test-reports-refuse:
	$(REPORT_ENV) tests/reports_refuse.sh

# the netlist divider-phase check refuses a swapped divider flop, a cut gate enable and a cut clear
test-divider-phase-refuse:
	$(REPORT_ENV) SIMULATE=$(SIMULATE) tests/divider_phase/refuse.sh

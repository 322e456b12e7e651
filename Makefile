# Hartebeest-TCEQ flow: synthesis and layout of the partition tceq_sc and the top tceq_top
include tools/tools.mk
# a speed grade (GRADE=g900) builds both levels in its own folder at its own period; without one the
# levels build release 1.2's base in build/ (grade/g900.vars.mk)
GRADE ?=
include grade/g900.vars.mk
GRADE_BUILD ?= build
include flow/tceq_sc.mk
include flow/tceq_top.mk
include eco/eco1.mk
include flow/eco1.mk
include grade/g900.mk
include grade/k1.mk
include tests/reports.mk
include flow/handoff.mk
include tests/ci.mk
include flow/diag.mk
include tests/spares.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-flow signoff signoff-scripts signoff-sc signoff-top signoff-sc-eco1 signoff-top-eco1 early-top-synth lock model-selftest \
  divider-phase function-sc function-sc-eco1 function-top units registers release

help:
	@echo "partition: synth-sc floorplan-sc scan-swap-sc power-sc global-place-sc scan-stitch-sc place-sc"
	@echo "           clock-tree-sc clock-repair-sc global-route-sc detailed-route-sc fill-sc final-sc views-sc"
	@echo "           equivalence-sc early-sc picture-sc"
	@echo "top:       synth-top early-top-synth (and the top's own targets)"
	@echo "checks:    ci-flow (synthesis to placement repair, equivalence, floorplan test, early sign-off), signoff"
	@echo "           (layouts, the project's scripts: signoff-scripts, then signoff-sc signoff-top)"

# what CI runs: the lock, both levels' design, bench, coverage and mutants, the model's self-test,
# the unit benches, the divider-phase check, and the partition to placement repair with its proofs and early checks;
# make ci runs these steps side by side within 16 threads (tests/ci.mk)
CI_STEPS := lock model-selftest units registers divider-phase four-state function-sc function-sc-eco1 function-top ci-flow \
  test-floorplan-top

ci-flow: place-sc check-sc test-checks test-eco-refuse equivalence-sc test-floorplan early-sc early-top-synth

lock:
	$(SIGNOFF) lock

model-selftest:
	python3 -m model.selftest
	python3 model/gen_vectors.py --check

# unit benches of the trellis, the partition and the top's modules, in Verilator and the simulator
units:
	for folder in trellis partition top; do SIMULATE=$(SIMULATE) tests/units/run.sh $$folder || exit 1; done

# register checks around both levels' sign-off benches: the survivor entries' clear and primed's
# reset, on the RTL from stated and random starts, and refused on the hand-made mutants
registers:
	tests/units/registers/run.sh sc
	tests/units/registers/run.sh top

divider-phase:
	SIMULATE=$(SIMULATE) tests/divider_phase/run.sh

function-sc:
	$(SIGNOFF) run signoff/tceq_sc.toml -j $(CI_STEP_THREADS) --only lock,design,bench,coverage,mutants --out build/ci/function_sc

function-top:
	$(SIGNOFF) run signoff/tceq_top.toml -j $(CI_STEP_THREADS) --only lock,design,bench,coverage,mutants --out build/ci/function_top

# release 1.3's partition: the patched copy's design, bench, coverage and mutants, and the new run
# against release 1.2's RTL
function-sc-eco1: eco1-source
	$(SIGNOFF) run signoff/tceq_sc_eco1.toml -j $(CI_STEP_THREADS) --only lock,design,bench,coverage,mutants --out build/ci/function_sc_eco1
	$(MAKE) test-eco1-bench

# sign-off of release 1.3, in four steps that each stop make non-zero on a miss:
# 1. release 1.2's layouts, the base of the ECO: the partition's final layout and views, the top's
#    final layout and its base (the routed top through the ECO stage with an empty list);
# 2. the ECO (flow/eco1.mk): the patched copy and its synthesis, the ECO stage on the partition,
#    its final layout and views, the top's final layout with the new partition merged;
# 3. the project's own scripts: the bases against their recorded sums (base-check), the top's
#    layout against its base (eco1-top-same and its refusal), the ECO'd partition's equivalence, the
#    ECO stage's refusals and repair, the spare cells' checks, the new bench run against release
#    1.2's RTL (test-eco1-bench), then tests/reports.mk on the ECO'd hierarchy (reports-eco1: flat
#    timing, clock report, crossings, area, scan flush, the four-state start-up and the divider
#    phase). They run first, so that a miss stops make before the whole runs;
# 4. both whole sign-off runs of the ECO's configurations, the partition's first.
# Release 1.2's configurations (signoff-sc, signoff-top) stay runnable on the bases.
signoff:
	$(MAKE) final-sc views-sc final-top base-top
	$(MAKE) eco1-layouts
	$(MAKE) signoff-scripts
	$(MAKE) signoff-sc-eco1 signoff-top-eco1

signoff-scripts: supply-check base-check eco1-top-same test-eco1-top-same equivalence-sc-eco1 test-eco-scene-refuse \
  test-eco-repair test-spares test-eco1-bench reports-eco1

# the whole runs write their figures to runs/signoff.csv (--record), which is committed after them
signoff-sc: final-sc views-sc
	$(SIGNOFF) run signoff/tceq_sc.toml --record

signoff-top: signoff-sc final-top
	$(SIGNOFF) run signoff/tceq_top.toml --record

signoff-sc-eco1: eco1-layouts
	$(SIGNOFF) run signoff/tceq_sc_eco1.toml --record

signoff-top-eco1: signoff-sc-eco1 final-top-eco1 base-top
	$(SIGNOFF) run signoff/tceq_top_eco1.toml --record

# the release bars on both levels of release 1.3, against the committed figures; nothing may be open
release: eco1-layouts base-top
	$(SIGNOFF) run signoff/tceq_sc_eco1.toml --release --out build/release/tceq_sc_eco1
	$(SIGNOFF) run signoff/tceq_top_eco1.toml --release --out build/release/tceq_top_eco1

# early sign-off of the top's synthesized netlist, with the partitions as black boxes
early-top-synth: synth-top
	$(SIGNOFF) run signoff/tceq_top.toml --early build/tceq_top/synth/synth.v --out build/flow/early_top

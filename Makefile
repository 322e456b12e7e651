# Hartebeest-TCEQ flow: synthesis and layout of the partition tceq_sc and the top tceq_top
include tools/tools.mk
# a speed grade (GRADE=g900) builds both levels in its own folder at its own period; without one the
# levels build release 1.2's base in build/ (grade/g900.vars.mk)
GRADE ?=
include grade/g900.vars.mk
include l256/l256.vars.mk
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
include l256/source.mk
include tests/reset_sync.mk
include l256/scripts.mk
include l256/l256.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-flow signoff signoff-release18 signoff-sc signoff-top early-top-synth lock model-selftest \
  divider-phase function-sc function-sc-eco1 function-g900 function-top units registers release release-1.8

help:
	@echo "partition: synth-sc floorplan-sc scan-swap-sc power-sc global-place-sc scan-stitch-sc place-sc"
	@echo "           clock-tree-sc clock-repair-sc global-route-sc detailed-route-sc fill-sc final-sc views-sc"
	@echo "           equivalence-sc early-sc picture-sc"
	@echo "top:       synth-top early-top-synth (and the top's own targets)"
	@echo "grade:     GRADE=g900 before any level target builds the 900 MHz speed grade in build/g900 (grade/g900.mk):"
	@echo "           g900-source g900-layouts signoff-scripts-g900 reports-g900 test-g900-k1 signoff-sc-g900 signoff-top-g900"
	@echo "derivative: GRADE=l256 builds the top of the derivative l256 in build/l256 (l256/l256.mk):"
	@echo "           l256-source l256-layouts signoff-scripts-l256 reports-l256 signoff-sc-l256 signoff-top-l256"
	@echo "checks:    ci-flow (synthesis to placement repair, equivalence, floorplan test, early sign-off)"
	@echo "release:   signoff (release 1.7: release 1.4's partition, the derivative's top, its scripts, then both whole"
	@echo "           runs), release, handoff; signoff-release18, release-1.8, handoff-1.8 and g900-check (release 1.8,"
	@echo "           the grade g900 with the repairs, and its rebuild to its sums)"

# what CI runs: the lock, both levels' design, bench, coverage and mutants, the model's self-test,
# the unit benches, the divider-phase check, and the partition to placement repair with its proofs and early checks;
# make ci runs these steps side by side within 16 threads (tests/ci.mk)
CI_STEPS := lock model-selftest units registers divider-phase four-state function-sc function-sc-eco1 function-g900 function-l256 function-top ci-flow \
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

# the grade's configurations (release 1.8): lock and design of both levels on the grade's copy, the top's
# bench, the partition's run of design review K1 at both core periods, the bench checks of the repairs
# against release 1.4's RTL (test-g900-repairs-bench), and the reset-synchronizer check on the copy and
# its refusal of release 1.4's copy (tests/reset_sync.mk)
function-g900: g900-source
	$(SIGNOFF) run signoff/tceq_sc_g900.toml -j $(CI_STEP_THREADS) --only lock,design --out build/ci/function_sc_g900
	$(SIGNOFF) run signoff/tceq_top_g900.toml -j $(CI_STEP_THREADS) --only lock,design,bench --out build/ci/function_top_g900
	$(MAKE) test-g900-k1
	$(MAKE) test-g900-repairs-bench
	$(MAKE) test-reset-sync-g900
	$(MAKE) test-reset-sync-refuse-g900

# sign-off of release 1.7, the derivative l256 (l256/l256.mk), in three steps that each stop make
# non-zero on a miss:
# 1. release 1.4's partition in build/g900 and the derivative's top around it in build/l256;
# 2. the project's own scripts on them (signoff-scripts-l256, l256/scripts.mk): supply feed points,
#    spare cells and tests/reports.mk at the grade's period on the derivative. They run first, so that
#    a miss stops make before the whole runs;
# 3. both whole sign-off runs, the partition's (tceq_sc_g900) first.
signoff:
	$(MAKE) l256-layouts
	$(MAKE) signoff-scripts-l256
	$(MAKE) signoff-sc-l256 signoff-top-l256

# the release bars of release 1.7 (tceq_sc_g900 and tceq_top_l256), against the committed figures
release: release-l256

# sign-off of release 1.8, the speed grade g900 with the repairs (grade/g900.mk): both levels' layouts at
# the grade's period in build/g900 (the partition release 1.4's), the project's scripts on them
# (signoff-scripts-g900), then both whole runs
signoff-release18:
	$(MAKE) g900-layouts
	$(MAKE) signoff-scripts-g900
	$(MAKE) signoff-sc-g900 signoff-top-g900

# the release bars of release 1.8
release-1.8: release-g900

# the whole runs write their figures to runs/signoff.csv (--record), which is committed after them
signoff-sc: final-sc views-sc
	$(SIGNOFF) run signoff/tceq_sc.toml --record

signoff-top: signoff-sc final-top
	$(SIGNOFF) run signoff/tceq_top.toml --record

# early sign-off of the top's synthesized netlist, with the partitions as black boxes
early-top-synth: synth-top
	$(SIGNOFF) run signoff/tceq_top.toml --early build/tceq_top/synth/synth.v --out build/flow/early_top

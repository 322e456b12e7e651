# Hartebeest-TCEQ flow: synthesis and layout of the partition tceq_sc and the top tceq_top
include tools/tools.mk
include flow/tceq_sc.mk
include flow/tceq_top.mk
include tests/reports.mk
include tests/metal_only.mk
include flow/handoff.mk
include tests/ci.mk
include flow/diag.mk
include tests/spares.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-flow signoff signoff-scripts signoff-sc signoff-top early-top-synth lock model-selftest \
  divider-phase function-sc function-top units registers release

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
CI_STEPS := lock model-selftest units registers divider-phase four-state function-sc function-top ci-flow test-floorplan-top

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

# sign-off of both levels, in three steps that each stop make non-zero on a miss:
# 1. both levels' layouts: the partition's final layout and views, the top's final layout;
# 2. the project's own scripts on those layouts: the bases of this release against their recorded
#    sums (base-check), the top against its base in metal only (metal-only-top), the ECO timing
#    scene's refusal and the ECO stage's repair of a moved cell (test-eco-repair), the spare cells'
#    checks and refusals (test-spares), then tests/reports.mk (reports-sc then reports): flat timing, clock report,
#    crossings, area, scan flush, the four-state start-up and the divider phase on the final netlists. They run before the whole sign-off runs, so that a miss stops make before
#    both of them: on the layouts of 20 December reports-sc took 5.0 min and reports 18.5 min (4
#    threads), where the partition's whole sign-off run of the same day took 11.8 min (the top's
#    was not timed);
# 3. both whole sign-off runs, the partition's first.
signoff:
	$(MAKE) final-sc views-sc final-top
	$(MAKE) signoff-scripts
	$(MAKE) signoff-sc signoff-top

signoff-scripts: supply-check base-check metal-only-top test-eco-scene-refuse test-eco-repair test-spares reports-sc reports

# the whole runs write their figures to runs/signoff.csv (--record), which is committed after them
signoff-sc: final-sc views-sc
	$(SIGNOFF) run signoff/tceq_sc.toml --record

signoff-top: signoff-sc final-top
	$(SIGNOFF) run signoff/tceq_top.toml --record

# the release bars on both levels, against the committed figures; nothing may be open
release: final-sc views-sc final-top
	$(SIGNOFF) run signoff/tceq_sc.toml --release --out build/release/tceq_sc
	$(SIGNOFF) run signoff/tceq_top.toml --release --out build/release/tceq_top

# early sign-off of the top's synthesized netlist, with the partitions as black boxes
early-top-synth: synth-top
	$(SIGNOFF) run signoff/tceq_top.toml --early build/tceq_top/synth/synth.v --out build/flow/early_top

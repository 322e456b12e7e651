# Hartebeest-TCEQ flow: synthesis and layout of the partition tceq_sc and the top tceq_top
include tools/tools.mk
include flow/tceq_sc.mk
include flow/tceq_top.mk
include tests/reports.mk
include flow/handoff.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-flow signoff signoff-sc signoff-top early-top-synth lock model-selftest divider-phase \
  function-sc function-top

help:
	@echo "partition: synth-sc floorplan-sc scan-swap-sc power-sc global-place-sc scan-stitch-sc place-sc"
	@echo "           clock-tree-sc clock-repair-sc global-route-sc detailed-route-sc fill-sc final-sc views-sc"
	@echo "           equivalence-sc early-sc picture-sc"
	@echo "top:       synth-top early-top-synth (and the top's own targets)"
	@echo "checks:    ci-flow (synthesis to placement repair, equivalence, floorplan test, early sign-off), signoff"

# what CI runs: the lock, both levels' design, bench, coverage and mutants, the model's self-test,
# the divider-phase check, and the partition to placement repair with its proofs and early checks
ci: lock model-selftest divider-phase four-state function-sc function-top ci-flow test-floorplan-top

ci-flow: place-sc check-sc test-checks equivalence-sc test-floorplan early-sc early-top-synth

lock:
	$(SIGNOFF) lock

model-selftest:
	python3 -m model.selftest
	python3 model/gen_vectors.py --check

divider-phase:
	SIMULATE=$(SIMULATE) tests/divider_phase/run.sh

function-sc:
	$(SIGNOFF) run signoff/tceq_sc.toml --only lock,design,bench,coverage,mutants --out build/ci/function_sc

function-top:
	$(SIGNOFF) run signoff/tceq_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top

signoff: signoff-sc signoff-top

signoff-sc: final-sc views-sc
	$(SIGNOFF) run signoff/tceq_sc.toml

signoff-top: signoff-sc final-top
	$(SIGNOFF) run signoff/tceq_top.toml

# early sign-off of the top's synthesized netlist, with the partitions as black boxes
early-top-synth: synth-top
	$(SIGNOFF) run signoff/tceq_top.toml --early build/tceq_top/synth/synth.v --out build/flow/early_top

# Hartebeest-TCEQ flow: synthesis and layout of the partition tceq_sc and the top tceq_top
include tools/tools.mk
include flow/tceq_sc.mk
-include flow/tceq_top.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-flow signoff signoff-sc signoff-top early-top-synth

help:
	@echo "partition: synth-sc floorplan-sc scan-swap-sc power-sc global-place-sc scan-stitch-sc place-sc"
	@echo "           clock-tree-sc clock-repair-sc global-route-sc detailed-route-sc fill-sc final-sc views-sc"
	@echo "           eqcheck-sc early-sc picture-sc"
	@echo "top:       synth-top early-top-synth (and the top's own targets)"
	@echo "checks:    ci-flow (synthesis to placement repair, eqcheck, floorplan test, early sign-off), signoff"

# what CI runs: the partition to placement repair, its proofs and early checks; other make files
# add their own prerequisites to ci
ci: ci-flow

ci-flow: place-sc check-sc test-checks eqcheck-sc test-floorplan early-sc early-top-synth

signoff: signoff-sc signoff-top

signoff-sc: final-sc views-sc
	$(SIGNOFF) run signoff/tceq_sc.toml

signoff-top: signoff-sc final-top
	$(SIGNOFF) run signoff/tceq_top.toml

# early sign-off of the top's synthesized netlist, with the partitions as black boxes
early-top-synth: synth-top
	$(SIGNOFF) run signoff/tceq_top.toml --early build/tceq_top/synth/synth.v --out build/flow/early_top

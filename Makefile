# Hartebeest-TCEQ flow: synthesis and layout of the partition tceq_sc and the top tceq_top
include tools/tools.mk
include flow/tceq_sc.mk
include flow/tceq_top.mk
include tests/reports.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-flow signoff signoff-sc signoff-top early-top-synth lock model-selftest divider-phase \
  function-sc function-top views-top handoff

help:
	@echo "partition: synth-sc floorplan-sc scan-swap-sc power-sc global-place-sc scan-stitch-sc place-sc"
	@echo "           clock-tree-sc clock-repair-sc global-route-sc detailed-route-sc fill-sc final-sc views-sc"
	@echo "           eqcheck-sc early-sc picture-sc"
	@echo "top:       synth-top early-top-synth (and the top's own targets)"
	@echo "checks:    ci-flow (synthesis to placement repair, eqcheck, floorplan test, early sign-off), signoff"

# what CI runs: the lock, both levels' design, bench, coverage and mutants, the model's self-test,
# the divider-phase check, and the partition to placement repair with its proofs and early checks
ci: lock model-selftest divider-phase four-state function-sc function-top ci-flow test-floorplan-top

ci-flow: place-sc check-sc test-checks eqcheck-sc test-floorplan early-sc early-top-synth

lock:
	$(SIGNOFF) lock

model-selftest:
	python3 -m model.selftest
	python3 model/gen_vectors.py --check

divider-phase:
	tests/divider_phase/run.sh

function-sc:
	$(SIGNOFF) run signoff/tceq_sc.toml --only lock,design,bench,coverage,mutants --out build/ci/function_sc

function-top:
	$(SIGNOFF) run signoff/tceq_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top

# views of the top for chip integration, each in a session of its own
$(TOP)/views/tceq_top.lef: $(TOP)/13_final.odb flow/top/views.tcl $(TOP_COMMON)
	$(call layout_stage,$@,flow/top/views.tcl,$^,$(TOP_ENV) VIEW=lef)

$(TOP)/views/tceq_top_%.lib: $(TOP)/13_final.odb flow/top/views.tcl $(TOP_COMMON)
	$(call layout_stage,$@,flow/top/views.tcl,$^,$(TOP_ENV) VIEW=$*)

views-top: $(TOP)/views/tceq_top.lef $(TOP)/views/tceq_top_ss.lib $(TOP)/views/tceq_top_tt.lib $(TOP)/views/tceq_top_ff.lib

# hand-off views of both levels, with the constraints by mode and the crossing table
HANDOFF := build/handoff
handoff: final-sc views-sc final-top views-top crossings
	mkdir -p $(HANDOFF)
	cp $(TOP)/final/final.gds $(HANDOFF)/tceq_top.gds
	cp $(TOP)/final/final.v $(HANDOFF)/tceq_top.v
	cp $(TOP)/views/tceq_top.lef $(TOP)/views/tceq_top_ss.lib $(TOP)/views/tceq_top_tt.lib $(TOP)/views/tceq_top_ff.lib $(HANDOFF)/
	cp $(TOP)/views/tceq_top.spef $(HANDOFF)/tceq_top.spef
	cp $(SC)/final/final.gds $(HANDOFF)/tceq_sc.gds
	cp $(SC)/final/final.v $(HANDOFF)/tceq_sc.v
	cp $(SC)/views/tceq_sc_ss.spef $(HANDOFF)/tceq_sc.spef
	cp $(SC)/views/tceq_sc.lef $(SC)/views/tceq_sc_ss.lib $(SC)/views/tceq_sc_tt.lib $(SC)/views/tceq_sc_ff.lib $(HANDOFF)/
	cp constraints/tceq_top.func.sdc constraints/tceq_top.shift.sdc constraints/tceq_sc.func.sdc constraints/tceq_sc.shift.sdc $(HANDOFF)/
	cp build/reports/crossings/top/table.txt $(HANDOFF)/crossings.txt

signoff: signoff-sc signoff-top

signoff-sc: final-sc views-sc
	$(SIGNOFF) run signoff/tceq_sc.toml

signoff-top: signoff-sc final-top
	$(SIGNOFF) run signoff/tceq_top.toml

# early sign-off of the top's synthesized netlist, with the partitions as black boxes
early-top-synth: synth-top
	$(SIGNOFF) run signoff/tceq_top.toml --early build/tceq_top/synth/synth.v --out build/flow/early_top

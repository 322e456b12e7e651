# make ci: the steps of CI_STEPS (Makefile) side by side, within 16 threads on this machine's
# 15 cores. Run record ci-01 has each step's time alone and the time together.
#
# Thread budget, at most 16 at once (make -j $(CI_SLOTS): the flow lane and two side steps):
#   lane         steps                                                  threads
#   flow         $(CI_FLOW_STEPS), one target at a time, on 8 cores           8
#   side step    one of $(CI_SIDE_STEPS)                                      4
#   side step    another of $(CI_SIDE_STEPS)                                  4
# 1. The flow lane runs on the cores 0 to THREADS-1 (taskset): the router's stages and the
#    equivalence at THREADS (8), sign-off's early runs at the 8 cores they are given (signoff's
#    -j takes them by default), the ECO refusals at 2.
# 2. A side step takes at most CI_STEP_THREADS (4): sign-off's function runs at -j 4, Verilator
#    builds at -j 4 (registers, divider-phase) or 1 (units), the simulator hook at its default 4
#    (SIMULATE_THREADS), the model's self-test and the lock 1.
# 3. When the flow lane ends, three side steps run at once: 12 threads.
# 4. sign-off counts a run of several cores as started once one core is free, so a function
#    run at -j 4 can hold a 4-core build beside up to 3 runs of one core (7) for the length of
#    that build.
# The flow keeps THREADS at 8: at 4 threads the partition's global route and all later stages
# differ (run record ci-01), so CI would check another partition than the flow builds.
#
# Outputs: the flow lane writes build/tceq_sc, build/tceq_top, build/checks and build/flow; each
# side step writes its own folder (build/ci/function_sc, build/ci/function_top, build/ci/function_sc_g900
# and function_top_g900 with build/g900/src and build/g900/k1, build/units/trellis,
# partition and top, build/units/registers, build/bench/divider_phase, build/reports/four_state);
# no two steps that run at once write the same file. A side step's output is printed in one piece
# when it ends (--output-sync), a failing step's too; the flow lane prints as it goes.

CI_SLOTS := 3
CI_STEP_THREADS := 4
CI_FLOW_STEPS := ci-flow test-floorplan-top
# make starts them in this order as slots free: after the two short ones, function-top (the
# longest) and registers at once, units when the flow lane ends (registers started when the flow
# lane ended and made the run 18.5 min: run record ci-01); function-l256 (about 5 min with its
# register checks) before the partition's steps, since as the last long step it ended the run at
# 17.6 min (run record ci-04)
CI_SIDE_STEPS := lock model-selftest function-top registers function-l256 units function-sc function-sc-eco1 function-g900 divider-phase four-state
# a lane's make runs outside the caller's job server, with the caller's other flags and variables
CI_OWN_MAKEFLAGS = MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))'

# every step of CI_STEPS in one lane, and no other: the words that differ
ci_unplaced = $(filter-out $(CI_FLOW_STEPS) $(CI_SIDE_STEPS),$(CI_STEPS)) \
  $(filter-out $(CI_STEPS),$(CI_FLOW_STEPS) $(CI_SIDE_STEPS))

.PHONY: ci ci-flow-lane
ci:
	$(if $(strip $(ci_unplaced)),$(error tests/ci.mk: the lanes and CI_STEPS differ in: $(strip $(ci_unplaced))))
	$(CI_OWN_MAKEFLAGS) $(MAKE) --no-print-directory -j $(CI_SLOTS) --output-sync=target ci-flow-lane $(CI_SIDE_STEPS)

ci-flow-lane:
	$(CI_OWN_MAKEFLAGS) taskset -c 0-$$(($(THREADS) - 1)) $(MAKE) --no-print-directory $(CI_FLOW_STEPS)

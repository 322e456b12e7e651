# design review, finding K1 (release 1.4): a kept bench run that resets the partition during a save
#   test-g900-k1   the partition bench's run save_reset on the grade's copy (make g900-source) at the
#                  core periods 1.25 ns and 1.11 ns, and on faulty copies: one of release 1.3's change
#                  (eco/faults/save_window_cut.patch) and the grade's own (grade/faults/*.patch), each
#                  of which the run must fail; the simulator through the tools' hook, at 4 threads

# the logs of test-g900-k1
G900_K1 := $(G900)/k1

.PHONY: test-g900-k1

test-g900-k1: $(G900_SRC)/.applied designs/tceq_sc_g900.json
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=4 grade/k1_bench.sh $(G900_K1)/bench

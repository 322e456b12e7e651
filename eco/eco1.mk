# release 1.3's functional change (the tap save, eco/eco1.patch) on a copy of rtl/, model/ and tb/:
# rtl/, model/ and tb/ stay release 1.2's, so that make still rebuilds 1.2's layouts from them.
#   eco1-source      the patched copy in build/eco1/src, with the vectors that the patched model writes
#   test-eco1-bench  the new partition run fails on release 1.2's RTL and passes on the patched copy

ECO1_SRC := build/eco1/src
ECO1_PATCH := eco/eco1.patch
# the bench's logs of test-eco1-bench
ECO1_BENCH := build/eco1/bench

# every file that is copied: a change in one of them, the patch or this file remakes the copy
ECO1_COPIED := $(shell find rtl model tb -type f -not -path '*/__pycache__/*' | sort)

# the copy's RTL of each level, in the order of its base design file (designs/tceq_sc.json,
# designs/tceq_top.json); the synthesis of the copy reads ECO1_SC_RTL
ECO1_SC_RTL := $(addprefix $(ECO1_SRC)/,$(shell tools/design_files.py tceq_sc))
ECO1_TOP_RTL := $(addprefix $(ECO1_SRC)/,$(shell tools/design_files.py tceq_top))

# the model's case of the new run, whose vectors the patched model writes in the copy
ECO1_VECTOR_CASE := save_adapt

.PHONY: eco1-source test-eco1-bench

eco1-source: $(ECO1_SRC)/.applied

# the copy, the patch and the patched model's vectors; the copied files take the stamp's time, so
# that a rule on one of them is met once the stamp is
$(ECO1_SRC)/.applied: $(ECO1_PATCH) $(ECO1_COPIED) eco/eco1.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/model/__pycache__
	cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/$(ECO1_PATCH)
	cd $(ECO1_SRC) && python3 model/gen_vectors.py --case $(ECO1_VECTOR_CASE)
	touch $@
	find $(ECO1_SRC) -type f -not -name .applied -exec touch -r $@ {} +

$(sort $(ECO1_SC_RTL) $(ECO1_TOP_RTL)): $(ECO1_SRC)/.applied
	@test -f $@

# the new run on release 1.2's RTL (rtl/) with the copy's bench, model and vectors, then on the
# copy; the simulator through the tools' hook, at 4 threads
test-eco1-bench: $(ECO1_SRC)/.applied designs/tceq_sc_eco1.json
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=4 eco/eco1_bench.sh $(ECO1_BENCH)

# derivative l256 (releases 1.5 to 1.7): release 1.4's function with a tap store of 256 leaves, on a copy of
# rtl/, model/ and tb/, which stay release 1.2's (specification, Derivative l256)
#   l256-source     the derivative's copy in build/l256/src: release 1.3's patch (eco/eco1.patch), the
#                   grade's (grade/g900.patch), the derivative's (l256/l256.patch, l256/store.patch), the
#                   repairs of the top (grade/repairs.patch) and the derivative's bench checks of them
#                   (l256/repairs.patch), in that order, and the patched model's vectors
#   function-l256   CI: the copy's model self-test, then lock, design and bench of the derivative's top,
#                   the store's refusal of a wrong leaf count (test-store-leaves), the register
#                   checks around its bench (registers-l256), and the reset-synchronizer check on the
#                   copy and its refusal of release 1.6's copy (test-reset-sync, test-reset-sync-refuse,
#                   tests/reset_sync.mk)

L256 ?= build/l256
L256_SRC ?= $(L256)/src
L256_PATCHES := eco/eco1.patch grade/g900.patch l256/l256.patch l256/store.patch grade/repairs.patch l256/repairs.patch
# the model's cases whose vectors the patched model writes in the copy: the grade's partition run
# save_adapt; the derivative's top bench takes the locked vectors
L256_VECTOR_CASES := save_adapt

.PHONY: l256-source function-l256 test-store-leaves

l256-source: $(L256_SRC)/.applied

# the copy, the patches in order and the patched model's vectors; the copied files take the stamp's
# time, so that a rule on one of them is met once the stamp is
$(L256_SRC)/.applied: $(L256_PATCHES) $(ECO1_COPIED) l256/source.mk
	rm -rf $(L256_SRC)
	mkdir -p $(L256_SRC)
	cp -r rtl model tb $(L256_SRC)/
	rm -rf $(L256_SRC)/model/__pycache__
	for patch in $(L256_PATCHES); do \
	  (cd $(L256_SRC) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/$$patch) || exit 1; done
	cd $(L256_SRC) && for case in $(L256_VECTOR_CASES); do python3 model/gen_vectors.py --case $$case || exit 1; done
	touch $@
	find $(L256_SRC) -type f -not -name .applied -exec touch -r $@ {} +

function-l256: l256-source
	cd $(L256_SRC) && python3 -m model.selftest
	$(SIGNOFF) run signoff/tceq_top_l256.toml -j $(CI_STEP_THREADS) --only lock,design,bench --out build/ci/function_top_l256
	$(MAKE) test-store-leaves
	$(MAKE) registers-l256
	$(MAKE) test-reset-sync
	$(MAKE) test-reset-sync-refuse

# the tap store's refusal of a leaf count past the fakeram7_256x32's 256 words (tceq_tap_ram, g_refuse):
# a scratch copy at LEAF_BITS 9 fails elaboration of tceq_top in gatesyn and Verilator with the
# wrapper's message, the copy at LEAF_BITS 8 elaborates in both (tests/store_leaves/run.sh)
.PHONY: test-store-leaves
test-store-leaves: l256-source
	tests/store_leaves/run.sh $(L256_SRC) build/ci/store_leaves

# the register checks around the derivative's top bench (tests/units/registers): its RTL from stated
# and random starts, and the hand-made mutants written from the copy's RTL, among them the survivors
# of sign-off's mutant check that no port shows (top 3 and 28)
.PHONY: registers-l256
registers-l256: l256-source
	REGISTERS_DESIGN=designs/tceq_top_l256.json REGISTERS_MODELS=$(L256_SRC)/tb/models REGISTERS_RTL=$(L256_SRC)/rtl \
	  tests/units/registers/run.sh top build/units/registers/top_l256

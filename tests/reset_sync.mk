# reset-synchronizer check (tests/reset_sync/check.py states the rule): no register outside tceq_rst_sync
# and tceq_sync reads an asynchronous reset as data, on the RTL elaborated by gatesyn
#   test-reset-sync         the derivative's copy ($(L256_SRC)) passes
#   test-reset-sync-refuse  release 1.6's copy, in a folder of its own, fails by the rule and names registers
#                           of u_clk (release_count or rst_source_n), u_gear (dec_valid) and u_ahb
#   test-reset-sync-g900    the grade's copy of release 1.8 ($(G900_SRC)) passes
#   test-reset-sync-refuse-g900  release 1.4's copy ($(G900_R14_SRC), grade/g900.mk) fails in the same way
# The first two are part of CI's function-l256 (l256/source.mk), the last two of function-g900 (Makefile).
# Outputs: build/ci/reset_sync/l256, r16, g900 and r14; release 1.6's copy in build/reset_sync/r16/src.

RESET_SYNC_OUT := build/ci/reset_sync
RESET_SYNC_DESIGN := designs/tceq_top_l256.json
# release 1.6's copy: the derivative's patches without the repairs, grade/repairs.patch and l256/repairs.patch
# (l256/source.mk)
RESET_SYNC_R16 := build/reset_sync/r16
RESET_SYNC_R16_PATCHES = $(filter-out grade/repairs.patch l256/repairs.patch,$(L256_PATCHES))

.PHONY: test-reset-sync test-reset-sync-refuse test-reset-sync-g900 test-reset-sync-refuse-g900

test-reset-sync: l256-source
	GATESYN=$(GATESYN) tests/reset_sync/run.sh $(L256_SRC) $(RESET_SYNC_DESIGN) $(RESET_SYNC_OUT)/l256

test-reset-sync-refuse:
	$(MAKE) --no-print-directory L256=$(RESET_SYNC_R16) L256_SRC=$(RESET_SYNC_R16)/src \
	  L256_PATCHES="$(RESET_SYNC_R16_PATCHES)" l256-source
	GATESYN=$(GATESYN) tests/reset_sync/refuse.sh $(RESET_SYNC_R16)/src $(RESET_SYNC_DESIGN) $(RESET_SYNC_OUT)/r16

test-reset-sync-g900: g900-source
	GATESYN=$(GATESYN) tests/reset_sync/run.sh $(G900_SRC) designs/tceq_top_g900.json $(RESET_SYNC_OUT)/g900

test-reset-sync-refuse-g900: g900-r14-source
	GATESYN=$(GATESYN) tests/reset_sync/refuse.sh $(G900_R14_SRC) designs/tceq_top_g900.json $(RESET_SYNC_OUT)/r14

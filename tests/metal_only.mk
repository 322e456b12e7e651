# metal-only checks between two layouts of one level (tests/metal_only/): a layout that a metal-only
# change made from a base must keep the base's front-end layers (check 1, XOR of every layer of the
# kit's map but the metals and the vias from V1 up), its components (check 2: names, masters,
# placement statuses, locations and orientations) and, where asked, its DEF apart from the header
# (check 3). BASE and NEW are folders that hold final.gds and final.def.
#   make metal-only-check BASE=DIR NEW=DIR [DIFF_DEF=equal]
#   make test-metal-only-refuse   (the checks refuse bad inputs written from the partition's layout)
# Outputs go to build/metal/.

# a Python with the klayout module (check 1 and the damaged GDS); at most four threads for the XOR
METAL_PYTHON := $(or $(PYTHON_EXE),python3)
METAL_THREADS := 4
# the good level that the refusals damage: the partition's final layout
METAL_GOOD := build/tceq_sc/final
METAL_ENV := KLAYOUT_PYTHON=$(METAL_PYTHON) THREADS=$(METAL_THREADS) KLAYOUT_TECH=$(KLAYOUT_TECH)

.PHONY: metal-only-check test-metal-only-refuse

metal-only-check:
	$(METAL_ENV) OUT=build/metal/check tests/metal_only/check.sh "$(BASE)" "$(NEW)" $(DIFF_DEF)

test-metal-only-refuse:
	$(METAL_ENV) GOOD=$(METAL_GOOD) tests/metal_only/refuse.sh

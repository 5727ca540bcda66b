# Stamps by content, included by the top Makefile before the other includes

# Each stage's target depends on a stamp, which is remade on every call and rewritten only when the
# content of the stage's inputs or its settings change. Make looks at a target's date again after its
# recipe, so a stamp left as it was does not start the stage, whatever the inputs' dates say.
STAMPS := build/stamps
STAMP_FLAGS :=

# Stamp recipes begin with +, so that make -n runs them and shows what a real call would do. They
# then write to a folder of their own, which leaves the real stamps' dates alone.
ifneq ($(findstring n,$(filter-out --%,$(firstword -$(MAKEFLAGS)))),)
STAMP_FLAGS := --dry-run $(STAMPS)
STAMPS := $(STAMPS)/dry-run
endif

STAMP = $(PYTHON) scripts/stamp.py $(STAMP_FLAGS)

.PHONY: FORCE
FORCE:

# programs of the hand-off set's parasitics and constraints
# tools/flow.mk is an input of every layout stage, so what only the hand-off set uses stands here

# the hand-off set's parasitics, extracted by OpenROAD as sign-off extracts them
EXTRACTION_PROGRAM = openroad
EXTRACTION_VERSION := $(shell $(EXTRACTION_PROGRAM) -version 2>/dev/null | head -1)

# Release 1.3: release 1.2 with the stall rule below the slot threshold
# repaired. The rule adds registers, so the release is a new layout in release
# 1.0.1's outline and pins, with release 1.2's block settings. It is built from
# a copy of release 1.2's sources with the patch in release_1_3/ on top, in a
# build of its own.

R13 := $(TOP)_1_3
R13_BUILD := build/$(R13)
R13_SOURCE := $(R13_BUILD)/source
R13_PATCH := release_1_3/stall_turn.patch

R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13_BUILD) \
    RTL="$(addprefix $(R13_SOURCE)/,$(RTL))" BLOCK_DIR=flow/$(R12) \
    SIGNOFF_CONFIG=signoff/$(R13).toml

.PHONY: source-1.3 release-1.3 signoff-1.3 place-1.3

# release 1.2's sources with the repair on top, and a design file that points
# at the copy
source-1.3: $(R13_SOURCE)/design.json

$(R13_SOURCE)/design.json: $(R12_SOURCE)/design.json $(R13_PATCH) flow/eco_source.py
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	cd $(R12_SOURCE) && cp --parents $(filter-out design.json,$(ECO_SOURCE_FILES)) $(CURDIR)/$(R13_SOURCE)/
	cp design.json $(R13_SOURCE)/
	patch -p1 -s -d $(R13_SOURCE) < $(R13_PATCH)
	$(PYTHON) flow/eco_source.py $(R13_SOURCE)

# through placement, as CI runs it, and to the GDS and the hand-off views
place-1.3: $(R13_SOURCE)/design.json
	$(R13_MAKE) place

release-1.3: $(R13_SOURCE)/design.json
	$(R13_MAKE) finish views

# sign-off, whose frozen start is release 1.0.1's layout, then the directed
# runs of the stall rule and of release 1.2's repairs on release 1.3's RTL,
# and the same runs on release 1.2's RTL, where each that shows its defect
# must fail
signoff-1.3: $(BUILD)/6_final.def $(R13_SOURCE)/design.json
	@status=0; \
	$(R13_MAKE) signoff-block || status=1; \
	for runs in repairs-1.3 repairs-on-1.2; do \
	    echo "== $$runs"; \
	    $(MAKE) --no-print-directory $$runs || { status=1; echo "FAIL $$runs"; }; \
	done; \
	exit $$status

# the directed runs
include release_1_3/bench.mk

# any other target in the release's build, for example make r13-run-check-clocks
r13-run-%: $(R13_SOURCE)/design.json
	$(R13_MAKE) $*

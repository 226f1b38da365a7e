# Release 1.4: release 1.3 with the pair limit's reset value shared out among
# the pairs, a turn held while its pair owes first copies, and the owner's copy
# in the log records of a linked first copy. The repairs add registers, so the
# release is a new layout in release 1.0.1's outline and pins, with release
# 1.2's block settings. It is built from a copy of release 1.3's sources with
# the patch in release_1_4/ on top, in a build of its own.

R14 := $(TOP)_1_4
R14_BUILD := build/$(R14)
R14_SOURCE := $(R14_BUILD)/source
R14_PATCH := release_1_4/repairs.patch

R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_BUILD) \
    RTL="$(addprefix $(R14_SOURCE)/,$(RTL))" BLOCK_DIR=flow/$(R12) \
    SIGNOFF_CONFIG=signoff/$(R14).toml

.PHONY: source-1.4 release-1.4 signoff-1.4 place-1.4

# release 1.3's sources with the repairs on top, and a design file that points
# at the copy
source-1.4: $(R14_SOURCE)/design.json

$(R14_SOURCE)/design.json: $(R13_SOURCE)/design.json $(R14_PATCH) flow/eco_source.py
	rm -rf $(R14_SOURCE)
	mkdir -p $(R14_SOURCE)
	cd $(R13_SOURCE) && cp --parents $(filter-out design.json,$(ECO_SOURCE_FILES)) $(CURDIR)/$(R14_SOURCE)/
	cp design.json $(R14_SOURCE)/
	patch -p1 -s -d $(R14_SOURCE) < $(R14_PATCH)
	$(PYTHON) flow/eco_source.py $(R14_SOURCE)

# through placement, as CI runs it, and to the GDS and the hand-off views
place-1.4: $(R14_SOURCE)/design.json
	$(R14_MAKE) place

release-1.4: $(R14_SOURCE)/design.json
	$(R14_MAKE) finish views

# sign-off, whose frozen start is release 1.0.1's layout, then the directed
# runs of the repairs on release 1.4's RTL, and the runs that show release
# 1.3's defects on release 1.3's RTL, where each must fail
signoff-1.4: $(BUILD)/6_final.def $(R14_SOURCE)/design.json
	@status=0; \
	$(R14_MAKE) signoff-block || status=1; \
	for runs in repairs-1.4 repairs-on-1.3; do \
	    echo "== $$runs"; \
	    $(MAKE) --no-print-directory $$runs || { status=1; echo "FAIL $$runs"; }; \
	done; \
	exit $$status

# the directed runs
include release_1_4/bench.mk

# any other target in the release's build, for example make r14-run-check-clocks
r14-run-%: $(R14_SOURCE)/design.json
	$(R14_MAKE) $*

# Release 1.2: release 1.1 with the repairs of the timeout range, the fence
# after an ID reuse, the slot reserve and the fence clear. The repairs change
# registers, so the release is a new layout in release 1.0.1's outline and pins
# and with its block settings. It is built from a copy of release 1.1's patched
# sources with the patch in release_1_2/ on top, in a build of its own.

R12 := $(TOP)_1_2
R12_BUILD := build/$(R12)
R12_SOURCE := $(R12_BUILD)/source
R12_PATCH := release_1_2/defect_repairs.patch

R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_BUILD) \
    RTL="$(addprefix $(R12_SOURCE)/,$(RTL))" BLOCK_DIR=flow/$(R12) \
    SIGNOFF_CONFIG=signoff/$(R12).toml

.PHONY: source-1.2 release-1.2 signoff-1.2 place-1.2

# release 1.1's patched sources with the repairs on top, and a design file
# that points at the copy
source-1.2: $(R12_SOURCE)/design.json

$(R12_SOURCE)/design.json: $(ECO_SOURCE)/design.json $(R12_PATCH) flow/eco_source.py
	rm -rf $(R12_SOURCE)
	mkdir -p $(R12_SOURCE)
	cd $(ECO_SOURCE) && cp --parents $(filter-out design.json,$(ECO_SOURCE_FILES)) $(CURDIR)/$(R12_SOURCE)/
	cp design.json $(R12_SOURCE)/
	patch -p1 -s -d $(R12_SOURCE) < $(R12_PATCH)
	$(PYTHON) flow/eco_source.py $(R12_SOURCE)

# through placement, as CI runs it, and to the GDS and the hand-off views
place-1.2: $(R12_SOURCE)/design.json
	$(R12_MAKE) place

release-1.2: $(R12_SOURCE)/design.json
	$(R12_MAKE) finish views

# sign-off, whose frozen start is release 1.0.1's layout, then the short directed runs of the
# repairs (make repairs-1.2-long runs the timeout at 0xFFFF) and the listed misses, which must
# still fail
signoff-1.2: $(BUILD)/6_final.def $(R12_SOURCE)/design.json
	@status=0; \
	$(R12_MAKE) signoff-block || status=1; \
	for runs in repairs-1.2 misses-1.2; do \
	    echo "== $$runs"; \
	    $(MAKE) --no-print-directory $$runs || { status=1; echo "FAIL $$runs"; }; \
	done; \
	exit $$status

# the directed runs of the five repairs
include release_1_2/bench.mk

# any other target in the release's build, for example make r12-run-check-clocks
r12-run-%: $(R12_SOURCE)/design.json
	$(R12_MAKE) $*

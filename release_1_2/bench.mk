# Release 1.2: directed runs of the five repairs, on release 1.2's RTL at 16 and 48 pairs, and
# on release 1.1's RTL with the same bench, where each run that shows a defect must fail.
# Included by flow/release_1_2.mk.

R12_RUNS_DIR = $(R12_BUILD)/repairs
R12_BENCH = $(R12_SOURCE)/tb/ref_model.sv $(R12_SOURCE)/tb/adrift_rec_tb.sv

# The timeout run waits about four million cycles, some 15 minutes, so CI leaves it to the
# sign-off target.
R12_SHORT_RUNS := reuse_twin reserve_idle_lead reserve_both_lead clear_bound
R12_LONG_RUNS := timeout_max

# Release 1.1 shows defect 3 only at 48 pairs and defect 4 only at 16, as the defect reports
# give them.
R11_FAILS_16 := timeout_max reuse_twin reserve_both_lead clear_bound
R11_FAILS_48 := timeout_max reuse_twin reserve_idle_lead clear_bound

.PHONY: repairs-1.2 repairs-1.2-long repairs-on-1.1 repairs-on-1.1-long

# Runs of the repairs: $(1) source copy, $(2) folder, $(3) runs at 16 pairs, $(4) runs at 48
# pairs, $(5) pass or fail. A 48-pair run takes a copy of the RTL whose top has 48 pairs, and
# the bench's reference model takes its pair count from BENCH_NPAIRS, since the bench sets no
# parameter of the design. Each run is judged by the bench's own lines, because the
# simulator's exit status does not carry BENCH FAIL, and a run without a verdict fails.
define repair_runs
	@mkdir -p $(2)/rtl48
	cp $(addprefix $(1)/,$(RTL)) $(2)/rtl48/
	sed -i 's/^\(  parameter int NPAIRS = \)16$$/\148/' $(2)/rtl48/adrift_rec.sv
	grep -q '^  parameter int NPAIRS = 48$$' $(2)/rtl48/adrift_rec.sv
	@status=0; \
	for job in $(addsuffix :16,$(3)) $(addsuffix :48,$(4)); do \
	    run=$${job%:*}; pairs=$${job#*:}; log=$(2)/$${run}_$$pairs.log; \
	    if [ $$pairs = 48 ]; then \
	        files="$(SIM_DEFINE) BENCH_NPAIRS=48 $(addprefix $(2)/rtl48/,$(notdir $(RTL)))"; \
	    else \
	        files="$(addprefix $(1)/,$(RTL))"; \
	    fi; \
	    $(SIMULATE) $(SIM_LIBRARY) $(STARTUP_CELLS) $$files $(STARTUP_MODELS) $(R12_BENCH) \
	        $(SIM_TOP) adrift_rec_tb +test=$$run > $$log 2>&1; \
	    grep -E -m 3 '^BENCH (PASS|FAIL)' $$log | cut -c1-240; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	    elif grep -q 'BENCH FAIL' $$log; then verdict=fail; \
	    else verdict=none; fi; \
	    if [ $$verdict = $(5) ]; then echo "PASS $$run at $$pairs pairs: $$verdict as expected"; \
	    else echo "FAIL $$run at $$pairs pairs: $$verdict, $(5) expected ($$log)"; status=1; fi; \
	done; \
	exit $$status
endef

repairs-1.2: $(STARTUP_CELLS) $(R12_SOURCE)/design.json
	$(call repair_runs,$(R12_SOURCE),$(R12_RUNS_DIR),$(R12_SHORT_RUNS),$(R12_SHORT_RUNS),pass)

repairs-1.2-long: $(STARTUP_CELLS) $(R12_SOURCE)/design.json
	$(call repair_runs,$(R12_SOURCE),$(R12_RUNS_DIR),$(R12_LONG_RUNS),$(R12_LONG_RUNS),pass)

repairs-on-1.1: $(STARTUP_CELLS) $(ECO_SOURCE)/design.json $(R12_SOURCE)/design.json
	$(call repair_runs,$(ECO_SOURCE),$(R12_RUNS_DIR)/release_1.1,$(filter $(R12_SHORT_RUNS),$(R11_FAILS_16)),$(filter $(R12_SHORT_RUNS),$(R11_FAILS_48)),fail)

repairs-on-1.1-long: $(STARTUP_CELLS) $(ECO_SOURCE)/design.json $(R12_SOURCE)/design.json
	$(call repair_runs,$(ECO_SOURCE),$(R12_RUNS_DIR)/release_1.1,$(filter $(R12_LONG_RUNS),$(R11_FAILS_16)),$(filter $(R12_LONG_RUNS),$(R11_FAILS_48)),fail)

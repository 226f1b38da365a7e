# Release 1.2: directed runs of the five repairs and of sustained traffic below the slot
# threshold, on release 1.2's RTL at 16 and 48 pairs, and
# on release 1.1's RTL with the same bench, where each run that shows a defect must fail.
# Included by flow/release_1_2.mk.

R12_RUNS_DIR = $(R12_BUILD)/repairs
R12_BENCH = $(R12_SOURCE)/tb/ref_model.sv $(R12_SOURCE)/tb/adrift_rec_tb.sv

# The timeout run waits about four million cycles, some 15 minutes, so CI leaves it to the
# sign-off target.
R12_SHORT_RUNS := reuse_twin reserve_idle_lead reserve_both_lead reserve_stream clear_bound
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

# Listed misses of release 1.2: the overtaking trailing copies of review row R1, at 16 and 48
# pairs, and the pair of row R2 that waits on both copies, at 48 pairs, where alone it can
# arise. Each must fail on release 1.2's RTL until the reserve counts those cases.
R12_MISS_RUNS_16 := reserve_overtake
R12_MISS_RUNS_48 := reserve_overtake reserve_wait

.PHONY: misses-1.2 reserve-attempts

misses-1.2: $(STARTUP_CELLS) $(R12_SOURCE)/design.json
	$(call repair_runs,$(R12_SOURCE),$(R12_RUNS_DIR)/misses,$(R12_MISS_RUNS_16),$(R12_MISS_RUNS_48),fail)

# The three stall rules tried against rows R1 and R2, each a patch on release 1.2's RTL in
# release_1_2/attempts/. The bench's watch of the stall rule is turned off, since it checks
# release 1.2's rule, and each run is judged by its outcome only. A job is
# attempt:run:pairs:verdict, with plusargs after another colon, separated by commas.
R12_ATTEMPTS_DIR = $(R12_BUILD)/attempts
R12_HOLD := +overtake_hold=12000
R12_HOLD_FREE := +overtake_free=1,+overtake_keep_fill=1,+overtake_hold=12000
R12_ATTEMPT_JOBS := \
    1_margin:reserve_overtake:16:pass 1_margin:reserve_overtake:48:pass \
    1_margin:reserve_overtake:48:fail:$(R12_HOLD) \
    1_margin:reserve_idle_lead:48:pass 1_margin:reserve_both_lead:48:fail \
    1_margin:reserve_wait:48:fail 1_margin:reserve_stream:48:fail \
    2_turn:reserve_overtake:16:pass 2_turn:reserve_overtake:48:pass \
    2_turn:reserve_overtake:48:pass:$(R12_HOLD) \
    2_turn:reserve_idle_lead:48:pass 2_turn:reserve_both_lead:48:pass \
    2_turn:reserve_wait:48:fail 2_turn:reserve_stream:48:fail \
    3_turn_tenure:reserve_overtake:16:pass 3_turn_tenure:reserve_overtake:48:pass \
    3_turn_tenure:reserve_overtake:48:pass:$(R12_HOLD) \
    3_turn_tenure:reserve_overtake:48:pass:$(R12_HOLD_FREE) \
    3_turn_tenure:reserve_idle_lead:48:pass 3_turn_tenure:reserve_both_lead:48:pass \
    3_turn_tenure:reserve_wait:48:pass 3_turn_tenure:reserve_stream:16:pass \
    3_turn_tenure:reserve_stream:48:pass

reserve-attempts: $(STARTUP_CELLS) $(R12_SOURCE)/design.json
	@rm -rf $(R12_ATTEMPTS_DIR)
	@for patch in release_1_2/attempts/*.patch; do \
	    name=$$(basename $$patch .patch); dir=$(R12_ATTEMPTS_DIR)/$$name; \
	    mkdir -p $$dir/rtl48; \
	    cp -r $(R12_SOURCE)/rtl $$dir/ && patch -p1 -s -d $$dir < $$patch || exit 1; \
	    cp $$dir/rtl/*.sv $$dir/rtl48/; \
	    sed -i 's/^\(  parameter int NPAIRS = \)16$$/\148/' $$dir/rtl48/adrift_rec.sv; \
	    grep -q '^  parameter int NPAIRS = 48$$' $$dir/rtl48/adrift_rec.sv || exit 1; \
	done
	@status=0; index=0; \
	for job in $(R12_ATTEMPT_JOBS); do \
	    index=$$((index + 1)); \
	    attempt=$$(echo $$job | cut -d: -f1); run=$$(echo $$job | cut -d: -f2); \
	    pairs=$$(echo $$job | cut -d: -f3); expected=$$(echo $$job | cut -d: -f4); \
	    extra=$$(echo $$job | cut -d: -f5 | tr , ' '); dir=$(R12_ATTEMPTS_DIR)/$$attempt; \
	    log=$$dir/$${index}_$${run}_$$pairs.log; \
	    if [ $$pairs = 48 ]; then \
	        files="$(SIM_DEFINE) BENCH_NPAIRS=48 $(addprefix $$dir/rtl48/,$(notdir $(RTL)))"; \
	    else \
	        files="$(addprefix $$dir/rtl/,$(notdir $(RTL)))"; \
	    fi; \
	    $(SIMULATE) $(SIM_LIBRARY) $(STARTUP_CELLS) $$files $(STARTUP_MODELS) $(R12_BENCH) \
	        $(SIM_TOP) adrift_rec_tb +test=$$run +stall_rule_watch=0 $$extra > $$log 2>&1; \
	    grep -E -m 2 'requests merged|^BENCH FAIL' $$log | cut -c1-240; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	    elif grep -q 'BENCH FAIL' $$log; then verdict=fail; \
	    else verdict=none; fi; \
	    if [ $$verdict = $$expected ]; then echo "PASS $$attempt $$run at $$pairs pairs $$extra: $$verdict as expected"; \
	    else echo "FAIL $$attempt $$run at $$pairs pairs $$extra: $$verdict, $$expected expected ($$log)"; status=1; fi; \
	done; \
	exit $$status

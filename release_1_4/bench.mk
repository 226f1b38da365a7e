# Release 1.4: directed runs of its repairs and of the earlier releases' repairs on release 1.4's
# RTL at 16, 32 and 48 pairs, and the runs of release 1.3's defects on release 1.3's RTL, where
# each must fail. Included by flow/release_1_4.mk.

R14_RUNS_DIR = $(R14_BUILD)/repairs
R14_BENCH = $(R14_SOURCE)/tb/ref_model.sv $(R14_SOURCE)/tb/adrift_rec_tb.sv
R14_RUN_JOBS ?= 4

# A job is run:pairs, with plusargs after another colon, separated by commas.
R14_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12
R14_LOCKSTEP = $(foreach pairs,16 48,$(foreach seed,$(R14_SEEDS),lockstep_reorder:$(pairs):+seed=$(seed) \
    lockstep_reorder:$(pairs):+seed=$(seed),+lockstep_mix=1)) \
    $(foreach seed,1 2 3 4,lockstep_reorder:32:+seed=$(seed) lockstep_reorder:32:+seed=$(seed),+lockstep_mix=1)
R14_RATE = $(foreach lag,4 100 287 450 600,lockstep_rate:16:+lag=$(lag)) \
    $(foreach lag,100 191 200 251 300 400 550 600,lockstep_rate:32:+lag=$(lag)) \
    $(foreach lag,40 79 96 130 140 150 170 179 250 400 600,lockstep_rate:48:+lag=$(lag))
R14_TURN_BOUND = turn_bound:16 turn_bound:32
R14_LOG = $(foreach pairs,16 32 48,malformed_twin:$(pairs) no_slot_twin:$(pairs))

# The reserve runs and hold_both need more first copies on one copy than the pair limit's reset
# value allows, so they write PAIR_LIMIT to IDS; hold_both also runs at the reset value where its
# input fits.
R14_PASS_JOBS = $(foreach pairs,16 48,$(addsuffix :$(pairs),reuse_twin reserve_idle_lead reserve_both_lead \
    reserve_stream clear_bound reserve_overtake hold_both) reserve_overtake:$(pairs):+overtake_hold=12000) \
    reserve_wait:48 hold_both:32 reserve_overtake:32 turn_bound:48 turn_bound:32:+turn_pairs=14 \
    hold_both:16:+reset_limit=1 hold_both:32:+reset_limit=1 \
    $(R14_TURN_BOUND) $(R14_LOG) $(R14_RATE) $(R14_LOCKSTEP)

# Release 1.3's RTL shows its defects in these runs, judged by outcome alone.
R14_FAIL_JOBS = $(foreach lag,251 300 550,lockstep_rate:32:+lag=$(lag)) \
    $(foreach lag,140 170 400,lockstep_rate:48:+lag=$(lag)) \
    $(R14_TURN_BOUND) $(R14_LOG)

.PHONY: repairs-1.4 repairs-1.4-long repairs-on-1.3

# Runs on one RTL: $(1) source copy, $(2) folder, $(3) jobs, $(4) pass or fail, $(5) more plusargs.
# A run at 32 or 48 pairs takes a copy of the RTL whose top has that many pairs, and the bench's
# reference model takes its pair count from BENCH_NPAIRS, since the bench sets no parameter of the
# design. Each run is judged by the bench's own lines, because the simulator's exit status does not
# carry BENCH FAIL, and a run without a verdict fails.
define r14_runs
	@for pairs in 32 48; do \
	    mkdir -p $(2)/rtl$$pairs; \
	    cp $(addprefix $(1)/,$(RTL)) $(2)/rtl$$pairs/; \
	    sed -i "s/^\(  parameter int NPAIRS = \)16$$/\1$$pairs/" $(2)/rtl$$pairs/adrift_rec.sv; \
	    grep -q "^  parameter int NPAIRS = $$pairs$$" $(2)/rtl$$pairs/adrift_rec.sv || exit 1; \
	done
	@printf '%s\n' $(3) | xargs -P $(R14_RUN_JOBS) -I JOB sh -c '\
	    job=JOB; run=$${job%%:*}; rest=$${job#*:}; pairs=$${rest%%:*}; extra=""; \
	    [ "$$rest" != "$$pairs" ] && extra=$$(echo $${rest#*:} | tr , " "); \
	    log=$(2)/$$(echo "$${run}_$${pairs}$$extra" | tr -d " +" | tr = -).log; \
	    if [ $$pairs = 16 ]; then \
	        files="$(addprefix $(1)/,$(RTL))"; \
	    else \
	        files="$(SIM_DEFINE) BENCH_NPAIRS=$$pairs $(addprefix $(2)/rtl$$pairs/,$(notdir $(RTL)))"; \
	    fi; \
	    $(SIMULATE) $(SIM_LIBRARY) $(STARTUP_CELLS) $$files $(STARTUP_MODELS) $(R14_BENCH) \
	        $(SIM_TOP) adrift_rec_tb +test=$$run $$extra $(5) > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	    elif grep -q "BENCH FAIL" $$log; then verdict=fail; \
	    else verdict=none; fi; \
	    line=$$(grep -E -m 1 "^BENCH FAIL|requests merged|^FIGURE" $$log | cut -c1-160); \
	    if [ $$verdict = $(4) ]; then echo "PASS $$run at $$pairs pairs$${extra:+ $$extra}: $$verdict as expected; $$line"; \
	    else echo "FAIL $$run at $$pairs pairs$${extra:+ $$extra}: $$verdict, $(4) expected ($$log)"; fi' \
	    | tee $(2)/verdicts.txt
	@! grep -q '^FAIL' $(2)/verdicts.txt
	@test $$(grep -c '^PASS' $(2)/verdicts.txt) -eq $(words $(3))
endef

repairs-1.4: $(STARTUP_CELLS) $(R14_SOURCE)/design.json
	$(call r14_runs,$(R14_SOURCE),$(R14_RUNS_DIR),$(R14_PASS_JOBS),pass,)

# the timeout at 0xFFFF waits about four million cycles, some 15 minutes a run
repairs-1.4-long: $(STARTUP_CELLS) $(R14_SOURCE)/design.json
	$(call r14_runs,$(R14_SOURCE),$(R14_RUNS_DIR)/long,timeout_max:16 timeout_max:48,pass,)

# Release 1.3's RTL with release 1.4's bench: the bench's watch checks release 1.4's rule, so it is
# off here.
repairs-on-1.3: $(STARTUP_CELLS) $(R13_SOURCE)/design.json $(R14_SOURCE)/design.json
	$(call r14_runs,$(R13_SOURCE),$(R14_RUNS_DIR)/release_1.3,$(R14_FAIL_JOBS),fail,+stall_rule_watch=0)

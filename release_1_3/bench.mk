# Release 1.3: directed runs of the stall rule below the slot threshold and of release 1.2's
# repairs on release 1.3's RTL at 16 and 48 pairs, and the same bench on release 1.2's RTL, where
# each run that shows a defect of release 1.2 must fail. Included by flow/release_1_3.mk.

R13_RUNS_DIR = $(R13_BUILD)/repairs
R13_BENCH = $(R13_SOURCE)/tb/ref_model.sv $(R13_SOURCE)/tb/adrift_rec_tb.sv
R13_RUN_JOBS ?= 4

# A job is run:pairs, with plusargs after another colon, separated by commas.
R13_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12
R13_LOCKSTEP = $(foreach pairs,16 48,$(foreach seed,$(R13_SEEDS),lockstep_reorder:$(pairs):+seed=$(seed) \
    lockstep_reorder:$(pairs):+seed=$(seed),+lockstep_mix=1))
R13_PASS_JOBS = $(foreach pairs,16 48,$(addsuffix :$(pairs),reuse_twin reserve_idle_lead reserve_both_lead \
    reserve_stream clear_bound reserve_overtake hold_both) reserve_overtake:$(pairs):+overtake_hold=12000) \
    reserve_wait:48 $(R13_LOCKSTEP)

# Release 1.2's RTL shows the defects in these runs, judged by outcome alone, since the bench's watch
# of the stall rule checks release 1.3's rule. Its lockstep runs fail on every seed here, base and
# mixed, at 16 and 48 pairs.
R13_FAIL_SEEDS := 1 2 3 4
R13_FAIL_JOBS = reserve_overtake:16 reserve_overtake:48 reserve_wait:48 hold_both:16 hold_both:48 \
    $(foreach pairs,16 48,$(foreach seed,$(R13_FAIL_SEEDS),lockstep_reorder:$(pairs):+seed=$(seed) \
    lockstep_reorder:$(pairs):+seed=$(seed),+lockstep_mix=1))

.PHONY: repairs-1.3 repairs-1.3-long repairs-on-1.2

# Runs on one RTL: $(1) source copy, $(2) folder, $(3) jobs, $(4) pass or fail, $(5) more plusargs.
# A 48-pair run takes a copy of the RTL whose top has 48 pairs, and the bench's reference model
# takes its pair count from BENCH_NPAIRS, since the bench sets no parameter of the design. Each
# run is judged by the bench's own lines, because the simulator's exit status does not carry
# BENCH FAIL, and a run without a verdict fails.
define r13_runs
	@mkdir -p $(2)/rtl48
	cp $(addprefix $(1)/,$(RTL)) $(2)/rtl48/
	sed -i 's/^\(  parameter int NPAIRS = \)16$$/\148/' $(2)/rtl48/adrift_rec.sv
	grep -q '^  parameter int NPAIRS = 48$$' $(2)/rtl48/adrift_rec.sv
	@printf '%s\n' $(3) | xargs -P $(R13_RUN_JOBS) -I JOB sh -c '\
	    job=JOB; run=$${job%%:*}; rest=$${job#*:}; pairs=$${rest%%:*}; extra=""; \
	    [ "$$rest" != "$$pairs" ] && extra=$$(echo $${rest#*:} | tr , " "); \
	    log=$(2)/$$(echo "$${run}_$${pairs}$$extra" | tr -d " +" | tr = -).log; \
	    if [ $$pairs = 48 ]; then \
	        files="$(SIM_DEFINE) BENCH_NPAIRS=48 $(addprefix $(2)/rtl48/,$(notdir $(RTL)))"; \
	    else \
	        files="$(addprefix $(1)/,$(RTL))"; \
	    fi; \
	    $(SIMULATE) $(SIM_LIBRARY) $(STARTUP_CELLS) $$files $(STARTUP_MODELS) $(R13_BENCH) \
	        $(SIM_TOP) adrift_rec_tb +test=$$run $$extra $(5) > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	    elif grep -q "BENCH FAIL" $$log; then verdict=fail; \
	    else verdict=none; fi; \
	    line=$$(grep -E -m 1 "^BENCH FAIL|requests merged" $$log | cut -c1-160); \
	    if [ $$verdict = $(4) ]; then echo "PASS $$run at $$pairs pairs$${extra:+ $$extra}: $$verdict as expected; $$line"; \
	    else echo "FAIL $$run at $$pairs pairs$${extra:+ $$extra}: $$verdict, $(4) expected ($$log)"; fi' \
	    | tee $(2)/verdicts.txt
	@! grep -q '^FAIL' $(2)/verdicts.txt
	@test $$(grep -c '^PASS' $(2)/verdicts.txt) -eq $(words $(3))
endef

repairs-1.3: $(STARTUP_CELLS) $(R13_SOURCE)/design.json
	$(call r13_runs,$(R13_SOURCE),$(R13_RUNS_DIR),$(R13_PASS_JOBS),pass,)

# the timeout at 0xFFFF waits about four million cycles, some 15 minutes a run
repairs-1.3-long: $(STARTUP_CELLS) $(R13_SOURCE)/design.json
	$(call r13_runs,$(R13_SOURCE),$(R13_RUNS_DIR)/long,timeout_max:16 timeout_max:48,pass,)

repairs-on-1.2: $(STARTUP_CELLS) $(R12_SOURCE)/design.json $(R13_SOURCE)/design.json
	$(call r13_runs,$(R12_SOURCE),$(R13_RUNS_DIR)/release_1.2,$(R13_FAIL_JOBS),fail,+stall_rule_watch=0)

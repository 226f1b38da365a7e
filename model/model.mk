# Murphi models of the matching protocol and the match pipeline

MODEL_SOURCE_DIR ?= model
MODEL_BUILD_DIR ?= build/model
MODEL_THREADS ?= 8
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := protocol pipeline

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16

# a run over the time limit fails, because the models are sized to finish inside it
.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD_DIR)/$(name).log)

$(MODEL_BUILD_DIR)/%.c: $(MODEL_SOURCE_DIR)/%.m
	@mkdir -p $(MODEL_BUILD_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD_DIR)/%: $(MODEL_BUILD_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD_DIR)/%.log: $(MODEL_BUILD_DIR)/%
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1 || (tail -n 40 $@.partial; exit 1)
	mv $@.partial $@
	@grep -E "No error found|states, .* rules fired" $@

# the protocol model under the release 1.0 stall rule must end in a deadlock
.PHONY: model-release-1.0
model-release-1.0: $(MODEL_BUILD_DIR)/protocol_release_1_0.log

$(MODEL_BUILD_DIR)/protocol_release_1_0.m: $(MODEL_SOURCE_DIR)/protocol.m
	@mkdir -p $(MODEL_BUILD_DIR)
	sed -e 's/^\( *FEWER_GOES_ON_RULE:\) true;/\1 false;/' \
	    -e 's/^\( *LOW_RULE_RELEASE:\) 14;/\1 11;/' $< > $@
	grep -q "FEWER_GOES_ON_RULE: false;" $@
	grep -q "LOW_RULE_RELEASE: 11;" $@

$(MODEL_BUILD_DIR)/protocol_release_1_0.c: $(MODEL_BUILD_DIR)/protocol_release_1_0.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD_DIR)/protocol_release_1_0.log: $(MODEL_BUILD_DIR)/protocol_release_1_0
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1; test $$? -eq 1 || (tail -n 40 $@.partial; exit 1)
	grep -A 2 "error trace for the error" $@.partial | grep -q deadlock || (tail -n 40 $@.partial; exit 1)
	mv $@.partial $@
	@grep -E "deadlock|states, .* rules fired" $@

# under the release 1.2 rule below the threshold the protocol model must deadlock
.PHONY: model-release-1.2
model-release-1.2: $(MODEL_BUILD_DIR)/protocol_release_1_2.log

$(MODEL_BUILD_DIR)/protocol_release_1_2.m: $(MODEL_SOURCE_DIR)/protocol.m
	@mkdir -p $(MODEL_BUILD_DIR)
	sed 's/^\( *LOW_RULE_RELEASE:\) 14;/\1 12;/' $< > $@
	grep -q "LOW_RULE_RELEASE: 12;" $@

# one thread, so that the search is breadth first and the trace is a shortest one
$(MODEL_BUILD_DIR)/protocol_release_1_2.c: $(MODEL_BUILD_DIR)/protocol_release_1_2.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD_DIR)/protocol_release_1_2.log: $(MODEL_BUILD_DIR)/protocol_release_1_2
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1; test $$? -eq 1 || (tail -n 40 $@.partial; exit 1)
	grep -A 2 "error trace for the error" $@.partial | grep -q deadlock || (tail -n 40 $@.partial; exit 1)
	mv $@.partial $@
	@grep -E "deadlock|states, .* rules fired" $@

# ------------------------------------------------------------------
# Makefile  Murphi model checks of the maintenance ordering
# ------------------------------------------------------------------

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
CFLAGS  ?= -O2 -mcx16

RUNS := messages messages_liveness pipeline pipeline_progress pipeline_config pipeline_config_ops

# Refill request rules weaker than release 1.3's. The first must pass and the
# others must end in the counterexample named by EXPECT.
PASSING_RULES := pipeline_flush_only_restart
FAILING_RULES := pipeline_release_1_2_restart pipeline_release_1_2_old pipeline_flush_only_old

CASES := ../tests/cases/model

.PHONY: all rules cases clean $(RUNS) $(PASSING_RULES) $(FAILING_RULES)

all: $(RUNS)

rules: $(PASSING_RULES) $(FAILING_RULES)

# ------------------------------------------------------------------
# Model variants
# ------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: mmu_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_liveness.m: mmu_messages.m | $(BUILD)
	sed -e 's/^  CONFIG_BUDGET    : 1;/  CONFIG_BUDGET    : 0;/' \
	    -e 's/^  CHECK_LIVENESS      : false;/  CHECK_LIVENESS      : true;/' $< > $@
	grep -q '^  CHECK_LIVENESS      : true;' $@

$(BUILD)/pipeline.m: mmu_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_progress.m: mmu_pipeline.m | $(BUILD)
	sed -e 's/^  PROGRESS_BOUND          : 0;/  PROGRESS_BOUND          : 24;/' $< > $@
	grep -q '^  PROGRESS_BOUND          : 24;' $@

# Configuration writes, one per run. With two lookups on port 0 the run
# takes no maintenance operation, and with one it takes one.
CONFIG_LOOKUPS := CONFIG_WRITES=1 OPS=0
CONFIG_OPS     := CONFIG_WRITES=1 LOOKUPS=1

$(BUILD)/pipeline_config.m:              SETTINGS = $(CONFIG_LOOKUPS)
$(BUILD)/pipeline_config_ops.m:          SETTINGS = $(CONFIG_OPS)
$(BUILD)/pipeline_flush_only_restart.m:  SETTINGS = $(CONFIG_OPS) REFILL_RULE=FLUSH_ONLY CHECK_OLD_VALUES=false
$(BUILD)/pipeline_release_1_2_restart.m: SETTINGS = $(CONFIG_LOOKUPS) REFILL_RULE=RELEASE_1_2 CHECK_OLD_VALUES=false
$(BUILD)/pipeline_release_1_2_old.m:     SETTINGS = $(CONFIG_LOOKUPS) REFILL_RULE=RELEASE_1_2 CHECK_RESTART=false
$(BUILD)/pipeline_flush_only_old.m:      SETTINGS = $(CONFIG_LOOKUPS) REFILL_RULE=FLUSH_ONLY CHECK_RESTART=false

# Each NAME=VALUE replaces the value of one constant, which must exist
CONFIG_VARIANTS := pipeline_config pipeline_config_ops $(PASSING_RULES) $(FAILING_RULES)

$(CONFIG_VARIANTS:%=$(BUILD)/%.m): $(BUILD)/%.m: mmu_pipeline.m | $(BUILD)
	cp $< $@.tmp
	for setting in $(SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name *: $$value;" $@.tmp || { echo "$@: no constant $$name"; exit 1; }; \
	done
	mv $@.tmp $@

# ------------------------------------------------------------------
# Verifier build and run
# ------------------------------------------------------------------

# A failing run is checked with one thread, so that its counterexample is
# the shortest one and the same in every run.
VERIFIER_THREADS = $(THREADS)
$(FAILING_RULES:%=$(BUILD)/%.c): VERIFIER_THREADS = 1

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(VERIFIER_THREADS) --deadlock-detection off $< --output $@

$(BUILD)/%.bin: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A run that times out, crashes or reports an error fails the target.
$(RUNS) $(PASSING_RULES): %: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || (tail -n 40 $(BUILD)/$@.log; false)
	grep -q 'No error found' $(BUILD)/$@.log
	grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -n 1

# ------------------------------------------------------------------
# Runs that must fail
# ------------------------------------------------------------------

RESTART_ARRAY := invariant "array installs nothing restarted by a configuration write" failed
OLD_GRANT     := invariant "no refill made before a configuration write is granted after it" failed

pipeline_release_1_2_restart: EXPECT = $(RESTART_ARRAY)
pipeline_release_1_2_old:     EXPECT = $(OLD_GRANT)
pipeline_flush_only_old:      EXPECT = $(OLD_GRANT)

# The verifier exits with 1 on an error. A time-out, a crash, a pass or
# another error fails the target.
$(FAILING_RULES): %: $(BUILD)/%.bin
	status=0; timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -n 40 $(BUILD)/$@.log; echo "$@: exit status $$status, expected 1"; exit 1; }
	grep -q '^	1 error(s) found\.$$' $(BUILD)/$@.log
	grep -A2 '^The following is the error trace for the error:$$' $(BUILD)/$@.log | tail -n 1 | \
	  grep -qxF '	$(EXPECT)' || { echo '$@: expected $(EXPECT)'; exit 1; }
	sed -n '/^The following is the error trace/,/^End of the error trace/p' $(BUILD)/$@.log > $(BUILD)/$@.trace
	grep -c '^Rule "clock"' $(BUILD)/$@.trace | sed 's/^/	counterexample of $@: /; s/$$/ edges/'

# ------------------------------------------------------------------
# Test cases from the counterexamples
# ------------------------------------------------------------------

cases: $(FAILING_RULES)
	mkdir -p $(CASES)
	for run in $(FAILING_RULES); do \
	  python3 trace_case.py --run $$run --model $(BUILD)/$$run.m $(BUILD)/$$run.trace > $(CASES)/$$run.txt || exit 1; \
	done

clean:
	rm -rf $(BUILD)

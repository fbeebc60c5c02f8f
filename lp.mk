# ------------------------------------------------------------------
# lp.mk  Low-power revision of the 1.0 GHz grade
# ------------------------------------------------------------------

# The revision is the grade's stages run again with its own settings
# file, in a build folder of its own, and a threshold recovery between
# the routed repair and the final database. grade.mk and grade_checks.mk
# serve both, with GRADE naming the build.
LP           := 1ghz_lp
LP_MAKE       = $(MAKE) --no-print-directory GRADE=$(LP)
GRADE_DEF_DIGEST := eco/release-1.4.sha256

ifeq ($(GRADE),$(LP))
GRADE_SDC_DIR    := constraints/1ghz
GRADE_TITLE      := low-power revision
GRADE_FLOW_VARS  := FINISH_FROM=power STREAM_RVT=1 GRADE_BASE=flow/grade_1ghz.tcl
GRADE_LIMITS     := signoff/$(DESIGN)_1ghz.limits.toml
GRADE_PERIOD_FILE := flow/grade_1ghz.tcl

# The abstract covers the block on the RVT cells' implant layers too,
# which carry no routing
GRADE_IMPLANTS   := --implant RVTN --implant RVTP
GRADE_CHECKS_KEY := lp-checks
GRADE_OWN_CHECKS := grade-scan-shift grade-reset-check grade-routed-check-placed grade-routed-check-floorplan grade-slvt-share \
                    grade-cell-count grade-pin-order grade-check-views grade-spare-coverage lp-cell-reach lp-leakage \
                    grade-spare-leaves lp-spare-leaves check-release-1.4-def
endif

.PHONY: lp-synth lp-place lp-layout lp-views lp-checks lp-ci lp-design
.PHONY: lp-cell-reach lp-cell-reach-defect lp-leakage lp-leakage-defect lp-spare-leaves lp-spare-leaves-defect
.PHONY: check-release-1.4-def check-release-1.4-def-defect

lp-synth lp-place lp-layout lp-views lp-checks lp-ci lp-design:
	$(LP_MAKE) $(patsubst lp-%,grade-%,$@)

# A small copy of the revision's picture is the README's, committed
doc/layout_$(LP).png: $(BUILD)/$(LP)/finish/$(DESIGN).png
	$(SCALE_PICTURE) $< $@

# ------------------------------------------------------------------
# Own checks of the revision
# ------------------------------------------------------------------

LP_BUILD  := $(BUILD)/$(LP)
LP_FINAL  := $(LP_BUILD)/finish/$(DESIGN)
LP_CHECKS := $(LP_BUILD)/checks
LP_REACH  := REACH_FINAL=$(LP_FINAL) REACH_SDC=constraints/1ghz/func.sdc REACH_DIR=$(LP_CHECKS)/reach REACH_TABLE=$(REACH_TABLE) \
             REACH_SPARES=1

# Every logic cell keeps the slack of a one-spare fix at its distance
lp-cell-reach: $(REACH_TABLE)
	$(MAKE) --no-print-directory cell-reach $(LP_REACH)

lp-cell-reach-defect: $(REACH_TABLE)
	$(MAKE) --no-print-directory cell-reach-defect $(LP_REACH)

# Standard-cell leakage at SS against the grade's, by the same script
lp-leakage:
	$(MAKE) --no-print-directory leakage-check LEAK_BASE=$(GRADE_FINAL_1GHZ) LEAK_NEW=$(LP_FINAL)

lp-leakage-defect:
	$(MAKE) --no-print-directory leakage-check-defect LEAK_BASE=$(GRADE_FINAL_1GHZ) LEAK_NEW=$(LP_FINAL)

# Review finding E1 may not grow: no more clusters beyond the reach
# without an ungated clk leaf, and no farther worst one, than the grade's
GRADE_FINAL_1GHZ := $(BUILD)/1ghz/finish/$(DESIGN)

# $(call leaf_figures,DEF,LOG,SETTINGS) prints "worst beyond" of one DEF
leaf_figures = GRADE_SETTINGS=$(3) SPARE_PREFIX=$(SPARE_PREFIX) LEAF_LIMIT_UM=$(SPARE_REACH) DEF_FILE=$(1) \
    $(VIEWER) scripts/spare_leaves.tcl > $(2) 2>&1; \
    sed -n 's/^\(PASS\|FAIL\)   spares.ungated_leaf  *worst \([0-9.]*\) um .*, \([0-9]*\) of [0-9]* clusters beyond .*/\2 \3/p' $(2)

# $(call no_worse_leaves,BASE_FIGURES,NEW_FIGURES)
no_worse_leaves = set -- $(1) $(2); \
    if [ $$\# -ne 4 ]; then echo "FAIL   spares.ungated_leaf_growth: figures not read ($(1) / $(2))"; exit 1; fi; \
    if awk "BEGIN { exit !($$3 <= $$1 && $$4 <= $$2) }"; then \
        echo "PASS   spares.ungated_leaf_growth   worst $$3 um and $$4 clusters beyond, the grade's $$1 um and $$2"; \
    else \
        echo "FAIL   spares.ungated_leaf_growth   worst $$3 um and $$4 clusters beyond, over the grade's $$1 um and $$2"; exit 1; \
    fi

lp-spare-leaves:
	mkdir -p $(LP_CHECKS)
	@base="$$($(call leaf_figures,$(GRADE_FINAL_1GHZ).def,$(LP_CHECKS)/leaves_grade.log,flow/grade_1ghz.tcl))"; \
	new="$$($(call leaf_figures,$(LP_FINAL).def,$(LP_CHECKS)/leaves_lp.log,flow/grade_$(LP).tcl))"; \
	$(call no_worse_leaves,$$base,$$new)

# The grade's figures against a copy with one cluster fewer beyond
lp-spare-leaves-defect:
	mkdir -p $(LP_CHECKS)/defect
	@base="$$($(call leaf_figures,$(GRADE_FINAL_1GHZ).def,$(LP_CHECKS)/defect/leaves_grade.log,flow/grade_1ghz.tcl))"; \
	set -- $$base; fewer="$$1 $$(($$2 - 1))"; \
	! ($(call no_worse_leaves,$$fewer,$$base)) > $(LP_CHECKS)/defect/leaves.log 2>&1; \
	grep '^FAIL   spares.ungated_leaf_growth .* over the grade' $(LP_CHECKS)/defect/leaves.log
	@echo "lp-spare-leaves: a cluster more beyond the reach was found"

# ------------------------------------------------------------------
# Release 1.4's routed DEF
# ------------------------------------------------------------------

# The grade keeps building byte for byte beside the revision
check-release-1.4-def: $(GRADE_FINAL_1GHZ).def
	sha256sum --check $(GRADE_DEF_DIGEST)
	@echo "check-release-1.4-def: $(GRADE_FINAL_1GHZ).def is release 1.4's routed DEF"

check-release-1.4-def-defect: $(GRADE_FINAL_1GHZ).def
	mkdir -p $(LP_CHECKS)/check_release_1.4
	sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $< > $(LP_CHECKS)/check_release_1.4/$(notdir $<)
	! (cd $(LP_CHECKS)/check_release_1.4 && sed 's#$<#$(notdir $<)#' $(abspath $(GRADE_DEF_DIGEST)) | sha256sum --check)
	@echo "check-release-1.4-def: the changed DEF was found"

include power.mk

# ------------------------------------------------------------------
# Power estimate of a trial layout
# ------------------------------------------------------------------

# The logic power of a routed netlist at TT on the activity of a
# sign-off run, run 38's by default (the grade reads 5.636 mW here
# against 5.550 mW in sign-off)
ESTIMATE_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)_1ghz
ESTIMATE_FINAL   ?= $(LP_FINAL)

.PHONY: power-estimate
power-estimate:
	@test -f $(ESTIMATE_SIGNOFF)/activity/activity.tcl || { echo "FAIL   power_estimate: no activity in $(ESTIMATE_SIGNOFF)"; exit 1; }
	SIGNOFF_OUT=$(ESTIMATE_SIGNOFF) LIBERTY_DIR=$(LIBERTY_DIR) NETLIST_FILE=$(ESTIMATE_FINAL).v SPEF_FILE=$(ESTIMATE_FINAL).spef \
	    DESIGN=$(DESIGN) $(TIMER) -threads 4 scripts/power_estimate.tcl 2>&1 | grep -v '^Warning'

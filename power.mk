# ------------------------------------------------------------------
# power.mk  Leakage, power split and threshold census
# ------------------------------------------------------------------

# The grade's routed block is the base, its low-power revision the new
# block, and release 1.3's routed block a second reference
LEAK_BASE      ?= $(BUILD)/1ghz/finish/$(DESIGN)
LEAK_NEW       ?= $(BUILD)/1ghz_lp/finish/$(DESIGN)
LEAK_RELEASE   ?= $(BUILD)/eco3/layout/$(DESIGN)
LEAK_REDUCTION ?= 40
MEASURE_DIR    ?= $(BUILD)/measure

LEAKAGE_DIR    := $(MEASURE_DIR)/leakage
LEAKAGE_DEFECT := $(MEASURE_DIR)/defect/leakage

.PHONY: leakage-grade leakage-release-1.3 leakage-check leakage-check-defect
.PHONY: power-split power-split-defect vt-census

# ------------------------------------------------------------------
# Leakage at SS
# ------------------------------------------------------------------

# $(call measure_leakage,BLOCK,REPORT): BLOCK.v and BLOCK.spef to
# REPORT.rpt, with the run's log beside it
define measure_leakage
mkdir -p $(dir $(2))
rm -f $(2).rpt
NETLIST_FILE=$(1).v SPEF_FILE=$(1).spef REPORT_FILE=$(2).rpt $(TIMER) scripts/leakage.tcl > $(2).log 2>&1 \
    || { grep '^FAIL' $(2).log || tail -5 $(2).log; false; }
endef

leakage-grade:
	$(call measure_leakage,$(LEAK_BASE),$(LEAKAGE_DIR)/grade)
	grep -v '^LEAKAGE' $(LEAKAGE_DIR)/grade.rpt

leakage-release-1.3:
	$(call measure_leakage,$(LEAK_RELEASE),$(LEAKAGE_DIR)/release_1.3)
	grep -v '^LEAKAGE' $(LEAKAGE_DIR)/release_1.3.rpt

# Both blocks are measured again, so that the figures come from one
# script and one set of libraries
leakage-check:
	$(call measure_leakage,$(LEAK_NEW),$(LEAKAGE_DIR)/new)
	$(call measure_leakage,$(LEAK_BASE),$(LEAKAGE_DIR)/base)
	$(PYTHON) scripts/leakage_check.py --base $(LEAKAGE_DIR)/base.rpt --new $(LEAKAGE_DIR)/new.rpt \
	    --reduction $(LEAK_REDUCTION)

# The base against itself, a cell that no library holds and a missing
# SPEF must each fail
leakage-check-defect:
	rm -rf $(LEAKAGE_DEFECT)
	mkdir -p $(LEAKAGE_DEFECT)
	! NETLIST_FILE=$(LEAK_BASE).v SPEF_FILE=$(LEAKAGE_DEFECT)/missing.spef REPORT_FILE=$(LEAKAGE_DEFECT)/missing.rpt \
	    $(TIMER) scripts/leakage.tcl > $(LEAKAGE_DEFECT)/missing.log 2>&1
	grep '^FAIL   leakage: cannot read .*missing.spef' $(LEAKAGE_DEFECT)/missing.log
	sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_X /' $(LEAK_BASE).v > $(LEAKAGE_DEFECT)/unknown.v
	! cmp -s $(LEAK_BASE).v $(LEAKAGE_DEFECT)/unknown.v
	! NETLIST_FILE=$(LEAKAGE_DEFECT)/unknown.v SPEF_FILE=$(LEAK_BASE).spef REPORT_FILE=$(LEAKAGE_DEFECT)/unknown.rpt \
	    $(TIMER) scripts/leakage.tcl > $(LEAKAGE_DEFECT)/unknown.log 2>&1
	grep '^FAIL   leakage: cells without Liberty: 1, such as .*BUFx2_ASAP7_75t_X' $(LEAKAGE_DEFECT)/unknown.log
	$(call measure_leakage,$(LEAK_BASE),$(LEAKAGE_DEFECT)/base)
	! $(PYTHON) scripts/leakage_check.py --base $(LEAKAGE_DEFECT)/base.rpt --new $(LEAKAGE_DEFECT)/base.rpt \
	    --reduction $(LEAK_REDUCTION) > $(LEAKAGE_DEFECT)/self.log
	grep '^FAIL   leakage_check ' $(LEAKAGE_DEFECT)/self.log
	@echo "leakage-check-defect: the missing SPEF, the unknown cell and the base against itself failed"

# ------------------------------------------------------------------
# Power of a sign-off run
# ------------------------------------------------------------------

# By group, unit and clock gate, from a sign-off output folder and the
# routed netlist that its power run read
SIGNOFF_OUT    ?= $(BUILD)/signoff/$(DESIGN)_1ghz
POWER_NAME     ?= $(notdir $(SIGNOFF_OUT))
POWER_DIR      := $(MEASURE_DIR)/power_split

power-split:
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_split.py --signoff $(SIGNOFF_OUT) -o $(POWER_DIR)/$(POWER_NAME).rpt \
	    --gates $(POWER_DIR)/$(POWER_NAME)_gates.tsv
	grep -v '^POWER' $(POWER_DIR)/$(POWER_NAME).rpt

# A garbled line of the activity must fail
POWER_DEFECT   := $(MEASURE_DIR)/defect/power_split

power-split-defect:
	rm -rf $(POWER_DEFECT)
	mkdir -p $(POWER_DEFECT)/activity $(POWER_DEFECT)/power $(POWER_DEFECT)/layout
	ln -s $(abspath $(SIGNOFF_OUT))/report.json $(POWER_DEFECT)/report.json
	ln -s $(abspath $(SIGNOFF_OUT))/power/instances.tsv $(POWER_DEFECT)/power/instances.tsv
	ln -s $(abspath $(SIGNOFF_OUT))/layout/final.v $(POWER_DEFECT)/layout/final.v
	sed '100s/ {\([^ ]*\) / {\1, /' $(SIGNOFF_OUT)/activity/activity.tcl > $(POWER_DEFECT)/activity/activity.tcl
	! cmp -s $(SIGNOFF_OUT)/activity/activity.tcl $(POWER_DEFECT)/activity/activity.tcl
	! $(PYTHON) scripts/power_split.py --signoff $(POWER_DEFECT) -o $(POWER_DEFECT)/report.rpt > $(POWER_DEFECT)/run.log
	grep '^FAIL   power_split: cannot parse line 100 ' $(POWER_DEFECT)/run.log
	@echo "power-split-defect: the garbled activity line was found"

# ------------------------------------------------------------------
# Threshold types by stage and slack
# ------------------------------------------------------------------

# Cells of each type in the grade's stage DEFs, and the routed block's
# cells by their worst setup slack at SS
VT_NAME        ?= grade
VT_STAGES      ?= place=$(BUILD)/1ghz/place/placed.def cts=$(BUILD)/1ghz/cts/cts.def \
                  route=$(BUILD)/1ghz/route/route.def eco=$(BUILD)/1ghz/eco/eco.def finish=$(LEAK_BASE).def
VT_BLOCK       ?= $(LEAK_BASE)
VT_SDC         ?= constraints/1ghz/func.sdc
VT_DIR         := $(MEASURE_DIR)/vt_census

vt-census:
	mkdir -p $(VT_DIR)
	$(PYTHON) scripts/vt_census.py $(addprefix --stage ,$(VT_STAGES)) --spare-prefix $(SPARE_PREFIX) \
	    > $(VT_DIR)/$(VT_NAME)_stages.rpt || { cat $(VT_DIR)/$(VT_NAME)_stages.rpt; false; }
	grep -v '^VT ' $(VT_DIR)/$(VT_NAME)_stages.rpt
	rm -f $(VT_DIR)/$(VT_NAME)_slack.rpt
	NETLIST_FILE=$(VT_BLOCK).v SPEF_FILE=$(VT_BLOCK).spef SDC_FILE=$(VT_SDC) REPORT_FILE=$(VT_DIR)/$(VT_NAME)_slack.rpt \
	    $(TIMER) scripts/vt_slack.tcl > $(VT_DIR)/$(VT_NAME)_slack.log 2>&1 \
	    || { grep '^FAIL' $(VT_DIR)/$(VT_NAME)_slack.log || tail -5 $(VT_DIR)/$(VT_NAME)_slack.log; false; }
	grep -v '^VT ' $(VT_DIR)/$(VT_NAME)_slack.rpt

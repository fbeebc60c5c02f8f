# ------------------------------------------------------------------
# reach_rule.mk  Spare reach judged against each cell's own slack
# ------------------------------------------------------------------

REACH_FINAL     ?= build/1ghz/finish/capuchin_mmu
REACH_SDC       ?= constraints/1ghz/func.sdc
REACH_DIR       ?= build/reach_rule
REACH_TABLE     ?= $(REACH_DIR)/reach_table.txt
REACH_POSITIONS ?= $(REACH_DIR)/positions.txt
REACH_THREADS   ?= 4
REACH_SPARES    ?= 1

# The path's driver and load are RVT, the slowest type that a path of
# the revision holds, and the spares LVT
REACH_PATH_TYPE ?= R
REACH_LIBERTY   = $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
REACH_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: reach-table cell-reach cell-reach-defect

# ------------------------------------------------------------------
# Cost of one and two spares in series
# ------------------------------------------------------------------

# The table is removed first, so that a failed run leaves none behind
$(REACH_TABLE): scripts/spare_reach.tcl
	mkdir -p $(REACH_DIR)
	rm -f $@
	WORK_DIR=$(REACH_DIR)/table REACH_TABLE=$@ LIBERTY_FILE="$(REACH_LIBERTY)" PATH_TYPE=$(REACH_PATH_TYPE) \
	    $(TIMER) scripts/spare_reach.tcl 2>&1 \
	    | grep -v '^Warning' | tee $(REACH_DIR)/reach_table.log
	grep -q '^PASS   reach_table' $(REACH_DIR)/reach_table.log

reach-table: $(REACH_TABLE)

# ------------------------------------------------------------------
# Slack of every logic cell against the cost at its distance
# ------------------------------------------------------------------

# The routed database is read as it stands and never made here, so it
# is no prerequisite, and its positions are written again on every run
reach_positions = test -f $(REACH_FINAL).def || { echo "FAIL   cell_reach: no $(REACH_FINAL).def"; exit 1; }; \
                  mkdir -p $(REACH_DIR); \
                  $(PYTHON) scripts/spare_positions.py --prefix $(SPARE_PREFIX) $(addprefix --lef ,$(REACH_LEFS)) \
                      --def $(REACH_FINAL).def -o $(REACH_POSITIONS)

# $(call cell_reach,TABLE,POSITIONS,WORK_DIR)
cell_reach = NETLIST_FILE=$(REACH_FINAL).v SPEF_FILE=$(REACH_FINAL).spef SDC_FILE=$(REACH_SDC) REACH_TABLE=$(1) \
             POSITIONS_FILE=$(2) SPARE_PREFIX=$(SPARE_PREFIX) WORK_DIR=$(3) THREADS=$(REACH_THREADS) RULE_SPARES=$(REACH_SPARES) \
             $(TIMER) scripts/cell_reach.tcl

cell-reach: $(REACH_TABLE) scripts/cell_reach.tcl scripts/spare_positions.py
	@$(reach_positions)
	$(call cell_reach,$(REACH_TABLE),$(REACH_POSITIONS),$(REACH_DIR)) > $(REACH_DIR)/cell_reach.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(REACH_DIR)/cell_reach.log; exit $$status

# A table 200 ps dearer, and positions whose spares carry another
# prefix, must fail
cell-reach-defect: $(REACH_TABLE) scripts/cell_reach.tcl scripts/spare_positions.py
	@$(reach_positions)
	mkdir -p $(REACH_DIR)/defect
	awk '{ printf "%d %.1f %.1f\n", $$1, $$2 + 200, $$3 + 200 }' $(REACH_TABLE) > $(REACH_DIR)/defect/reach_table.txt
	! $(call cell_reach,$(REACH_DIR)/defect/reach_table.txt,$(REACH_POSITIONS),$(REACH_DIR)/defect/dear) \
	    > $(REACH_DIR)/defect/dear.log 2>&1
	grep '^FAIL   cell_reach: .* short of one spare' $(REACH_DIR)/defect/dear.log
	sed 's/^spare $(SPARE_PREFIX)/spare other_/' $(REACH_POSITIONS) > $(REACH_DIR)/defect/positions.txt
	! cmp -s $(REACH_POSITIONS) $(REACH_DIR)/defect/positions.txt
	! $(call cell_reach,$(REACH_TABLE),$(REACH_DIR)/defect/positions.txt,$(REACH_DIR)/defect/prefix) \
	    > $(REACH_DIR)/defect/prefix.log 2>&1
	grep '^FAIL   cell_reach: no spare named $(SPARE_PREFIX)' $(REACH_DIR)/defect/prefix.log
	@if [ "$(REACH_SPARES)" = 2 ]; then \
	    awk '{ printf "%d %.1f %.1f\n", $$1, $$2, $$3 + 200 }' $(REACH_TABLE) > $(REACH_DIR)/defect/reach_table_two.txt; \
	    ! $(call cell_reach,$(REACH_DIR)/defect/reach_table_two.txt,$(REACH_POSITIONS),$(REACH_DIR)/defect/two) \
	        > $(REACH_DIR)/defect/two.log 2>&1 || exit 1; \
	    grep '^FAIL   cell_reach_two: .* short of two spares' $(REACH_DIR)/defect/two.log || exit 1; \
	fi
	@echo "cell-reach: the dearer table and the unmatched spare prefix were found"

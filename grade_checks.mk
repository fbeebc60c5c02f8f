# ------------------------------------------------------------------
# grade_checks.mk  Own checks of the 1.0 GHz grade
# ------------------------------------------------------------------

# The checks judge the grade's routed database as it stands, so a check
# that runs the stages' rules holds that database old and never lays
# the grade out again
GRADE_CHECKS     := $(GRADE_BUILD)/checks
GRADE_VIEWS      := $(GRADE_BUILD)/views
GRADE_GDS        := $(GRADE_BUILD)/gds/$(DESIGN).gds
GRADE_FLOORPLAN  := $(GRADE_BUILD)/floorplan/floorplan.def
GRADE_STITCH     := $(GRADE_BUILD)/scan_stitch/scan_stitch.log
GRADE_UNITS      := $(GRADE_BUILD)/synth/units.rpt
GRADE_LIMITS     ?= signoff/$(DESIGN)_$(GRADE).limits.toml
GRADE_AS_BUILT   := -o $(GRADE_FINAL).odb
GRADE_PERIOD_FILE ?= $(GRADE_SETTINGS_FILE)
GRADE_IMPLANTS   ?=
GRADE_PERIOD_PS  := $(shell sed -n 's/^set  *clock_period_ps  *\([0-9][0-9]*\) *$$/\1/p' $(GRADE_PERIOD_FILE))
GRADE_ENV        := GRADE_SETTINGS=$(GRADE_SETTINGS_FILE)
GRADE_CELLS      := $(PYTHON) scripts/grade_cells.py --settings $(SETTINGS) --settings $(GRADE_SETTINGS_FILE) \
                    --limits $(GRADE_LIMITS) --spare-prefix $(SPARE_PREFIX)

.PHONY: grade-checks grade-scan-shift grade-reset-check grade-routed-check-placed grade-routed-check-floorplan grade-check-views
.PHONY: grade-slvt-share grade-slvt-share-defect grade-cell-count grade-cell-count-defect grade-pin-order grade-pin-order-defect
.PHONY: grade-spare-coverage grade-spare-reach grade-spare-leaves grade-spare-leaves-defect

# ------------------------------------------------------------------
# Scan and reset
# ------------------------------------------------------------------

# The grade's spare flip-flops stand outside its chains, tied off
grade-scan-shift:
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(GRADE_FINAL).v STITCH_LOG=$(GRADE_STITCH) \
	    SCAN_DIR=$(GRADE_CHECKS)/scan_shift SCAN_SPARES=$(SPARE_PREFIX)

grade-reset-check: $(FIX_DESIGN)
	$(MAKE) --no-print-directory reset-check RESET_RTL_LIST=$(FIX_BUILD)/rtl/files.f CHECK_NETLIST=$(GRADE_FINAL).v \
	    RESET_DIR=$(GRADE_CHECKS)/reset_check

# ------------------------------------------------------------------
# Placement and floorplan
# ------------------------------------------------------------------

# The routed DEF against the placement, floorplan and scan rules under
# the grade's settings (grade-check-placed and grade-check-floorplan
# check its placed DEF)
grade-routed-check-placed:
	$(GRADE_ENV) PLACED_DEF=$(GRADE_FINAL).def $(VIEWER) scripts/check_placed.tcl

grade-routed-check-floorplan:
	$(GRADE_ENV) FLOORPLAN_DEF=$(GRADE_FLOORPLAN) PLACED_DEF=$(GRADE_FINAL).def SPARE_PREFIX=$(SPARE_PREFIX) \
	    $(VIEWER) scripts/check_floorplan.tcl

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

grade-slvt-share:
	$(GRADE_CELLS) --def $(GRADE_FINAL).def --check slvt_share

# Every logic cell of the routed DEF made SLVT must fail
grade-slvt-share-defect:
	mkdir -p $(GRADE_CHECKS)/defect
	sed '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(GRADE_FINAL).def > $(GRADE_CHECKS)/defect/slvt.def
	! cmp -s $(GRADE_FINAL).def $(GRADE_CHECKS)/defect/slvt.def
	! $(GRADE_CELLS) --def $(GRADE_CHECKS)/defect/slvt.def --check slvt_share > $(GRADE_CHECKS)/defect/slvt.log 2>&1
	grep '^FAIL   slvt_share ' $(GRADE_CHECKS)/defect/slvt.log
	@echo "grade-slvt-share: the routed DEF with SLVT logic cells was found"

# The synthesis report and the routed netlist are both counted
grade-cell-count:
	@status=0; \
	$(GRADE_CELLS) --units $(GRADE_UNITS) --check cell_count || status=1; \
	$(GRADE_CELLS) --netlist $(GRADE_FINAL).v --check cell_count || status=1; \
	exit $$status

# A synthesis report with 60,000 more cells in the ERAT must fail the
# limit, and one with a line the script cannot read must fail too
grade-cell-count-defect:
	mkdir -p $(GRADE_CHECKS)/defect
	awk '$$1 ~ /^(u_erat|total|vt_L)$$/ { $$2 += 60000 } { print }' $(GRADE_UNITS) > $(GRADE_CHECKS)/defect/units_large.rpt
	! $(GRADE_CELLS) --units $(GRADE_CHECKS)/defect/units_large.rpt --check cell_count > $(GRADE_CHECKS)/defect/units_large.log 2>&1
	grep '^FAIL   cell_count ' $(GRADE_CHECKS)/defect/units_large.log
	sed 's/^u_erat  */u_erat cells /' $(GRADE_UNITS) > $(GRADE_CHECKS)/defect/units_unread.rpt
	! cmp -s $(GRADE_UNITS) $(GRADE_CHECKS)/defect/units_unread.rpt
	! $(GRADE_CELLS) --units $(GRADE_CHECKS)/defect/units_unread.rpt --check cell_count > $(GRADE_CHECKS)/defect/units_unread.log 2>&1
	grep '^FAIL   grade_cells: cannot parse line ' $(GRADE_CHECKS)/defect/units_unread.log
	@echo "grade-cell-count: the oversized and the unreadable synthesis reports were found"

# ------------------------------------------------------------------
# Pins and abstract against release 1.0
# ------------------------------------------------------------------

# A pin order against release 1.0's committed one:
# $(call same_pin_order,PIN_ORDER_FILE,DIFF_FILE)
same_pin_order = mkdir -p $(dir $(2)); \
    if diff $(PIN_ORDER) $(1) > $(2) 2>&1; then \
        echo "PASS   pin_order: $(1) equals $(PIN_ORDER), $$(grep -c '^[a-z]*  *[0-9]' $(PIN_ORDER)) ports"; \
    else \
        echo "FAIL   pin_order: $(1) differs from $(PIN_ORDER), $$(grep -c '^[<>]' $(2)) lines, first $$(grep -m1 '^[<>]' $(2))"; false; \
    fi

grade-pin-order: $(VIEWS)/$(DESIGN).lef
	$(GRADE_MAKE) $(GRADE_AS_BUILT) $(GRADE_VIEWS)/pin_order.txt $(GRADE_VIEWS)/$(DESIGN).lef
	@status=0; \
	$(call same_pin_order,$(GRADE_VIEWS)/pin_order.txt,$(GRADE_CHECKS)/pin_order.diff) || status=1; \
	$(PYTHON) scripts/compare_abstracts.py $(GRADE_IMPLANTS) $(VIEWS)/$(DESIGN).lef $(GRADE_VIEWS)/$(DESIGN).lef || status=1; \
	exit $$status

# A pin order with the first two west pins swapped, and an abstract with
# an added M7 obstruction, must fail
grade-pin-order-defect: $(VIEWS)/$(DESIGN).lef
	mkdir -p $(GRADE_CHECKS)/defect
	sed -e 's/^\(west  *1  *\)ls0_req_valid /\1ls0_req_ready /' -e 's/^\(west  *2  *\)ls0_req_ready /\1ls0_req_valid /' \
	    $(GRADE_VIEWS)/pin_order.txt > $(GRADE_CHECKS)/defect/pin_order.txt
	! cmp -s $(GRADE_VIEWS)/pin_order.txt $(GRADE_CHECKS)/defect/pin_order.txt
	! ($(call same_pin_order,$(GRADE_CHECKS)/defect/pin_order.txt,$(GRADE_CHECKS)/defect/pin_order.diff)) \
	    > $(GRADE_CHECKS)/defect/pin_order.log 2>&1
	grep '^FAIL   pin_order: .* 4 lines, first < west       1  ls0_req_valid ' $(GRADE_CHECKS)/defect/pin_order.log
	sed '0,/^    LAYER M7 ;$$/s//&\n        RECT 1.000 1.000 2.000 2.000 ;/' $(GRADE_VIEWS)/$(DESIGN).lef > $(GRADE_CHECKS)/defect/$(DESIGN).lef
	! $(PYTHON) scripts/compare_abstracts.py $(VIEWS)/$(DESIGN).lef $(GRADE_CHECKS)/defect/$(DESIGN).lef \
	    > $(GRADE_CHECKS)/defect/abstract.log 2>&1
	grep '^FAIL   obstructions' $(GRADE_CHECKS)/defect/abstract.log
	@echo "grade-pin-order: the swapped pins and the added obstruction were found"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The views' checks under the grade's settings, whose period the model
# check must have used
grade-check-views:
	mkdir -p $(GRADE_CHECKS)
	@test -n "$(GRADE_PERIOD_PS)" || { echo "grade-check-views: no clock_period_ps in $(GRADE_PERIOD_FILE)"; exit 1; }
	@{ $(GRADE_MAKE) $(GRADE_AS_BUILT) check-views FINAL=$(GRADE_FINAL) GDS=$(GRADE_GDS) VIEWS=$(GRADE_VIEWS) \
	       SLACK_DIR=$(GRADE_VIEWS)/slack 2>&1; echo $$? > $(GRADE_CHECKS)/views.status; } | tee $(GRADE_CHECKS)/views.log
	@test "$$(grep -c '^       clocks clk $(GRADE_PERIOD_PS) ps, aclk ' $(GRADE_CHECKS)/views.log)" -eq 2 || \
	    { echo "grade-check-views: the model check did not time both modes at $(GRADE_PERIOD_PS) ps"; exit 1; }
	@test "$$(cat $(GRADE_CHECKS)/views.status)" -eq 0

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# The reach is what the grade's worst path can spend, so the margin is
# the grade's setup slack at SS in sign-off, and the check cannot run
# without it. The reach is the spare plan's unless set.
GRADE_MARGIN_PS ?= $(shell awk -F, '$$1 == "$(DESIGN)_$(GRADE)" && $$2 == "setup_slack_ns" { printf "%.1f", 1000 * $$3 }' runs/signoff.csv)
GRADE_REACH     ?= $(SPARE_REACH)

grade-spare-coverage:
	$(SPARE_FIT) --def $(GRADE_FINAL).def --coverage --max-distance $(GRADE_REACH)

grade-spare-reach:
	@test -n "$(GRADE_MARGIN_PS)" || { echo "grade-spare-reach: GRADE_MARGIN_PS, the setup slack at SS in sign-off, is not set"; exit 1; }
	mkdir -p $(GRADE_CHECKS)/spare
	$(MAKE) --no-print-directory spare-reach SPARE_MARGIN_PS=$(GRADE_MARGIN_PS) SPARE_REACH=$(GRADE_REACH) \
	    SPARE_BUILD=$(GRADE_CHECKS)/spare

# Review finding E1: the ungated clk leaf nearest each cluster's spare
# flip-flop on the routed DEF, within the spare reach
SPARE_LEAVES = $(GRADE_ENV) SPARE_PREFIX=$(2) LEAF_LIMIT_UM=$(3) DEF_FILE=$(1) $(VIEWER) scripts/spare_leaves.tcl

grade-spare-leaves:
	mkdir -p $(GRADE_CHECKS)
	$(call SPARE_LEAVES,$(GRADE_FINAL).def,$(SPARE_PREFIX),$(GRADE_REACH)) > $(GRADE_CHECKS)/spare_leaves.log 2>&1; \
	    status=$$?; grep -E '^(Clock|Nearest|PASS|FAIL)' $(GRADE_CHECKS)/spare_leaves.log; exit $$status

# A limit of 1 um, and a prefix that names no spare, must fail
grade-spare-leaves-defect:
	mkdir -p $(GRADE_CHECKS)/defect
	! $(call SPARE_LEAVES,$(GRADE_FINAL).def,$(SPARE_PREFIX),1) > $(GRADE_CHECKS)/defect/spare_leaves_near.log 2>&1
	grep '^FAIL   spares.ungated_leaf  *worst .* beyond 1 um' $(GRADE_CHECKS)/defect/spare_leaves_near.log
	! $(call SPARE_LEAVES,$(GRADE_FINAL).def,nospare_,$(GRADE_REACH)) > $(GRADE_CHECKS)/defect/spare_leaves_prefix.log 2>&1
	grep '^FAIL   spares.ungated_leaf  *no spare flip-flop' $(GRADE_CHECKS)/defect/spare_leaves_prefix.log
	@echo "grade-spare-leaves: the 1 um limit and the wrong prefix were found"

# ------------------------------------------------------------------
# All own checks of the grade
# ------------------------------------------------------------------

GRADE_OWN_CHECKS ?= grade-scan-shift grade-reset-check grade-routed-check-placed grade-routed-check-floorplan grade-slvt-share \
                    grade-cell-count grade-pin-order grade-check-views grade-spare-coverage grade-spare-reach \
                    grade-spare-leaves

# Checks that fail on the grade and stand as open rows of the pending
# list, keyed grade-checks:TARGET in signoff/pending with their figures
# and causes. They still run and print their figures; a listed miss does
# not fail the target, and one that passes is reported, so that its row
# can be removed.
GRADE_CHECKS_KEY    ?= grade-checks
GRADE_LISTED_MISSES := $(shell sed -n 's/^$(GRADE_CHECKS_KEY):\([a-z0-9-]*\) .*/\1/p' signoff/pending 2>/dev/null)

grade-checks:
	@failed=""; missed=""; cleared=""; for check in $(GRADE_OWN_CHECKS); do \
	    if $(MAKE) -j3 $$check; then \
	        case " $(GRADE_LISTED_MISSES) " in *" $$check "*) cleared="$$cleared $$check";; esac; \
	    else \
	        case " $(GRADE_LISTED_MISSES) " in *" $$check "*) missed="$$missed $$check";; *) failed="$$failed $$check";; esac; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "listed misses of the $(GRADE_TITLE) (signoff/pending):$$missed"; fi; \
	if [ -n "$$cleared" ]; then echo "listed misses that now pass, whose rows can be removed from signoff/pending:$$cleared"; fi; \
	if [ -n "$$failed" ]; then echo "own checks of the $(GRADE_TITLE) failed:$$failed"; exit 1; fi; \
	echo "own checks of the $(GRADE_TITLE) passed, but for the listed misses: $(filter-out $(GRADE_LISTED_MISSES),$(GRADE_OWN_CHECKS))"

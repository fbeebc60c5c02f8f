# ------------------------------------------------------------------
# grade.mk  The 1.0 GHz speed grade of release 1.3
# ------------------------------------------------------------------

# The grade is a new implementation of release 1.3's RTL (release 1.0's
# sources with the patches of releases 1.1 and 1.3, the copy that
# make fix-sources writes) by the block's own stages, in a build folder
# of its own, with its own constraints and the settings that differ.
GRADE          ?= 1ghz
GRADE_BUILD    := $(BUILD)/$(GRADE)
GRADE_SDC_DIR  ?= constraints/$(GRADE)
GRADE_SETTINGS_FILE := flow/grade_$(GRADE).tcl
GRADE_FINAL    := $(GRADE_BUILD)/finish/$(DESIGN)
GRADE_DESIGN   := $(GRADE_BUILD)/design.json

# The stages above, run again for the grade
# The spares of specification 8.12 go in ahead of the legal placement.
GRADE_TITLE     ?= 1.0 GHz grade
GRADE_FLOW_VARS ?=
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SDC_DIR=$(GRADE_SDC_DIR) \
             SYNTH_RTL=$(FIX_BUILD)/rtl/files.f GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) PLACE_FROM=spare_place $(GRADE_FLOW_VARS)

# Release 1.2's spare clusters, the same names, kinds and ties, placed
# after scan stitching and before the legal placement, so that the
# legal placement, the tree and the router work around them. Its rule
# is defined for every build folder and used where PLACE_FROM names it.
$(eval $(call stage,spare_place,$(BUILD)/scan_stitch/scan_stitch.odb $(SPARE_PLAN),CHECKPOINT=$(BUILD)/scan_stitch/scan_stitch.odb SPARE_PLAN=$(SPARE_PLAN)))

.PHONY: grade-synth grade-place grade-cts grade-route grade-layout grade-views grade-design

# The design description of the grade: release 1.3's, with the grade's
# clock periods, so that the bench runs at the grade's period
$(GRADE_DESIGN): $(FIX_DESIGN) scripts/grade_design.py
	mkdir -p $(GRADE_BUILD)
	$(PYTHON) scripts/grade_design.py --design $(FIX_DESIGN) --clock clk=1.000 --clock aclk=2.000 \
	    --flow-sdc $(GRADE_SDC_DIR)/func.sdc --flow-sdc $(GRADE_SDC_DIR)/shift.sdc -o $@

grade-design: $(GRADE_DESIGN)

grade-synth: $(FIX_DESIGN)
	$(GRADE_MAKE) synth

grade-place: $(FIX_DESIGN)
	$(GRADE_MAKE) place

grade-cts: $(FIX_DESIGN)
	$(GRADE_MAKE) cts

grade-route: $(FIX_DESIGN)
	$(GRADE_MAKE) route

grade-layout: $(FIX_DESIGN) $(GRADE_DESIGN)
	$(GRADE_MAKE) layout

grade-views: grade-layout
	$(GRADE_MAKE) views

# A small copy of the grade's picture is the README's second, committed
doc/layout_1ghz.png: $(GRADE_FINAL).png
	$(SCALE_PICTURE) $< $@

# ------------------------------------------------------------------
# Continuous integration of the grade
# ------------------------------------------------------------------

.PHONY: grade-ci grade-check-placed grade-check-floorplan grade-equivalence grade-early

grade-check-placed: grade-place
	$(GRADE_MAKE) check-placed

grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan SPARE_PREFIX=$(SPARE_PREFIX)

# The grade's last netlist, after placement, against release 1.3's RTL
grade-equivalence: grade-place
	$(GRADE_MAKE) equivalence

grade-early: grade-place $(GRADE_DESIGN)
	$(SIGNOFF) run signoff/$(DESIGN)_$(GRADE).toml --early $(GRADE_BUILD)/place/placed.def --out $(BUILD)/signoff/ci_$(GRADE)

# The grade's flow through placement with its checks, the equivalence
# of its placed netlist and its early sign-off, one after the other, as
# the last step of make ci.
grade-ci:
	$(MAKE) --no-print-directory grade-place grade-design
	$(MAKE) --no-print-directory grade-check-placed
	$(MAKE) --no-print-directory grade-check-floorplan
	$(MAKE) --no-print-directory grade-equivalence
	$(MAKE) --no-print-directory grade-early
	@echo "grade-ci: placement, its checks, equivalence and early sign-off of the $(GRADE_TITLE) passed"

include grade_checks.mk

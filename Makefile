# ------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of the block
# ------------------------------------------------------------------

# The kit's platform files lie under the open flow's folder
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

DESIGN     := capuchin_mmu
THREADS    ?= 8
BUILD      := build
SETTINGS   := flow/settings.tcl

# A speed grade builds the stages below in a build folder of its own,
# from its own RTL list, constraints folder and settings file, which
# flow/settings.tcl's values are overridden by (grade.mk)
# Cost of a spare fix by distance, which a low-power build's threshold
# recovery keeps on each cell's paths (reach_rule.mk makes it)
REACH_DIR      ?= build/reach
REACH_TABLE    ?= $(REACH_DIR)/reach_table.txt

SYNTH_RTL      ?= rtl/files.f
SDC_DIR        ?= constraints
GRADE_SETTINGS ?=
export GRADE_SETTINGS
RTL        := $(shell cat $(SYNTH_RTL))
FUNC_SDC   := $(SDC_DIR)/func.sdc

SYNTH_DIR  := $(BUILD)/synth
NETLIST    := $(SYNTH_DIR)/$(DESIGN).v
PLACED_DEF := $(BUILD)/place/placed.def
REPAIR_SDC := $(SDC_DIR)/flow.sdc
FINAL      := $(BUILD)/finish/$(DESIGN)
RELEASE    := $(BUILD)/finish/$(DESIGN)
GDS        := $(BUILD)/gds/$(DESIGN).gds

LAYOUT_ENV  = THREADS=$(THREADS) SDC_FILE=$(FUNC_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS))

# From the clock tree on, repairs see both corners and the scan shift paths
TREE_ENV    = SDC_FILE=$(REPAIR_SDC) CORNERS="slow fast"

.PHONY: synth floorplan place cts route eco gds layout check-floorplan check-floorplan-defect early equivalence sim model signoff ci clean

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(shell cat $(SYNTH_RTL) 2>/dev/null) $(SYNTH_RTL) $(FUNC_SDC) $(SETTINGS) $(GRADE_SETTINGS) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	RTL_FILES=$(SYNTH_RTL) SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS)) \
	    $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	cat $(SYNTH_DIR)/units.rpt

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

# Each stage reads the checkpoint of the one before and writes its own
# .odb for the next stage and a .def for the checks and pictures
define stage
$(BUILD)/$(1)/$(1).odb: $(2) flow/$(1).tcl flow/load.tcl $(SETTINGS) $(GRADE_SETTINGS) $(GRADE_BASE) $(FUNC_SDC) $(LAYOUT_HOOK)
	mkdir -p $(BUILD)/$(1)
	$(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$(1) $(3) \
	    $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(1).log; false)
endef

$(eval $(call stage,floorplan,$(NETLIST),NETLIST=$(NETLIST)))
$(eval $(call stage,scan_swap,$(BUILD)/floorplan/floorplan.odb,CHECKPOINT=$(BUILD)/floorplan/floorplan.odb))
$(eval $(call stage,global_place,$(BUILD)/scan_swap/scan_swap.odb,CHECKPOINT=$(BUILD)/scan_swap/scan_swap.odb))
$(eval $(call stage,scan_stitch,$(BUILD)/global_place/global_place.odb,CHECKPOINT=$(BUILD)/global_place/global_place.odb))

# A speed grade puts its spare cells in ahead of the legal placement
PLACE_FROM ?= scan_stitch

$(BUILD)/place/placed.odb: $(BUILD)/$(PLACE_FROM)/$(PLACE_FROM).odb flow/place.tcl flow/load.tcl $(SETTINGS) $(GRADE_SETTINGS) $(GRADE_BASE) $(FUNC_SDC) $(LAYOUT_HOOK)
	mkdir -p $(BUILD)/place
	$(LAYOUT_ENV) STAGE_DIR=$(BUILD)/place CHECKPOINT=$< \
	    $(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -20 $(BUILD)/place/place.log; false)

$(BUILD)/place/%.figures: $(BUILD)/place/placed.odb flow/report.tcl $(SDC_DIR)/%.sdc
	$(LAYOUT_ENV) STAGE_DIR=$(BUILD)/place CHECKPOINT=$< MODE=$* SDC_FILE=$(SDC_DIR)/$*.sdc \
	    $(LAYOUT) flow/report.tcl > $(BUILD)/place/report_$*.log 2>&1 || (tail -20 $(BUILD)/place/report_$*.log; false)

$(BUILD)/%.def: $(BUILD)/%.odb ;

# A stage's DEF is written beside its database and read by the checks, so
# make must never delete it as an intermediate of a picture (it did so
# when make ci ran its parts side by side)
.PRECIOUS: $(BUILD)/%.def

$(BUILD)/place/placed.v: $(BUILD)/place/placed.odb ;

$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) $(VIEWER) flow/picture.tcl > $(basename $@)_picture.log 2>&1

floorplan: $(BUILD)/floorplan/floorplan.odb $(BUILD)/floorplan/floorplan.png

place: $(BUILD)/place/placed.odb $(BUILD)/place/func.figures $(BUILD)/place/shift.figures $(BUILD)/place/placed.png
	cat $(BUILD)/place/func.figures $(BUILD)/place/shift.figures

# ------------------------------------------------------------------
# Clock tree, routing and repair on the routed design
# ------------------------------------------------------------------

$(eval $(call stage,cts,$(BUILD)/place/placed.odb $(REPAIR_SDC),CHECKPOINT=$(BUILD)/place/placed.odb $(TREE_ENV)))
$(eval $(call stage,route,$(BUILD)/cts/cts.odb $(REPAIR_SDC),CHECKPOINT=$(BUILD)/cts/cts.odb $(TREE_ENV)))
$(eval $(call stage,eco,$(BUILD)/route/route.odb $(REPAIR_SDC),CHECKPOINT=$(BUILD)/route/route.odb $(TREE_ENV)))

# A low-power build recovers thresholds between the repair and the
# final database, keeping each cell's spare margin (CELL_MARGINS)
FINISH_FROM ?= eco
CELL_MARGINS = $(BUILD)/power/margins.txt

$(CELL_MARGINS): $(BUILD)/eco/eco.odb $(REACH_TABLE) scripts/cell_margins.py scripts/spare_fit.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_margins.py --def $(BUILD)/eco/eco.def $(addprefix --lef ,$(STREAM_LEFS)) \
	    --prefix $(SPARE_PREFIX) --table $(REACH_TABLE) -o $@

$(eval $(call stage,power,$(BUILD)/eco/eco.odb $(CELL_MARGINS) $(REPAIR_SDC),CHECKPOINT=$(BUILD)/eco/eco.odb CELL_MARGINS=$(CELL_MARGINS) $(TREE_ENV)))

$(RELEASE).odb: $(BUILD)/$(FINISH_FROM)/$(FINISH_FROM).odb flow/finish.tcl flow/load.tcl $(SETTINGS) $(GRADE_SETTINGS) $(GRADE_BASE) $(FUNC_SDC) $(REPAIR_SDC) $(LAYOUT_HOOK)
	mkdir -p $(BUILD)/finish
	$(LAYOUT_ENV) STAGE_DIR=$(BUILD)/finish CHECKPOINT=$< $(TREE_ENV) \
	    $(LAYOUT) flow/finish.tcl > $(BUILD)/finish/finish.log 2>&1 || (tail -20 $(BUILD)/finish/finish.log; false)

$(RELEASE).def $(RELEASE).v: $(RELEASE).odb ;

# Figures of each mode at both corners, on estimated wires behind the
# tree and on extracted ones once routed
$(BUILD)/cts/%.figures: $(BUILD)/cts/cts.odb flow/report.tcl $(SDC_DIR)/%.sdc
	$(LAYOUT_ENV) STAGE_DIR=$(BUILD)/cts CHECKPOINT=$< MODE=$* SDC_FILE=$(SDC_DIR)/$*.sdc CORNERS="slow fast" AFTER_TREE=1 \
	    $(LAYOUT) flow/report.tcl > $(BUILD)/cts/report_$*.log 2>&1 || (tail -20 $(BUILD)/cts/report_$*.log; false)

$(BUILD)/route/%.figures: $(BUILD)/route/route.odb flow/report.tcl $(SDC_DIR)/%.sdc
	$(LAYOUT_ENV) STAGE_DIR=$(BUILD)/route CHECKPOINT=$< MODE=$* SDC_FILE=$(SDC_DIR)/$*.sdc CORNERS="slow fast" AFTER_TREE=1 ROUTED=1 \
	    $(LAYOUT) flow/report.tcl > $(BUILD)/route/report_$*.log 2>&1 || (tail -20 $(BUILD)/route/report_$*.log; false)

$(BUILD)/finish/%.figures: $(FINAL).odb flow/report.tcl $(SDC_DIR)/%.sdc
	$(LAYOUT_ENV) STAGE_DIR=$(BUILD)/finish CHECKPOINT=$< MODE=$* SDC_FILE=$(SDC_DIR)/$*.sdc CORNERS="slow fast" AFTER_TREE=1 ROUTED=1 \
	    $(LAYOUT) flow/report.tcl > $(BUILD)/finish/report_$*.log 2>&1 || (tail -20 $(BUILD)/finish/report_$*.log; false)

cts: $(BUILD)/cts/cts.odb $(BUILD)/cts/func.figures $(BUILD)/cts/shift.figures
	cat $(BUILD)/cts/func.figures $(BUILD)/cts/shift.figures

route: $(BUILD)/route/route.odb $(BUILD)/route/func.figures $(BUILD)/route/shift.figures
	cat $(BUILD)/route/func.figures $(BUILD)/route/shift.figures

eco: $(FINAL).odb $(BUILD)/finish/func.figures $(BUILD)/finish/shift.figures
	cat $(BUILD)/finish/func.figures $(BUILD)/finish/shift.figures

# ------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------

# The macros are abstracts in the kit, with no layout of their own
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
STREAM_TECH   = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
STREAM_CELLS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
EMPTY_LAYOUTS = fakeram_256x128|fakeregfile_32x46

# A build with RVT cells streams their layouts too
STREAM_RVT   ?=
STREAM_LEFS  += $(if $(STREAM_RVT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef)
STREAM_CELLS += $(if $(STREAM_RVT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds)

# $(call stream,DEF,GDS)
define stream
mkdir -p $(dir $(2))
$(STREAM) -rd def_file=$(1) -rd top_cell=$(DESIGN) -rd tech_file=$(STREAM_TECH) \
    -rd lef_files="$(strip $(STREAM_LEFS))" -rd gds_files="$(strip $(STREAM_CELLS))" \
    -rd allow_empty="$(EMPTY_LAYOUTS)" -rd out_file=$(2) -r flow/gds.py \
    > $(dir $(2))gds.log 2>&1 || (tail -20 $(dir $(2))gds.log; false)
endef

$(BUILD)/gds/$(DESIGN).gds: $(RELEASE).def flow/gds.py
	$(call stream,$(RELEASE).def,$@)

gds: $(GDS)

layout: cts route eco gds $(FINAL).png


# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

.PHONY: views pin-order check-views check-views-defects

VIEWS         := $(BUILD)/views
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := func shift
PIN_ORDER     := doc/pin_order.txt

# One timing model for each mode and corner, named MODE_CORNER
MODEL_RUNS    := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
MODELS        := $(foreach run,$(MODEL_RUNS),$(VIEWS)/$(DESIGN)_$(run).lib)

# The kit's extraction rules hold a single RC corner, so the block has
# one extraction. The slow (maximum RC) and fast (minimum RC) views are
# two copies of it, not two extracted corners.
SPEF_CORNERS  := slow fast
SPEF_VIEWS    := $(foreach corner,$(SPEF_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

VIEW_FILES    := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(MODELS) $(SPEF_VIEWS) \
                 $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
                 $(VIEWS)/pin_order.txt

# Each view is written in a session of its own, with one corner loaded
# $(call view_session,VARIABLES)
define view_session
mkdir -p $(VIEWS)
THREADS=$(THREADS) CHECKPOINT=$(FINAL).odb SPEF_FILE=$(FINAL).spef VIEW_FILE=$@ VIEW_HOOK=$(VIEW_HOOK) $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS)) $(1) \
    $(LAYOUT) flow/views.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
endef

$(RELEASE).spef: $(RELEASE).odb ;

$(VIEWS)/$(DESIGN).lef: $(FINAL).odb flow/views.tcl $(SETTINGS)
	$(call view_session,VIEW=abstract)

# The models are written from a copy of each mode's constraints without
# input drivers, because a model would count the clock port's driver
# into every arc
$(VIEWS)/%_model.sdc: $(SDC_DIR)/%.sdc
	mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# $(call model_rule,MODE,CORNER)
define model_rule
$(VIEWS)/$(DESIGN)_$(1)_$(2).lib: $(FINAL).odb $(FINAL).spef flow/views.tcl $(SETTINGS) $(VIEWS)/$(1)_model.sdc $(VIEW_HOOK)
	$$(call view_session,VIEW=liberty MODE=$(1) CORNER=$(2) SDC_FILE=$(VIEWS)/$(1)_model.sdc)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

$(VIEWS)/$(DESIGN)_%.sdc: $(FINAL).odb $(FINAL).spef flow/views.tcl $(SETTINGS) $(SDC_DIR)/%.sdc
	$(call view_session,VIEW=constraints CORNER=slow SDC_FILE=$(SDC_DIR)/$*.sdc)

# Both parasitics views are the one extraction
$(SPEF_VIEWS): $(FINAL).spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(FINAL).v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pin_order.txt $(PIN_ORDER): $(FINAL).def scripts/pin_order.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_order.py --def $(FINAL).def -o $@

views: $(VIEW_FILES)

pin-order: $(PIN_ORDER)

# ------------------------------------------------------------------
# Timing models against the block
# ------------------------------------------------------------------

SLACK_DIR     := $(VIEWS)/slack
SLACK_CHECK   := scripts/check_model_slack.tcl
BLOCK_SLACKS  := $(foreach run,$(MODEL_RUNS),$(SLACK_DIR)/$(run).block)

# The routed block timed at one mode and corner, from the same copy of
# the constraints as its model. Each run takes about a minute; make -j
# runs them side by side.
# $(call block_slack_rule,MODE,CORNER)
define block_slack_rule
$(SLACK_DIR)/$(1)_$(2).block: $(FINAL).v $(FINAL).spef $(VIEWS)/$(1)_model.sdc $(SLACK_CHECK) $(SETTINGS)
	mkdir -p $(SLACK_DIR)
	ROLE=block MODE=$(1) CORNER=$(2) NETLIST_FILE=$(FINAL).v SPEF_FILE=$(FINAL).spef SDC_FILE=$(VIEWS)/$(1)_model.sdc \
	    RESULT_FILE=$$@ THREADS=$(THREADS) $(TIMER) $(SLACK_CHECK) > $$@.log 2>&1 || (tail -20 $$@.log; false)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call block_slack_rule,$(mode),$(corner)))))

# A trial top around one model, against the block's figures of its mode
# and corner. The report holds the table and the PASS and FAIL lines.
# $(call model_slack,MODE,CORNER,MODEL_DIR,REPORT_FILE)
model_slack = ROLE=model MODE=$(1) CORNER=$(2) MODEL_DIR=$(3) BLOCK_DIR=$(SLACK_DIR) REPORT_FILE=$(4) \
    $(TIMER) $(SLACK_CHECK) > $(4).log 2>&1

# The abstract routed in a trial top: $(call trial_top,ABSTRACT,FOLDER)
trial_top  = ABSTRACT_FILE=$(1) DEF_FILE=$(FINAL).def WORK_DIR=$(2) THREADS=$(THREADS) \
             $(LAYOUT) scripts/trial_top.tcl > $(2)/trial_top.log 2>&1

# Pins of an abstract against the DEF, the GDS and the pin order:
# $(call check_pins,ABSTRACT)
check_pins = $(STREAM) -rd lef_file=$(1) -rd def_file=$(FINAL).def -rd gds_file=$(VIEWS)/$(DESIGN).gds \
             -rd pin_order_file=$(PIN_ORDER) -rd tech_file=$(STREAM_TECH) -r scripts/check_pins.py

# The committed pin order is checked as it stands, not made anew. Every
# model comparison runs and prints its report before the target fails.
check-views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(MODELS) $(BLOCK_SLACKS)
	ABSTRACT_FILE=$(VIEWS)/$(DESIGN).lef DEF_FILE=$(FINAL).def $(VIEWER) scripts/check_abstract.tcl
	$(call check_pins,$(VIEWS)/$(DESIGN).lef)
	mkdir -p $(VIEWS)/check $(VIEWS)/trial
	for mode in $(VIEW_MODES); do \
	    MODE=$$mode MODEL_DIR=$(VIEWS) WORK_DIR=$(VIEWS)/check $(TIMER) scripts/check_timing_models.tcl || exit 1; \
	done
	$(call trial_top,$(VIEWS)/$(DESIGN).lef,$(VIEWS)/trial) || (tail -20 $(VIEWS)/trial/trial_top.log; false)
	sed -n '/^abstract /,$$p' $(VIEWS)/trial/trial_top.log
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    report=$(SLACK_DIR)/$${mode}_$${corner}.report; rm -f $$report; \
	    $(call model_slack,$$mode,$$corner,$(VIEWS),$$report) || status=1; \
	    cat $$report 2>/dev/null || { echo "FAIL   $$mode $$corner: no report, log $$report.log"; status=1; }; \
	done; done; exit $$status

# An abstract with an M7 obstruction across the bands must fail the
# abstract check and the trial top. So must a fast model that is the
# slow one renamed, in the corner check and against the block, typical
# shift models in which the setup arc of the reset input that binds the
# interface is 10 ps longer or that of the other one 10 ps shorter, an
# abstract without its M7 obstruction, and one with a pin moved.
check-views-defects: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(MODELS) $(BLOCK_SLACKS)
	mkdir -p $(VIEWS)/defect/trial_band $(VIEWS)/defect/trial_open
	sed '/^    LAYER M7 ;$$/a\     RECT  0.000 100.000 300.000 100.500 ;' $(VIEWS)/$(DESIGN).lef > $(VIEWS)/defect/$(DESIGN).lef
	! cmp -s $(VIEWS)/$(DESIGN).lef $(VIEWS)/defect/$(DESIGN).lef
	! ABSTRACT_FILE=$(VIEWS)/defect/$(DESIGN).lef DEF_FILE=$(FINAL).def \
	    $(VIEWER) scripts/check_abstract.tcl > $(VIEWS)/defect/abstract.log 2>&1
	grep '^FAIL   bands.open' $(VIEWS)/defect/abstract.log
	! $(call trial_top,$(VIEWS)/defect/$(DESIGN).lef,$(VIEWS)/defect/trial_band)
	grep '^FAIL   bands.crossing' $(VIEWS)/defect/trial_band/trial_top.log
	cp $(VIEWS)/$(DESIGN)_func_slow.lib $(VIEWS)/$(DESIGN)_func_typ.lib $(VIEWS)/defect/
	sed 's/$(DESIGN)_func_slow/$(DESIGN)_func_fast/' $(VIEWS)/$(DESIGN)_func_slow.lib > $(VIEWS)/defect/$(DESIGN)_func_fast.lib
	! MODE=func MODEL_DIR=$(VIEWS)/defect WORK_DIR=$(VIEWS)/defect \
	    $(TIMER) scripts/check_timing_models.tcl > $(VIEWS)/defect/models.log 2>&1
	grep '^FAIL   corners.clock_to_output' $(VIEWS)/defect/models.log
	rm -f $(VIEWS)/defect/func_fast.report
	! $(call model_slack,func,fast,$(VIEWS)/defect,$(VIEWS)/defect/func_fast.report)
	grep '^FAIL   func_fast\.' $(VIEWS)/defect/func_fast.report
	$(call model_slack,shift,typ,$(VIEWS),$(VIEWS)/defect/shift_typ_good.report)
	sed -n 's/^PASS   shift_typ\.reset\.input_setup .*  \([^,]*\), .*$$/\1/p' \
	    $(VIEWS)/defect/shift_typ_good.report > $(VIEWS)/defect/reset_binding.txt
	grep -qx 'rst_n\|aresetn' $(VIEWS)/defect/reset_binding.txt
	$(PYTHON) scripts/bad_model.py --pin $$(cat $(VIEWS)/defect/reset_binding.txt) --timing-type setup_rising --add 10 \
	    $(VIEWS)/$(DESIGN)_shift_typ.lib $(VIEWS)/defect/$(DESIGN)_shift_typ.lib
	rm -f $(VIEWS)/defect/shift_typ.report
	! $(call model_slack,shift,typ,$(VIEWS)/defect,$(VIEWS)/defect/shift_typ.report)
	grep '^FAIL   shift_typ\.reset\.input_setup ' $(VIEWS)/defect/shift_typ.report
	$(PYTHON) scripts/bad_model.py --pin $$(grep -qx rst_n $(VIEWS)/defect/reset_binding.txt && echo aresetn || echo rst_n) \
	    --timing-type setup_rising --add -10 $(VIEWS)/$(DESIGN)_shift_typ.lib $(VIEWS)/defect/$(DESIGN)_shift_typ.lib
	rm -f $(VIEWS)/defect/shift_typ.report
	! $(call model_slack,shift,typ,$(VIEWS)/defect,$(VIEWS)/defect/shift_typ.report)
	grep '^FAIL   shift_typ\.reset\.ports ' $(VIEWS)/defect/shift_typ.report
	sed '/^    LAYER M7 ;$$/,/^    LAYER /{/^    LAYER M7 ;$$/d;/^     RECT /d}' $(VIEWS)/$(DESIGN).lef > $(VIEWS)/defect/open.lef
	! cmp -s $(VIEWS)/$(DESIGN).lef $(VIEWS)/defect/open.lef
	! $(call trial_top,$(VIEWS)/defect/open.lef,$(VIEWS)/defect/trial_open)
	grep '^FAIL   bands.only' $(VIEWS)/defect/trial_open/trial_top.log
	awk '/^  PIN aclk$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 0.96; $$4 += 0.96; pin = 0 } { print }' \
	    $(VIEWS)/$(DESIGN).lef > $(VIEWS)/defect/moved.lef
	! cmp -s $(VIEWS)/$(DESIGN).lef $(VIEWS)/defect/moved.lef
	! $(call check_pins,$(VIEWS)/defect/moved.lef) > $(VIEWS)/defect/pins.log 2>&1
	grep '^FAIL   lef_def.shapes' $(VIEWS)/defect/pins.log
	grep '^FAIL   pin_order.ports' $(VIEWS)/defect/pins.log
	@echo "check-views: all seven defects were found"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-floorplan: $(BUILD)/place/placed.odb
	FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def PLACED_DEF=$(PLACED_DEF) \
	    $(VIEWER) scripts/check_floorplan.tcl

# A small layout that breaks the outline, pin, macro, grid and scan
# rules must fail each of them
FLOORPLAN_DEFECTS := outline.frozen pins.sides_and_layers pins.order macros.orientation grid.macro_pins scan.chains
BAD_LAYOUT        := tests/cases/check_floorplan/bad_layout.def

check-floorplan-defect:
	mkdir -p $(BUILD)/check_floorplan
	! FLOORPLAN_DEF=$(BAD_LAYOUT) PLACED_DEF=$(BAD_LAYOUT) \
	    $(VIEWER) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan/bad_layout.log 2>&1
	for rule in $(FLOORPLAN_DEFECTS); do \
	    grep "^FAIL   $$rule " $(BUILD)/check_floorplan/bad_layout.log || { echo "check-floorplan: $$rule passed a bad layout"; exit 1; }; \
	done
	@echo "check-floorplan: every rule broken by the bad layout failed"

check-placed: $(BUILD)/place/placed.odb
	PLACED_DEF=$(PLACED_DEF) $(VIEWER) scripts/check_placed.tcl

# The check must fail on a copy with two cells on one site
check-placed-defect: $(BUILD)/place/placed.odb
	mkdir -p $(BUILD)/check_placed
	$(PYTHON) scripts/bad_def.py $(PLACED_DEF) $(BUILD)/check_placed/overlap.def
	! PLACED_DEF=$(BUILD)/check_placed/overlap.def $(VIEWER) scripts/check_placed.tcl > $(BUILD)/check_placed/overlap.log 2>&1
	grep -q '^FAIL   placement' $(BUILD)/check_placed/overlap.log
	@echo "check-placed: the overlapping cells were found"

# Worst setup path of each pipeline stage and port group of the routed
# block at the slow corner, for the specification's timing budgets
.PHONY: stage-timing

STAGE_NETLIST ?= $(FINAL).v
STAGE_SPEF    ?= $(FINAL).spef
STAGE_DIR     := $(BUILD)/stage_timing

stage-timing: $(STAGE_NETLIST) $(STAGE_SPEF) $(FUNC_SDC) scripts/stage_timing.tcl $(SETTINGS)
	mkdir -p $(STAGE_DIR)
	NETLIST_FILE=$(STAGE_NETLIST) SPEF_FILE=$(STAGE_SPEF) SDC_FILE=$(FUNC_SDC) REPORT_FILE=$(STAGE_DIR)/stages.rpt \
	    $(TIMER) scripts/stage_timing.tcl > $(STAGE_DIR)/stages.log 2>&1 || (tail -20 $(STAGE_DIR)/stages.log; false)
	cat $(STAGE_DIR)/stages.rpt

# Setup and hold from scan_en in the shift mode at SS and FF, on release
# 1.0's routed block or another: TIMING_BASE=build/eco1/layout/capuchin_mmu
.PHONY: scan-enable-timing

TIMING_BASE ?= $(RELEASE)

scan-enable-timing:
	mkdir -p $(BUILD)/scan_enable_timing
	@for corner in SS FF; do \
	    log=$(BUILD)/scan_enable_timing/$$corner.log; \
	    NETLIST_FILE=$(TIMING_BASE).v SPEF_FILE=$(TIMING_BASE).spef SDC_FILE=constraints/shift.sdc CORNER=$$corner \
	        $(TIMER) scripts/scan_enable_timing.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(scan_en|FAIL)' $$log; \
	    if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || [ $$(grep -c '^scan_en' $$log) -ne 4 ]; then \
	        echo "scan-enable-timing: no complete report at $$corner, log $$log"; exit 1; fi; \
	done

early: $(BUILD)/place/placed.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DEF)

equivalence: $(BUILD)/place/placed.v
	$(run_equivalence)

# ------------------------------------------------------------------
# Simulation, models and sign-off
# ------------------------------------------------------------------

sim:

# Protocol models, outside continuous integration
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model all rules

# A clean rebuild to GDS, the whole sign-off and the project's own checks
# on the routed netlist. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Every own check runs, each in turn, and the target fails at the end
# when one of them failed
OWN_CHECKS := check-release-def check-placed check-floorplan check-views scan-shift reset-check

# Release 1.0 is rebuilt and signed off first, then the ECO of release
# 1.1 on its routed database, the spares of release 1.2 on 1.1's, the
# metal fix of release 1.3 on 1.2's, the 1.0 GHz grade from release
# 1.3's RTL, the grade's low-power revision, and release 1.6's mended RTL
# on the databases of release 1.3, the grade and the revision. All nine
# sign-offs and all own checks run, and the target fails at the end when
# one of them failed (the listed misses are printed, see grade_checks.mk).
signoff:
	rm -rf $(BUILD)/*
	$(MAKE) layout views pin-order
	$(MAKE) eco-layout eco-views
	$(MAKE) spare-layout spare-views
	$(MAKE) fix-synth fix-layout fix-views
	$(MAKE) grade-layout grade-views
	$(MAKE) lp-layout lp-views
	$(MAKE) mend-sources mend-synth mend-layout
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_$(ECO).toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_$(SPARE).toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_$(FIX).toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_$(GRADE).toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_$(LP).toml $(SIGNOFF_FLAGS) || status=1; \
	for config in $(MEND_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) -j3 $$check CHECK_NETLIST=$(FINAL).v || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.0 failed:$$failed"; status=1; \
	else echo "own checks of release 1.0 passed: $(OWN_CHECKS)"; fi; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) spare-checks || status=1; \
	$(MAKE) fix-checks || status=1; \
	$(MAKE) check-release-1.3-def || status=1; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) lp-checks || status=1; \
	$(MAKE) mend-checks || status=1; \
	exit $$status

.PHONY: scan-shift scan-shift-defects reset-check reset-check-rtl reset-check-netlist reset-check-defect
.PHONY: walk-ids walk-id-defect

PYTHON          ?= python3
CHECK_NETLIST   ?= $(BUILD)/place/placed.v
STITCH_LOG      ?= $(BUILD)/scan_stitch/scan_stitch.log
CELL_MODEL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELLS       := tb/cells/ICGx1_ASAP7_75t_L.sv
MACRO_MODELS    := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_32x46.sv
SCAN_DIR        ?= $(BUILD)/scan_shift
SCAN_SPARES     ?=
RESET_DIR       ?= $(BUILD)/reset_check
RESET_RTL_LIST  ?= rtl/files.f
WALK_DIR        ?= $(BUILD)/walk_ids
WALK_RTL_LIST   ?= rtl/files.f
BENCH_FILES     := tb/capuchin_mmu_tb_pkg.sv tb/capuchin_mmu_tb.sv

# Runs a bench into its log and shows its summary. Only a clean exit
# with the bench's own pass line passes.
# $(call checked_run,COMMAND,LOG,PASS_LINE)
define checked_run
$(1) > $(2) 2>&1; status=$$?; \
grep -E '$(SIMULATION_ERRORS)|^(RESET CHECK|SCAN SHIFT|BENCH|walk ids|Data outputs|Control outputs|chain |clk edge)|^ +[0-9]+ +a?clk |bad samples' $(2) | head -n 60; \
if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(2); then echo "FAIL: the simulator ended with status $$status, log $(2)"; exit 1; fi
endef

# Scan shift through every chain of the netlist, which is not rebuilt here
scan-shift:
	@test -f $(CHECK_NETLIST) || { echo "scan-shift: no netlist $(CHECK_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/cell_models.py --netlist $(CHECK_NETLIST) --kit $(CELL_MODEL_DIR) --own $(OWN_CELLS) -o $(SCAN_DIR)/cells.v
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_NETLIST) --stitch-log $(STITCH_LOG) $(if $(SCAN_SPARES),--spare-prefix $(SCAN_SPARES)) \
	    -o $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/chains.log 2>&1 || (cat $(SCAN_DIR)/chains.log; false)
	printf '%s\n' +incdir+$(SCAN_DIR) tests/scan_shift_tb.sv $(MACRO_MODELS) $(OWN_CELLS) $(SCAN_DIR)/cells.v $(CHECK_NETLIST) > $(SCAN_DIR)/files.f
	@$(call checked_run,$(call simulate_netlist,$(SCAN_DIR)/files.f,scan_shift_tb),$(SCAN_DIR)/scan_shift.log,SCAN SHIFT PASS)

# Copies of the netlist with a defect in chain 7 must fail there
SCAN_DEFECTS := enable link

scan-shift-defects: $(addprefix scan-shift-defect-,$(SCAN_DEFECTS))

scan-shift-defect-%:
	mkdir -p $(SCAN_DIR)/defect_$*
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_NETLIST) --stitch-log $(STITCH_LOG) \
	    --defect $* --defect-chain 7 --defect-output $(SCAN_DIR)/defect_$*/defect.v
	! $(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(SCAN_DIR)/defect_$*/defect.v SCAN_DIR=$(SCAN_DIR)/defect_$*
	grep -q 'SCAN SHIFT FAIL: chains 7 of' $(SCAN_DIR)/defect_$*/scan_shift.log
	@echo "scan-shift: the $* defect in chain 7 was found"

# Four-state reset check of the RTL and of the netlist
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	mkdir -p $(RESET_DIR)/rtl
	printf '%s\n' -f $(RESET_RTL_LIST) $(MACRO_MODELS) $(OWN_CELLS) tests/reset_check_tb.sv +view=rtl > $(RESET_DIR)/rtl/files.f
	@$(call checked_run,$(call simulate,$(RESET_DIR)/rtl/files.f,reset_check_tb),$(RESET_DIR)/rtl/reset_check.log,RESET CHECK PASS)

reset-check-netlist:
	@test -f $(CHECK_NETLIST) || { echo "reset-check: no netlist $(CHECK_NETLIST)"; exit 1; }
	mkdir -p $(RESET_DIR)/netlist
	$(PYTHON) scripts/cell_models.py --netlist $(CHECK_NETLIST) --kit $(CELL_MODEL_DIR) --own $(OWN_CELLS) -o $(RESET_DIR)/netlist/cells.v
	printf '%s\n' tests/reset_check_tb.sv $(MACRO_MODELS) $(OWN_CELLS) $(RESET_DIR)/netlist/cells.v $(CHECK_NETLIST) +view=netlist > $(RESET_DIR)/netlist/files.f
	@$(call checked_run,$(call simulate_netlist,$(RESET_DIR)/netlist/files.f,reset_check_tb),$(RESET_DIR)/netlist/reset_check.log,RESET CHECK PASS)

# A copy of the AXI registers whose write address register has lost its
# reset must fail on axi_awready
reset-check-defect:
	mkdir -p $(RESET_DIR)/defect
	sed "/^      write_address_held <= 1'b0;$$/d" rtl/mmu_axi_regs.sv > $(RESET_DIR)/defect/mmu_axi_regs.sv
	@if cmp -s rtl/mmu_axi_regs.sv $(RESET_DIR)/defect/mmu_axi_regs.sv; then \
	    echo "reset-check-defect: no reset of write_address_held found to remove"; exit 1; fi
	sed 's#^rtl/mmu_axi_regs.sv$$#$(RESET_DIR)/defect/mmu_axi_regs.sv#' rtl/files.f > $(RESET_DIR)/defect/files.f
	! $(MAKE) --no-print-directory reset-check-rtl RESET_RTL_LIST=$(RESET_DIR)/defect/files.f RESET_DIR=$(RESET_DIR)/defect
	grep -q 'RESET CHECK FAIL (rtl): .* first axi_awready' $(RESET_DIR)/defect/rtl/reset_check.log
	@echo "reset-check: the write address register without reset was found"

# Walk-id reuse case of the testbench on the RTL
walk-ids:
	mkdir -p $(WALK_DIR)
	printf '%s\n' -f $(WALK_RTL_LIST) $(MACRO_MODELS) $(OWN_CELLS) $(BENCH_FILES) +test=walk_ids > $(WALK_DIR)/bench.f
	@$(call checked_run,$(call simulate,$(WALK_DIR)/bench.f,capuchin_mmu_tb),$(WALK_DIR)/walk_ids.log,BENCH PASS)

# A copy of the walker interface that takes an id as free in the cycle
# that accepts its response must fail on the bench's walk-id reuse check
walk-id-defect:
	mkdir -p $(WALK_DIR)/defect
	sed "s/^      in_use\[id\] = busy\[id\] ||/      in_use[id] = (busy[id] \&\& !(response_accept \&\& wk_rsp_id == 2'(id))) ||/" \
	    rtl/mmu_walker_if.sv > $(WALK_DIR)/defect/mmu_walker_if.sv
	@if cmp -s rtl/mmu_walker_if.sv $(WALK_DIR)/defect/mmu_walker_if.sv; then \
	    echo "walk-id-defect: no walk id choice found to change"; exit 1; fi
	sed 's#^rtl/mmu_walker_if.sv$$#$(WALK_DIR)/defect/mmu_walker_if.sv#' rtl/files.f > $(WALK_DIR)/defect/files.f
	! $(MAKE) --no-print-directory walk-ids WALK_RTL_LIST=$(WALK_DIR)/defect/files.f WALK_DIR=$(WALK_DIR)/defect
	grep -q '^ERROR edge [0-9]*: walk id [0-3] requested while the response accepted on it at edge [0-9]* is still held' \
	    $(WALK_DIR)/defect/walk_ids.log
	@echo "walk-ids: the id requested again while its response was held was found"

# ------------------------------------------------------------------
# Functional ECO of release 1.1
# ------------------------------------------------------------------

# The change is an RTL patch and a testbench patch, applied to a copy of
# the released sources. Its layout is a script on the released routed
# database, which the stages above build unchanged.
ECO            := eco1
ECO_DIR        := eco/$(ECO)
ECO_BUILD      := $(BUILD)/$(ECO)
ECO_DESIGN     := $(ECO_BUILD)/design.json
ECO_NETLIST    := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_PATCH      := $(ECO_BUILD)/cones/patch.tcl
ECO_FINAL      := $(ECO_BUILD)/layout/$(DESIGN)
ECO_GDS        := $(ECO_BUILD)/gds/$(DESIGN).gds
ECO_VIEWS      := $(ECO_BUILD)/views
ECO_CHAINS     := $(ECO_BUILD)/layout/chains.log
ECO_SCAN_CELL  := SDFHx1_ASAP7_75t_L
BENCH_SOURCES  := $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.sv)
RELEASE_DEF    := eco/release-1.0.sha256

.PHONY: eco-sources eco-synth eco-layout eco-views eco-checks check-release-def check-release-def-defect
.PHONY: check-eco-abstract check-eco-abstract-defect

# Patched copy of the RTL, the testbench and the design description
$(ECO_DESIGN): design.json $(RTL) rtl/files.f $(BENCH_SOURCES) $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	cp design.json $@
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_DIR)/rtl.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_DIR)/tb.patch
	sed -i 's#^rtl/#$(ECO_BUILD)/rtl/#' $(ECO_BUILD)/rtl/files.f
	sed -i -e 's#"rtl/#"$(ECO_BUILD)/rtl/#g' -e 's#"tb/#"$(ECO_BUILD)/tb/#g' $@

eco-sources: $(ECO_DESIGN)

# Synthesis of the patched RTL with the release's script and settings
$(ECO_NETLIST): $(ECO_DESIGN) $(FUNC_SDC) $(SETTINGS) tools/synth.tcl
	mkdir -p $(dir $@)
	RTL_FILES=$(ECO_BUILD)/rtl/files.f SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(dir $@) THREADS=$(THREADS) \
	    $(SYNTHESIS) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; false)
	cat $(dir $@)units.rpt

eco-synth: $(ECO_NETLIST)

# Registers whose next state differs between the two netlists, and the
# cones of logic that feed them in the new one, less the nets that the
# released logic already carries
$(ECO_PATCH): $(NETLIST) $(ECO_NETLIST) $(RELEASE).v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --routed $(RELEASE).v \
	    --liberty $(CELL_LIBERTY) $(MACRO_LIBERTY) --scan-cell $(ECO_SCAN_CELL) --prefix $(ECO)_ \
	    --patch $@ --report $(dir $@)cones.rpt

# The change on the released routed database, to a routed database
$(ECO_FINAL).odb: $(RELEASE).odb $(ECO_PATCH) flow/functional_eco.tcl flow/load.tcl $(SETTINGS) $(REPAIR_SDC) $(LAYOUT_HOOK)
	mkdir -p $(dir $@)
	$(LAYOUT_ENV) STAGE_DIR=$(dir $@) CHECKPOINT=$(RELEASE).odb PATCH_FILE=$(ECO_PATCH) STITCH_LOG=$(STITCH_LOG) $(TREE_ENV) \
	    $(LAYOUT) flow/functional_eco.tcl > $(dir $@)eco.log 2>&1 || (tail -20 $(dir $@)eco.log; false)
	grep -E '^(ECO |Scan chain|Changed design|Corner)' $(dir $@)eco.log

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_CHAINS): $(ECO_FINAL).odb ;

$(ECO_BUILD)/layout/%.figures: $(ECO_FINAL).odb flow/report.tcl constraints/%.sdc
	$(LAYOUT_ENV) STAGE_DIR=$(ECO_BUILD)/layout CHECKPOINT=$< MODE=$* SDC_FILE=constraints/$*.sdc CORNERS="slow fast" AFTER_TREE=1 ROUTED=1 \
	    $(LAYOUT) flow/report.tcl > $(ECO_BUILD)/layout/report_$*.log 2>&1 || (tail -20 $(ECO_BUILD)/layout/report_$*.log; false)

$(ECO_GDS): $(ECO_FINAL).def flow/gds.py
	$(call stream,$(ECO_FINAL).def,$@)

eco-layout: $(ECO_FINAL).odb $(ECO_GDS) $(ECO_BUILD)/layout/func.figures $(ECO_BUILD)/layout/shift.figures $(ECO_FINAL).png
	cat $(ECO_BUILD)/layout/func.figures $(ECO_BUILD)/layout/shift.figures


# Hand-off views of release 1.1, made by the rules above from the ECO
# database. The committed pin order is release 1.0's and must still hold.
ECO_OVERRIDES = FINAL=$(ECO_FINAL) GDS=$(ECO_GDS) VIEWS=$(ECO_VIEWS)

eco-views: $(ECO_FINAL).odb $(ECO_GDS)
	$(MAKE) views $(ECO_OVERRIDES)

# The routed database that a clean build gives must be release 1.0's
check-release-def: $(RELEASE).def
	sha256sum --check $(RELEASE_DEF)
	@echo "check-release-def: $(RELEASE).def is release 1.0's routed DEF"

check-release-def-defect: $(RELEASE).def
	mkdir -p $(BUILD)/check_release
	sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $(RELEASE).def > $(BUILD)/check_release/$(notdir $(RELEASE)).def
	! (cd $(BUILD)/check_release && sed 's#$(RELEASE)#$(notdir $(RELEASE))#' $(abspath $(RELEASE_DEF)) | sha256sum --check)
	@echo "check-release-def: the changed DEF was found"

# The abstract of release 1.1 has the pins and obstructions of 1.0's
check-eco-abstract: $(VIEWS)/$(DESIGN).lef
	$(MAKE) $(ECO_VIEWS)/$(DESIGN).lef $(ECO_OVERRIDES)
	$(PYTHON) scripts/compare_abstracts.py $(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef

check-eco-abstract-defect: $(VIEWS)/$(DESIGN).lef
	mkdir -p $(ECO_BUILD)/defect
	sed '0,/^    LAYER M7 ;$$/s//&\n        RECT 1.000 1.000 2.000 2.000 ;/' $(VIEWS)/$(DESIGN).lef > $(ECO_BUILD)/defect/$(DESIGN).lef
	! $(PYTHON) scripts/compare_abstracts.py $(VIEWS)/$(DESIGN).lef $(ECO_BUILD)/defect/$(DESIGN).lef > $(ECO_BUILD)/defect/abstract.log 2>&1
	grep -q '^FAIL   obstructions' $(ECO_BUILD)/defect/abstract.log
	@echo "check-eco-abstract: the added obstruction was found"

# The project's own checks on release 1.1: scan shift through the chains
# with the added registers, the reset check of the patched RTL and of the
# ECO netlist, placement and floorplan rules on the ECO database, its
# abstract against 1.0's, and its timing models against the ECO database
ECO_OWN_CHECKS := eco-scan-shift eco-reset-check eco-check-placed eco-check-floorplan check-eco-abstract eco-check-views

eco-scan-shift:
	$(MAKE) scan-shift CHECK_NETLIST=$(ECO_FINAL).v STITCH_LOG=$(ECO_CHAINS) SCAN_DIR=$(ECO_BUILD)/scan_shift

eco-reset-check: $(ECO_DESIGN)
	$(MAKE) reset-check RESET_RTL_LIST=$(ECO_BUILD)/rtl/files.f CHECK_NETLIST=$(ECO_FINAL).v RESET_DIR=$(ECO_BUILD)/reset_check

eco-check-placed: $(ECO_FINAL).def
	PLACED_DEF=$(ECO_FINAL).def $(VIEWER) scripts/check_placed.tcl

eco-check-floorplan: $(ECO_FINAL).def
	FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def PLACED_DEF=$(ECO_FINAL).def $(VIEWER) scripts/check_floorplan.tcl

eco-check-views:
	$(MAKE) check-views $(ECO_OVERRIDES) SLACK_DIR=$(ECO_VIEWS)/slack

eco-checks:
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) -j3 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.1 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.1 passed: $(ECO_OWN_CHECKS)"

# ------------------------------------------------------------------
# Spare cells of release 1.2
# ------------------------------------------------------------------

# Release 1.2 adds clusters of spare cells to release 1.1's routed
# database and changes nothing else, so that a later fix can be made in
# the metal and via layers alone. Its RTL and testbench are release 1.1's.
SPARE          := eco2
SPARE_PLAN     := eco/$(SPARE)/spares.tcl
SPARE_BUILD    := $(BUILD)/$(SPARE)
SPARE_FINAL    := $(SPARE_BUILD)/layout/$(DESIGN)
SPARE_GDS      := $(SPARE_BUILD)/gds/$(DESIGN).gds
SPARE_VIEWS    := $(SPARE_BUILD)/views
SPARE_PREFIX   := spare_
SPARE_REACH    := 33.5
SPARE_FIT      := $(PYTHON) scripts/spare_fit.py --prefix $(SPARE_PREFIX) --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RELEASE_1_1_DEF := eco/release-1.1.sha256

.PHONY: spare-layout spare-views spare-checks spare-coverage spare-fit spare-fit-defect spare-reach spare-reach-defect
.PHONY: check-release-1.1-def check-release-1.1-def-defect check-spare-abstract spare-scan-shift-defect
.PHONY: spare-scan-shift spare-reset-check spare-check-placed spare-check-floorplan spare-check-floorplan-defect spare-check-views

# The spares on release 1.1's routed database, to a routed database
$(SPARE_FINAL).odb: $(ECO_FINAL).odb $(SPARE_PLAN) flow/spare_eco.tcl flow/load.tcl $(SETTINGS) $(REPAIR_SDC) $(LAYOUT_HOOK)
	mkdir -p $(dir $@)
	$(LAYOUT_ENV) STAGE_DIR=$(dir $@) CHECKPOINT=$(ECO_FINAL).odb SPARE_PLAN=$(SPARE_PLAN) $(TREE_ENV) \
	    $(LAYOUT) flow/spare_eco.tcl > $(dir $@)eco.log 2>&1 || (tail -20 $(dir $@)eco.log; false)
	grep -E '^(Region|Spare|Fill|Design|Corner|ECO )' $(dir $@)eco.log

$(SPARE_FINAL).def $(SPARE_FINAL).v $(SPARE_FINAL).spef: $(SPARE_FINAL).odb ;

$(SPARE_BUILD)/layout/%.figures: $(SPARE_FINAL).odb flow/report.tcl constraints/%.sdc
	$(LAYOUT_ENV) STAGE_DIR=$(SPARE_BUILD)/layout CHECKPOINT=$< MODE=$* SDC_FILE=constraints/$*.sdc CORNERS="slow fast" AFTER_TREE=1 ROUTED=1 \
	    $(LAYOUT) flow/report.tcl > $(SPARE_BUILD)/layout/report_$*.log 2>&1 || (tail -20 $(SPARE_BUILD)/layout/report_$*.log; false)

$(SPARE_GDS): $(SPARE_FINAL).def flow/gds.py
	$(call stream,$(SPARE_FINAL).def,$@)

# The picture of release 1.2 shows the spares, and a small copy of it
# is the README's, committed
$(SPARE_FINAL).png: export HIGHLIGHT := $(SPARE_PREFIX)*

# Delay that a spare and its two wires add at each distance, against the
# setup slack of release 1.2 at SS in sign-off (+109.5 ps), and the
# same with a reach beyond what that slack allows
SPARE_MARGIN_PS := 109.5
spare_reach = WORK_DIR=$(SPARE_BUILD)/reach$(2) SETUP_MARGIN_PS=$(SPARE_MARGIN_PS) REACH_UM=$(1) \
              LIBERTY_FILE=$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(TIMER) scripts/spare_reach.tcl

spare-reach: scripts/spare_reach.tcl
	mkdir -p $(SPARE_BUILD)
	$(call spare_reach,$(SPARE_REACH)) 2>&1 | grep -v '^Warning' | tee $(SPARE_BUILD)/reach.log
	grep -q '^PASS   spare_reach' $(SPARE_BUILD)/reach.log

spare-reach-defect: scripts/spare_reach.tcl
	mkdir -p $(SPARE_BUILD)/defect
	! $(call spare_reach,35,_defect) > $(SPARE_BUILD)/defect/reach.log 2>&1
	grep '^FAIL   spare_reach: .* over the margin' $(SPARE_BUILD)/defect/reach.log
	@echo "spare-reach: a reach of 35 um was found beyond the margin"

# Distance from every logic cell to the nearest spare of each kind
spare-coverage: $(SPARE_FINAL).def scripts/spare_fit.py
	$(SPARE_FIT) --def $(SPARE_FINAL).def --coverage --max-distance $(SPARE_REACH)

spare-layout: $(SPARE_FINAL).odb $(SPARE_GDS) $(SPARE_BUILD)/layout/func.figures $(SPARE_BUILD)/layout/shift.figures $(SPARE_FINAL).png
	cat $(SPARE_BUILD)/layout/func.figures $(SPARE_BUILD)/layout/shift.figures
	$(MAKE) spare-coverage

SPARE_OVERRIDES = FINAL=$(SPARE_FINAL) GDS=$(SPARE_GDS) VIEWS=$(SPARE_VIEWS)

spare-views: $(SPARE_FINAL).odb $(SPARE_GDS)
	$(MAKE) views $(SPARE_OVERRIDES)

# The two sizing cases of the plan: release 1.1's change and the fix of
# review finding D3, each made from spares within reach of its logic
spare-fit: $(SPARE_FINAL).def $(ECO_PATCH) eco/$(SPARE)/spare_map.txt eco/$(SPARE)/d3_fix.txt scripts/spare_fit.py
	$(SPARE_FIT) --def $(SPARE_FINAL).def --map eco/$(SPARE)/spare_map.txt --reach $(SPARE_REACH) \
	    --case-from-patch release_1.1=$(ECO_PATCH),$(SPARE_FINAL).def --case d3_fix=eco/$(SPARE)/d3_fix.txt

# Ten times release 1.1's change cannot fit
spare-fit-defect: $(SPARE_FINAL).def $(ECO_PATCH) eco/$(SPARE)/spare_map.txt scripts/spare_fit.py
	mkdir -p $(SPARE_BUILD)/defect
	$(SPARE_FIT) --def $(SPARE_FINAL).def --map eco/$(SPARE)/spare_map.txt --reach $(SPARE_REACH) \
	    $(foreach copy,0 1 2 3 4 5 6 7 8 9,--case-from-patch copy$(copy)=$(ECO_PATCH),$(SPARE_FINAL).def) \
	    > $(SPARE_BUILD)/defect/fit.log 2>&1; test $$? -eq 1
	grep '^SPARE FIT FAIL: .* units unassigned' $(SPARE_BUILD)/defect/fit.log
	@echo "spare-fit: ten copies of release 1.1's change were found not to fit"

# The routed database that a clean build gives must be release 1.1's
check-release-1.1-def: $(ECO_FINAL).def
	sha256sum --check $(RELEASE_1_1_DEF)
	@echo "check-release-1.1-def: $(ECO_FINAL).def is release 1.1's routed DEF"

check-release-1.1-def-defect: $(ECO_FINAL).def
	mkdir -p $(SPARE_BUILD)/check_release
	sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $(ECO_FINAL).def > $(SPARE_BUILD)/check_release/$(notdir $(ECO_FINAL)).def
	! (cd $(SPARE_BUILD)/check_release && sed 's#$(ECO_FINAL)#$(notdir $(ECO_FINAL))#' $(abspath $(RELEASE_1_1_DEF)) | sha256sum --check)
	@echo "check-release-1.1-def: the changed DEF was found"

# The abstract of release 1.2 has the pins and obstructions of 1.0's
check-spare-abstract: $(VIEWS)/$(DESIGN).lef
	$(MAKE) $(SPARE_VIEWS)/$(DESIGN).lef $(SPARE_OVERRIDES)
	$(PYTHON) scripts/compare_abstracts.py $(VIEWS)/$(DESIGN).lef $(SPARE_VIEWS)/$(DESIGN).lef

# Scan shift through release 1.1's chains. The spare flip-flops stand
# outside them, each with D, SI, SE and CLK on a low tie and QN open.
spare-scan-shift:
	$(MAKE) scan-shift CHECK_NETLIST=$(SPARE_FINAL).v STITCH_LOG=$(ECO_CHAINS) SCAN_DIR=$(SPARE_BUILD)/scan_shift \
	    SCAN_SPARES=$(SPARE_PREFIX)

# A spare flip-flop whose clock pin joins the clock tree breaks the rule
spare-scan-shift-defect:
	mkdir -p $(SPARE_BUILD)/scan_shift/defect_spare
	$(PYTHON) scripts/scan_chains.py --netlist $(SPARE_FINAL).v --stitch-log $(ECO_CHAINS) --spare-prefix $(SPARE_PREFIX) \
	    --defect spare --defect-output $(SPARE_BUILD)/scan_shift/defect_spare/defect.v
	! $(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(SPARE_BUILD)/scan_shift/defect_spare/defect.v \
	    STITCH_LOG=$(ECO_CHAINS) SCAN_DIR=$(SPARE_BUILD)/scan_shift/defect_spare SCAN_SPARES=$(SPARE_PREFIX)
	grep -q 'is not tied off' $(SPARE_BUILD)/scan_shift/defect_spare/chains.log
	@echo "spare-scan-shift: the spare flip-flop on the clock was found"

spare-reset-check: $(ECO_DESIGN)
	$(MAKE) reset-check RESET_RTL_LIST=$(ECO_BUILD)/rtl/files.f CHECK_NETLIST=$(SPARE_FINAL).v RESET_DIR=$(SPARE_BUILD)/reset_check

spare-check-placed: $(SPARE_FINAL).def
	PLACED_DEF=$(SPARE_FINAL).def $(VIEWER) scripts/check_placed.tcl

spare-check-floorplan: $(SPARE_FINAL).def
	FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def PLACED_DEF=$(SPARE_FINAL).def SPARE_PREFIX=$(SPARE_PREFIX) \
	    $(VIEWER) scripts/check_floorplan.tcl

# A spare flip-flop whose clock pin has left its tie must fail the scan
# rules
spare-check-floorplan-defect: $(SPARE_FINAL).def
	mkdir -p $(SPARE_BUILD)/defect
	sed 's/ ( $(SPARE_PREFIX)c00_sdfh_0 CLK )//' $(SPARE_FINAL).def > $(SPARE_BUILD)/defect/untied.def
	! cmp -s $(SPARE_FINAL).def $(SPARE_BUILD)/defect/untied.def
	! FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def PLACED_DEF=$(SPARE_BUILD)/defect/untied.def SPARE_PREFIX=$(SPARE_PREFIX) \
	    $(VIEWER) scripts/check_floorplan.tcl > $(SPARE_BUILD)/defect/floorplan.log 2>&1
	grep '^FAIL   scan.coverage  .* 135 tied-off spares outside' $(SPARE_BUILD)/defect/floorplan.log
	@echo "spare-check-floorplan: the spare flip-flop without a tied clock was found"

spare-check-views:
	$(MAKE) check-views $(SPARE_OVERRIDES) SLACK_DIR=$(SPARE_VIEWS)/slack

# The project's own checks on release 1.2
SPARE_OWN_CHECKS := check-release-1.1-def spare-scan-shift spare-reset-check spare-check-placed spare-check-floorplan \
                    check-spare-abstract spare-check-views spare-reach spare-coverage spare-fit

spare-checks:
	@failed=""; for check in $(SPARE_OWN_CHECKS); do \
	    $(MAKE) -j3 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.2 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.2 passed: $(SPARE_OWN_CHECKS)"

# ------------------------------------------------------------------
# Metal-only fix of release 1.3
# ------------------------------------------------------------------

# Release 1.3 fixes review finding D3 on release 1.2's spares, in the
# metal and via layers alone. Its RTL and testbench are release 1.1's
# patched sources with the patches of the fix on top.
FIX            := eco3
FIX_DIR        := eco/$(FIX)
FIX_BUILD      := $(BUILD)/$(FIX)
FIX_DESIGN     := $(FIX_BUILD)/design.json

.PHONY: fix-sources fix-synth

$(FIX_DESIGN): $(ECO_DESIGN) $(FIX_DIR)/rtl.patch $(FIX_DIR)/tb.patch
	rm -rf $(FIX_BUILD)/rtl $(FIX_BUILD)/tb
	mkdir -p $(FIX_BUILD)
	cp -r rtl tb $(FIX_BUILD)/
	cp design.json $@
	for patch in $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch $(FIX_DIR)/rtl.patch $(FIX_DIR)/tb.patch; do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FIX_BUILD) < $$patch || exit 1; \
	done
	sed -i 's#^rtl/#$(FIX_BUILD)/rtl/#' $(FIX_BUILD)/rtl/files.f
	sed -i -e 's#"rtl/#"$(FIX_BUILD)/rtl/#g' -e 's#"tb/#"$(FIX_BUILD)/tb/#g' $@

fix-sources: $(FIX_DESIGN)

# Synthesis of the patched RTL with the release's script and settings,
# the reference that the layout's netlist is proved against
FIX_NETLIST    := $(FIX_BUILD)/synth/$(DESIGN).v

$(FIX_NETLIST): $(FIX_DESIGN) $(FUNC_SDC) $(SETTINGS) tools/synth.tcl
	mkdir -p $(dir $@)
	RTL_FILES=$(FIX_BUILD)/rtl/files.f SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(dir $@) THREADS=$(THREADS) \
	    $(SYNTHESIS) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; false)
	cat $(dir $@)units.rpt

fix-synth: $(FIX_NETLIST)

# The fix on release 1.2's routed database. The gate list names the
# spares' kinds and the released pins they join, and the stage picks the
# spares, cuts the freed pins' wires, routes the new connections on the
# planned layers with every other wire held, and splices them in.
FIX_LAYOUT     := $(FIX_BUILD)/layout
FIX_PLAN       := $(FIX_LAYOUT)/plan
FIX_FINAL      := $(FIX_LAYOUT)/$(DESIGN)
FIX_GDS        := $(FIX_BUILD)/gds/$(DESIGN).gds
FIX_VIEWS      := $(FIX_BUILD)/views
FIX_CLUSTER    := $(SPARE_PREFIX)c51
FIX_MASKS      := V1,M2,V2,M3
FIX_ROUTING    := M2-M3
FIX_NETS       := d3_*,$(FIX_CLUSTER)_*
METAL_ECO      := $(PYTHON) scripts/metal_eco.py
METAL_LEFS     := --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: fix-layout fix-diff fix-views fix-diff-defect fix-rules-defect fix-bench-defect check-release-1.2-def check-release-1.2-def-defect fix-rules
.PHONY: check-fix-abstract fix-scan-shift fix-reset-check fix-check-placed fix-check-floorplan fix-check-views
.PHONY: fix-coverage fix-reach fix-checks fix-view-changes fix-masks fix-masks-defect

$(FIX_PLAN)/plan.json: $(SPARE_FINAL).def $(FIX_DIR)/gates.txt scripts/metal_eco.py
	mkdir -p $(dir $@)
	$(METAL_ECO) plan $(METAL_LEFS) --def $(SPARE_FINAL).def --gates $(FIX_DIR)/gates.txt --cluster $(FIX_CLUSTER) \
	    --layers $(FIX_MASKS) --out $(dir $@) > $(dir $@)plan.log 2>&1 || (tail -20 $(dir $@)plan.log; false)
	cat $(dir $@)plan.log

$(FIX_PLAN)/cut.def $(FIX_PLAN)/scratch.def $(FIX_PLAN)/changed.txt $(FIX_PLAN)/spares.txt $(FIX_PLAN)/instances.txt: $(FIX_PLAN)/plan.json ;

$(FIX_PLAN)/routed.def: $(FIX_PLAN)/scratch.def flow/metal_route.tcl $(SETTINGS) $(LAYOUT_HOOK)
	THREADS=$(THREADS) STAGE_DIR=$(dir $@) SCRATCH_DEF=$< FIX_LAYERS=$(FIX_ROUTING) LAYOUT_HOOK=$(LAYOUT_HOOK) \
	    $(LAYOUT) flow/metal_route.tcl > $(dir $@)route.log 2>&1 || (tail -20 $(dir $@)route.log; false)
	grep '^Metal route' $(dir $@)route.log

$(FIX_LAYOUT)/fix.def: $(FIX_PLAN)/routed.def $(FIX_PLAN)/cut.def
	$(METAL_ECO) splice $(METAL_LEFS) --cut $(FIX_PLAN)/cut.def --routed $< --plan $(FIX_PLAN)/plan.json \
	    --violations $(FIX_PLAN)/route_drc.rpt --out $@

$(FIX_LAYOUT)/fix.odb: $(FIX_LAYOUT)/fix.def flow/def_to_db.tcl $(SETTINGS)
	DEF_FILE=$< DB_FILE=$@ $(LAYOUT) flow/def_to_db.tcl > $(FIX_LAYOUT)/def_to_db.log 2>&1 || (tail -20 $(FIX_LAYOUT)/def_to_db.log; false)

$(FIX_FINAL).odb: $(FIX_LAYOUT)/fix.odb $(FIX_PLAN)/changed.txt flow/metal_eco.tcl flow/load.tcl $(SETTINGS) $(LAYOUT_HOOK)
	$(LAYOUT_ENV) STAGE_DIR=$(dir $@) CHECKPOINT=$< FIX_PLAN=$(FIX_PLAN)/changed.txt $(TREE_ENV) \
	    $(LAYOUT) flow/metal_eco.tcl > $(dir $@)eco.log 2>&1 || (tail -20 $(dir $@)eco.log; false)
	grep -E '^(Metal fix|Design with|Corner|Changed path)' $(dir $@)eco.log

$(FIX_FINAL).def $(FIX_FINAL).v $(FIX_FINAL).spef: $(FIX_FINAL).odb ;

# What the fix changed against release 1.2: cells, and each net's metal
# and via layers, which must stay within the planned masks
fix-diff: $(FIX_FINAL).def
	$(METAL_ECO) diff $(METAL_LEFS) --before $(SPARE_FINAL).def --after $(FIX_FINAL).def --layers $(FIX_MASKS) \
	    --nets '$(FIX_NETS),$(shell tr '\n' ',' < $(FIX_PLAN)/changed.txt)' | tee $(FIX_LAYOUT)/diff.txt

$(FIX_LAYOUT)/%.figures: $(FIX_FINAL).odb flow/report.tcl constraints/%.sdc
	$(LAYOUT_ENV) STAGE_DIR=$(FIX_LAYOUT) CHECKPOINT=$< MODE=$* SDC_FILE=constraints/$*.sdc CORNERS="slow fast" AFTER_TREE=1 ROUTED=1 \
	    $(LAYOUT) flow/report.tcl > $(FIX_LAYOUT)/report_$*.log 2>&1 || (tail -20 $(FIX_LAYOUT)/report_$*.log; false)

$(FIX_GDS): $(FIX_FINAL).def flow/gds.py
	$(call stream,$(FIX_FINAL).def,$@)

# The picture of release 1.3 shows the spares, and a small copy of it is
# the README's, committed
$(FIX_FINAL).png: export HIGHLIGHT := $(SPARE_PREFIX)*

doc/layout.png: $(FIX_FINAL).png
	$(SCALE_PICTURE) $< $@

fix-layout: $(FIX_FINAL).odb $(FIX_GDS) $(FIX_LAYOUT)/func.figures $(FIX_LAYOUT)/shift.figures $(FIX_FINAL).png
	cat $(FIX_LAYOUT)/func.figures $(FIX_LAYOUT)/shift.figures
	$(MAKE) fix-diff

FIX_OVERRIDES = FINAL=$(FIX_FINAL) GDS=$(FIX_GDS) VIEWS=$(FIX_VIEWS)

fix-views: $(FIX_FINAL).odb $(FIX_GDS)
	$(MAKE) views $(FIX_OVERRIDES)

# A wire moved on M4 must fail the layer rule of the difference
fix-diff-defect: $(FIX_FINAL).def
	mkdir -p $(FIX_BUILD)/defect
	sed 's/M4 ( 150561 99804 ) ( 186201 \* )/M4 ( 150561 99804 ) ( 186165 * )/' $(FIX_FINAL).def > $(FIX_BUILD)/defect/moved_m4.def
	! cmp -s $(FIX_FINAL).def $(FIX_BUILD)/defect/moved_m4.def
	! $(METAL_ECO) diff $(METAL_LEFS) --before $(SPARE_FINAL).def --after $(FIX_BUILD)/defect/moved_m4.def \
	    --layers $(FIX_MASKS) > $(FIX_BUILD)/defect/diff.log 2>&1
	grep '^FAIL   net5044 changed on M4' $(FIX_BUILD)/defect/diff.log
	@echo "fix-diff: the wire moved on M4 was found"

# The routed database that a clean build gives must be release 1.2's
RELEASE_1_2_DEF := eco/release-1.2.sha256

check-release-1.2-def: $(SPARE_FINAL).def
	sha256sum --check $(RELEASE_1_2_DEF)
	@echo "check-release-1.2-def: $(SPARE_FINAL).def is release 1.2's routed DEF"

check-release-1.2-def-defect: $(SPARE_FINAL).def
	mkdir -p $(FIX_BUILD)/check_release
	sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $(SPARE_FINAL).def > $(FIX_BUILD)/check_release/$(notdir $(SPARE_FINAL)).def
	! (cd $(FIX_BUILD)/check_release && sed 's#$(SPARE_FINAL)#$(notdir $(SPARE_FINAL))#' $(abspath $(RELEASE_1_2_DEF)) | sha256sum --check)
	@echo "check-release-1.2-def: the changed DEF was found"

# The routed database of release 1.3 must stay as released while the
# grade is added. Run 29 compared it with run 28's byte for byte but
# committed no digest; this one is of a rebuild after the grade's first
# commits, which left release 1.3's stage files as they were (only the
# settings gained the grade's hook, which is empty for the releases) and
# in which releases 1.0 to 1.2 matched their digests.
RELEASE_1_3_DEF := eco/release-1.3.sha256

check-release-1.3-def: $(FIX_FINAL).def
	sha256sum --check $(RELEASE_1_3_DEF)
	@echo "check-release-1.3-def: $(FIX_FINAL).def is release 1.3's routed DEF"

check-release-1.3-def-defect: $(FIX_FINAL).def
	mkdir -p $(FIX_BUILD)/check_release_1.3
	sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $(FIX_FINAL).def > $(FIX_BUILD)/check_release_1.3/$(notdir $(FIX_FINAL)).def
	! (cd $(FIX_BUILD)/check_release_1.3 && sed 's#$(FIX_FINAL)#$(notdir $(FIX_FINAL))#' $(abspath $(RELEASE_1_3_DEF)) | sha256sum --check)
	@echo "check-release-1.3-def: the changed DEF was found"

# The documents carry the rules that the fix changes
fix-rules:
	patch -p1 -R --dry-run --fuzz=0 -s < $(FIX_DIR)/rules.patch
	@echo "fix-rules: the specification and interface hold $(FIX_DIR)/rules.patch"

# Release 1.3's testbench on release 1.2's RTL, which has neither the
# hold nor the assertions, must fail at the ports in the D3 case
fix-bench-defect: $(FIX_DESIGN) $(ECO_DESIGN)
	rm -rf $(FIX_BUILD)/defect/release_1.2 && mkdir -p $(FIX_BUILD)/defect/release_1.2
	sed 's#"$(FIX_BUILD)/rtl/#"$(ECO_BUILD)/rtl/#g' $(FIX_DESIGN) > $(FIX_BUILD)/defect/release_1.2/design.json
	sed 's#^design  = .*#design  = "$(FIX_BUILD)/defect/release_1.2/design.json"#' signoff/$(DESIGN)_$(FIX).toml \
	    > $(FIX_BUILD)/defect/release_1.2/$(DESIGN)_release_1.2.toml
	! $(SIGNOFF) run $(FIX_BUILD)/defect/release_1.2/$(DESIGN)_release_1.2.toml --only bench \
	    --out $(FIX_BUILD)/defect/release_1.2/signoff > $(FIX_BUILD)/defect/release_1.2/bench.log 2>&1
	grep 'FAIL  bench' $(FIX_BUILD)/defect/release_1.2/bench.log
	grep -h 'lookup of a page that the array cannot hold made 0 walks' $(FIX_BUILD)/defect/release_1.2/signoff/bench/*.log | head -1
	@echo "fix-bench: release 1.2's RTL fails the D3 case"

# Documents without the hold of section 7.4 must fail
fix-rules-defect:
	rm -rf $(FIX_BUILD)/defect/rules && mkdir -p $(FIX_BUILD)/defect/rules
	cp -r doc $(FIX_BUILD)/defect/rules/
	sed -i '/^refill request itself/d' $(FIX_BUILD)/defect/rules/doc/specification.rst
	! cmp -s doc/specification.rst $(FIX_BUILD)/defect/rules/doc/specification.rst
	! patch -p1 -R --dry-run --fuzz=0 -s -d $(FIX_BUILD)/defect/rules < $(FIX_DIR)/rules.patch > $(FIX_BUILD)/defect/rules.log 2>&1
	@echo "fix-rules: the documents without the hold were found"

# The abstract of release 1.3 has the pins and obstructions of 1.0's
check-fix-abstract: $(VIEWS)/$(DESIGN).lef
	$(MAKE) $(FIX_VIEWS)/$(DESIGN).lef $(FIX_OVERRIDES)
	$(PYTHON) scripts/compare_abstracts.py $(VIEWS)/$(DESIGN).lef $(FIX_VIEWS)/$(DESIGN).lef

# Scan shift through release 1.1's chains, which the fix leaves alone
fix-scan-shift:
	$(MAKE) scan-shift CHECK_NETLIST=$(FIX_FINAL).v STITCH_LOG=$(ECO_CHAINS) SCAN_DIR=$(FIX_BUILD)/scan_shift \
	    SCAN_SPARES=$(SPARE_PREFIX)

fix-reset-check: $(FIX_DESIGN)
	$(MAKE) reset-check RESET_RTL_LIST=$(FIX_BUILD)/rtl/files.f CHECK_NETLIST=$(FIX_FINAL).v RESET_DIR=$(FIX_BUILD)/reset_check

fix-check-placed: $(FIX_FINAL).def
	PLACED_DEF=$(FIX_FINAL).def $(VIEWER) scripts/check_placed.tcl

fix-check-floorplan: $(FIX_FINAL).def
	FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def PLACED_DEF=$(FIX_FINAL).def SPARE_PREFIX=$(SPARE_PREFIX) \
	    $(VIEWER) scripts/check_floorplan.tcl

fix-check-views:
	$(MAKE) check-views $(FIX_OVERRIDES) SLACK_DIR=$(FIX_VIEWS)/slack

# The masks that differ between the GDS of releases 1.2 and 1.3, which
# must be the planned ones; the defect judges the same table against a
# plan of V1 and M2 alone
KLAYOUT_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt

fix-masks: $(SPARE_GDS) $(FIX_GDS) scripts/gds_xor.py
	$(PYTHON) scripts/gds_xor.py --technology $(KLAYOUT_TECHNOLOGY) --before $(SPARE_GDS) --after $(FIX_GDS) \
	    --out $(FIX_BUILD)/masks.txt --allowed $(FIX_MASKS)

fix-masks-defect: $(FIX_BUILD)/masks.txt
	! $(PYTHON) scripts/gds_xor.py --technology $(KLAYOUT_TECHNOLOGY) --table $< --allowed V1,M2 \
	    > $(FIX_BUILD)/defect/masks.log 2>&1
	grep '^FAIL   layers outside M2,V1 differ: V2, M3' $(FIX_BUILD)/defect/masks.log
	@echo "fix-masks: V2 and M3 were found outside a plan of V1 and M2"

# What each view of release 1.3 changed against release 1.2's, by content
fix-view-changes: $(FIX_PLAN)/changed.txt
	$(PYTHON) scripts/compare_views.py --old $(SPARE_VIEWS) --new $(FIX_VIEWS) --design $(DESIGN) \
	    --allow "$$(cat $(FIX_PLAN)/changed.txt $(FIX_PLAN)/instances.txt | tr '\n' ',')" \
	    | tee $(FIX_BUILD)/view_changes.txt

# The spares that remain still cover every logic cell within the reach
fix-coverage: $(FIX_FINAL).def scripts/spare_fit.py
	$(SPARE_FIT) --def $(FIX_FINAL).def --coverage --max-distance $(SPARE_REACH) --used $(FIX_PLAN)/spares.txt

# The reach on release 1.3's setup margin at SS in sign-off
FIX_MARGIN_PS := 109.5

fix-reach: scripts/spare_reach.tcl
	mkdir -p $(FIX_BUILD)
	$(MAKE) --no-print-directory spare-reach SPARE_MARGIN_PS=$(FIX_MARGIN_PS) SPARE_BUILD=$(FIX_BUILD)

# The project's own checks on release 1.3
FIX_OWN_CHECKS := check-release-1.2-def fix-diff fix-masks fix-rules fix-bench-defect fix-scan-shift fix-reset-check fix-check-placed \
                  fix-check-floorplan check-fix-abstract fix-check-views fix-view-changes fix-coverage fix-reach

fix-checks:
	@failed=""; for check in $(FIX_OWN_CHECKS); do \
	    $(MAKE) -j3 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.3 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.3 passed: $(FIX_OWN_CHECKS)"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

CI_PASSED := $(BUILD)/ci/passed
CI_CHECKS := lock,design,bench,coverage,mutants

# Lists a step that has passed, for the closing line to count, and says
# so: $(call ci_passed,NAME)
ci_passed = echo "$(1)" >> $(CI_PASSED); echo "ci: $(1) passed"

# Five parts run side by side once the patched sources are written: the
# bench checks of releases 1.0 and 1.1 with release 1.2's configuration
# (release 1.2 has 1.1's RTL and testbench), those of release 1.3 with
# its planted faults and documents, those of release 1.6 with its planted
# faults, release 1.0's flow through placement with its checks, and the
# flow of the grade's low-power revision through placement with its own.
# The revision's stages up to placement are the grade's, whose own CI
# steps it takes over. Release 1.3's checks, whose faults run after its
# mutants, take the longest, and share their part with nothing else.
# Within a part make stops at the first step that fails, before that
# step is listed, and make ci fails when a part fails.
.PHONY: ci ci-benches ci-fix ci-mend ci-flow ci-grade

ci:
	@mkdir -p $(dir $(CI_PASSED))
	@rm -f $(CI_PASSED)
	$(MAKE) eco-sources fix-sources mend-sources
	$(MAKE) -j5 --output-sync=line ci-fix ci-mend ci-flow ci-grade ci-benches
	@echo "ci: $$(wc -l < $(CI_PASSED)) steps passed"

ci-benches:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci
	@$(call ci_passed,bench checks)
	$(SIGNOFF) run signoff/$(DESIGN)_$(ECO).toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_$(ECO)
	@$(call ci_passed,bench checks of release 1.1)
	$(SIGNOFF) validate signoff/$(DESIGN)_$(SPARE).toml
	@$(call ci_passed,configuration of release 1.2)

ci-fix:
	$(SIGNOFF) run signoff/$(DESIGN)_$(FIX).toml --only $(CI_CHECKS),faults --out $(BUILD)/signoff/ci_$(FIX)
	@$(call ci_passed,bench checks and planted faults of release 1.3)
	$(MAKE) fix-rules
	@$(call ci_passed,rules of release 1.3 in the documents)

ci-mend:
	$(SIGNOFF) run signoff/$(DESIGN)_$(MEND).toml --only $(CI_CHECKS),faults --out $(BUILD)/signoff/ci_$(MEND)
	@$(call ci_passed,bench checks and planted faults of release 1.6)

ci-flow:
	$(MAKE) place
	@$(call ci_passed,placement)
	$(MAKE) check-placed
	@$(call ci_passed,placement check)
	$(MAKE) check-placed-defect
	@$(call ci_passed,placement check on a defect)
	$(MAKE) check-floorplan
	@$(call ci_passed,floorplan check)
	$(MAKE) check-floorplan-defect
	@$(call ci_passed,floorplan check on a defect)
	$(MAKE) walk-id-defect
	@$(call ci_passed,walk-id check on a defect)
	$(MAKE) equivalence
	@$(call ci_passed,equivalence)
	$(MAKE) early
	@$(call ci_passed,early sign-off)

ci-grade:
	$(MAKE) lp-ci
	@$(call ci_passed,low-power revision of the 1.0 GHz grade through placement with its checks and equivalence and early sign-off)

clean:
	rm -rf $(BUILD)/*
include reach_rule.mk
include lp.mk
include grade.mk
include mend.mk

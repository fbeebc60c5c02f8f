# ------------------------------------------------------------------
# mend.mk  Release 1.6, the acknowledge assertion after a core reset
# ------------------------------------------------------------------

# Release 1.6 corrects an assertion of the maintenance unit, which no
# netlist holds. Its RTL and testbench are release 1.3's patched sources
# with the patches in eco/eco4 on top, and its testbench then takes the
# AXI address decode test (tests/axi_decode.patch). It is signed off on
# the routed databases of release 1.3, the 1.0 GHz grade and its
# low-power revision, which it leaves as they are. Its syntheses must
# equal the released ones byte for byte, so that no layout changes.
MEND              := eco4
MEND_DIR          := eco/$(MEND)
MEND_BUILD        := $(BUILD)/$(MEND)
MEND_DESIGN       := $(MEND_BUILD)/design.json
MEND_BENCH_PATCH  := tests/axi_decode.patch
MEND_GRADE_DESIGN := $(MEND_BUILD)/1ghz/design.json
MEND_CONFIGS      := $(DESIGN)_$(MEND) $(DESIGN)_1ghz_$(MEND) $(DESIGN)_1ghz_lp_$(MEND)

.PHONY: mend-sources mend-synth mend-layout mend-netlists mend-netlists-defect mend-same-layout mend-same-layout-defect mend-reset-check mend-bench-defect mend-checks
.PHONY: check-release-1.5-def check-release-1.5-def-defect

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

$(MEND_DESIGN): $(FIX_DESIGN) $(MEND_DIR)/rtl.patch $(MEND_DIR)/tb.patch $(MEND_BENCH_PATCH)
	rm -rf $(MEND_BUILD)/rtl $(MEND_BUILD)/tb
	mkdir -p $(MEND_BUILD)
	cp -r $(FIX_BUILD)/rtl $(FIX_BUILD)/tb $(MEND_BUILD)/
	for patch in $(MEND_DIR)/rtl.patch $(MEND_DIR)/tb.patch $(MEND_BENCH_PATCH); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(MEND_BUILD) < $$patch || exit 1; \
	done
	sed -i 's#^$(FIX_BUILD)/rtl/#$(MEND_BUILD)/rtl/#' $(MEND_BUILD)/rtl/files.f
	sed -e 's#"$(FIX_BUILD)/rtl/#"$(MEND_BUILD)/rtl/#g' -e 's#"$(FIX_BUILD)/tb/#"$(MEND_BUILD)/tb/#g' $(FIX_DESIGN) > $@
	! grep -n '$(FIX_BUILD)/' $@ $(MEND_BUILD)/rtl/files.f

# The grade and the revision run the bench at the grade's period
$(MEND_GRADE_DESIGN): $(MEND_DESIGN) scripts/grade_design.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design.py --design $(MEND_DESIGN) --clock clk=1.000 --clock aclk=2.000 \
	    --flow-sdc constraints/1ghz/func.sdc --flow-sdc constraints/1ghz/shift.sdc -o $@

mend-sources: $(MEND_DESIGN) $(MEND_GRADE_DESIGN)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The mended RTL is synthesized with the script, constraints and settings
# of each released netlist: $(call mend_synthesis,SDC,SETTINGS,NETLIST)
define mend_synthesis
mkdir -p $(dir $(3))
RTL_FILES=$(MEND_BUILD)/rtl/files.f SDC_FILE=$(1) SYNTH_DIR=$(dir $(3)) THREADS=$(THREADS) $(if $(2),GRADE_SETTINGS=$(2)) \
    $(SYNTHESIS) > $(dir $(3))synth.log 2>&1 || (tail -20 $(dir $(3))synth.log; false)
endef

MEND_NETLIST       := $(MEND_BUILD)/synth/$(DESIGN).v
MEND_GRADE_NETLIST := $(MEND_BUILD)/1ghz/synth/$(DESIGN).v
MEND_LP_NETLIST    := $(MEND_BUILD)/1ghz_lp/synth/$(DESIGN).v

$(MEND_NETLIST): $(MEND_DESIGN) constraints/func.sdc $(SETTINGS) tools/synth.tcl
	$(call mend_synthesis,constraints/func.sdc,,$@)

$(MEND_GRADE_NETLIST): $(MEND_DESIGN) constraints/1ghz/func.sdc $(SETTINGS) flow/grade_1ghz.tcl tools/synth.tcl
	$(call mend_synthesis,constraints/1ghz/func.sdc,flow/grade_1ghz.tcl,$@)

$(MEND_LP_NETLIST): $(MEND_DESIGN) constraints/1ghz/func.sdc $(SETTINGS) flow/grade_1ghz.tcl flow/grade_1ghz_lp.tcl tools/synth.tcl
	$(call mend_synthesis,constraints/1ghz/func.sdc,flow/grade_1ghz_lp.tcl,$@)

mend-synth: $(MEND_NETLIST) $(MEND_GRADE_NETLIST) $(MEND_LP_NETLIST)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Once the netlists are shown equal, the ECO stage reads each released
# routed database and writes it again, and its DEF must equal the
# released one byte for byte. The GDS is then the release's own.
MEND_CHECKS         := $(MEND_BUILD)/checks
MEND_NETLISTS_EQUAL := $(MEND_CHECKS)/netlists.equal

$(MEND_NETLISTS_EQUAL): $(MEND_NETLIST) $(MEND_GRADE_NETLIST) $(MEND_LP_NETLIST) $(FIX_NETLIST)
	$(MAKE) --no-print-directory mend-netlists
	mkdir -p $(dir $@)
	touch $@

# $(call mend_layout,RELEASED_FINAL,MENDED_DEF)
define mend_layout
mkdir -p $(dir $(2))
THREADS=$(THREADS) CHECKPOINT=$(1).odb STAGE_DIR=$(dir $(2)) \
    $(LAYOUT) flow/mend_eco.tcl > $(dir $(2))mend.log 2>&1 || (tail -20 $(dir $(2))mend.log; false)
cmp $(1).def $(2)
cmp $(1).v $(dir $(2))$(DESIGN).v
@echo "mend-layout: $(2) and its netlist equal $(1)'s"
endef

MEND_LAYOUT       := $(MEND_BUILD)/layout/$(DESIGN).def
MEND_GRADE_LAYOUT := $(MEND_BUILD)/1ghz/layout/$(DESIGN).def
MEND_LP_LAYOUT    := $(MEND_BUILD)/1ghz_lp/layout/$(DESIGN).def

$(MEND_LAYOUT): $(MEND_NETLISTS_EQUAL) $(FIX_FINAL).odb $(FIX_FINAL).def flow/mend_eco.tcl $(SETTINGS)
	$(call mend_layout,$(FIX_FINAL),$@)

$(MEND_GRADE_LAYOUT): $(MEND_NETLISTS_EQUAL) $(BUILD)/1ghz/finish/$(DESIGN).odb $(BUILD)/1ghz/finish/$(DESIGN).def flow/mend_eco.tcl $(SETTINGS)
	$(call mend_layout,$(BUILD)/1ghz/finish/$(DESIGN),$@)

$(MEND_LP_LAYOUT): $(MEND_NETLISTS_EQUAL) $(BUILD)/1ghz_lp/finish/$(DESIGN).odb $(BUILD)/1ghz_lp/finish/$(DESIGN).def flow/mend_eco.tcl $(SETTINGS)
	$(call mend_layout,$(BUILD)/1ghz_lp/finish/$(DESIGN),$@)

mend-layout: $(MEND_LAYOUT) $(MEND_GRADE_LAYOUT) $(MEND_LP_LAYOUT)

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# Each mended netlist must equal the released one byte for byte:
# $(call same_netlist,RELEASED,MENDED)
same_netlist = if cmp -s $(1) $(2); then echo "mend-netlists: $(2) equals $(1)"; \
               else echo "FAIL   $(2) differs from $(1)"; status=1; fi

mend-netlists: $(MEND_NETLIST) $(MEND_GRADE_NETLIST) $(MEND_LP_NETLIST)
	test -s $(FIX_NETLIST) && test -s $(BUILD)/1ghz/synth/$(DESIGN).v && test -s $(BUILD)/1ghz_lp/synth/$(DESIGN).v
	@status=0; \
	$(call same_netlist,$(FIX_NETLIST),$(MEND_NETLIST)); \
	$(call same_netlist,$(BUILD)/1ghz/synth/$(DESIGN).v,$(MEND_GRADE_NETLIST)); \
	$(call same_netlist,$(BUILD)/1ghz_lp/synth/$(DESIGN).v,$(MEND_LP_NETLIST)); \
	exit $$status

# A mended netlist with one cell resized must fail
mend-netlists-defect: $(MEND_NETLIST)
	mkdir -p $(MEND_CHECKS)/defect
	sed '0,/BUFx2_ASAP7_75t_L /s//BUFx3_ASAP7_75t_L /' $(MEND_NETLIST) > $(MEND_CHECKS)/defect/$(DESIGN).v
	! cmp -s $(MEND_NETLIST) $(MEND_CHECKS)/defect/$(DESIGN).v
	! $(MAKE) --no-print-directory mend-netlists MEND_NETLIST=$(MEND_CHECKS)/defect/$(DESIGN).v > $(MEND_CHECKS)/defect/netlists.log 2>&1
	grep '^FAIL   $(MEND_CHECKS)/defect/$(DESIGN).v differs' $(MEND_CHECKS)/defect/netlists.log
	@echo "mend-netlists: the resized cell was found"

# The routed database of release 1.5 must stay as released. The digest is
# of a clean rebuild of commit 03afbe3, whose layout files are release
# 1.5's, and whose sign-off figures equal run 45's.
RELEASE_1_5_DEF := eco/release-1.5.sha256

check-release-1.5-def: $(BUILD)/1ghz_lp/finish/$(DESIGN).def
	sha256sum --check $(RELEASE_1_5_DEF)
	@echo "check-release-1.5-def: $< is release 1.5's routed DEF"

check-release-1.5-def-defect: $(BUILD)/1ghz_lp/finish/$(DESIGN).def
	mkdir -p $(MEND_CHECKS)/check_release_1.5
	sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $< > $(MEND_CHECKS)/check_release_1.5/$(notdir $<)
	! (cd $(MEND_CHECKS)/check_release_1.5 && sed 's#$<#$(notdir $<)#' $(abspath $(RELEASE_1_5_DEF)) | sha256sum --check)
	@echo "check-release-1.5-def: the changed DEF was found"

# The four-state reset check of the mended RTL, with release 1.3's netlist
mend-reset-check: $(MEND_DESIGN)
	$(MAKE) reset-check RESET_RTL_LIST=$(MEND_BUILD)/rtl/files.f CHECK_NETLIST=$(FIX_FINAL).v RESET_DIR=$(MEND_BUILD)/reset_check

# Release 1.6's testbench on release 1.5's RTL must stop at the assertion
# in the one-cycle reset case
MEND_BENCH_DEFECT := $(MEND_CHECKS)/defect/release_1.5

mend-bench-defect: $(MEND_DESIGN) $(FIX_DESIGN)
	rm -rf $(MEND_BENCH_DEFECT) && mkdir -p $(MEND_BENCH_DEFECT)
	sed 's#"$(MEND_BUILD)/rtl/#"$(FIX_BUILD)/rtl/#g' $(MEND_DESIGN) > $(MEND_BENCH_DEFECT)/design.json
	sed 's#^design  = .*#design  = "$(MEND_BENCH_DEFECT)/design.json"#' signoff/$(DESIGN)_$(MEND).toml \
	    > $(MEND_BENCH_DEFECT)/$(DESIGN)_release_1.5.toml
	! $(SIGNOFF) run $(MEND_BENCH_DEFECT)/$(DESIGN)_release_1.5.toml --only bench \
	    --out $(MEND_BENCH_DEFECT)/signoff > $(MEND_BENCH_DEFECT)/bench.log 2>&1
	grep 'FAIL  bench' $(MEND_BENCH_DEFECT)/bench.log
	grep -h 'acknowledge within two edges of an ERAT invalidation' $(MEND_BENCH_DEFECT)/signoff/bench/*.log | head -1
	@echo "mend-bench: release 1.5's RTL fails the one-cycle reset case"

# Each written database must equal the released one, DEF and netlist:
# $(call same_layout,RELEASED_FINAL,MENDED_DEF)
same_layout = if cmp -s $(1).def $(2) && cmp -s $(1).v $(basename $(2)).v; then \
                  echo "mend-same-layout: $(2) and its netlist equal $(1)'s"; \
              else echo "FAIL   $(2) or its netlist differs from $(1)'s"; status=1; fi

mend-same-layout: $(MEND_LAYOUT) $(MEND_GRADE_LAYOUT) $(MEND_LP_LAYOUT)
	@status=0; \
	$(call same_layout,$(FIX_FINAL),$(MEND_LAYOUT)); \
	$(call same_layout,$(BUILD)/1ghz/finish/$(DESIGN),$(MEND_GRADE_LAYOUT)); \
	$(call same_layout,$(BUILD)/1ghz_lp/finish/$(DESIGN),$(MEND_LP_LAYOUT)); \
	exit $$status

# A written DEF with one wire moved must fail
mend-same-layout-defect: $(MEND_LAYOUT)
	mkdir -p $(MEND_CHECKS)/defect/layout
	sed '0,/M4 ( \([0-9]*\) \([0-9]*\) ) ( \([0-9]*\) \* )/s//M4 ( \1 \2 ) ( 0 * )/' $(MEND_LAYOUT) > $(MEND_CHECKS)/defect/layout/$(DESIGN).def
	cp $(basename $(MEND_LAYOUT)).v $(MEND_CHECKS)/defect/layout/$(DESIGN).v
	! cmp -s $(MEND_LAYOUT) $(MEND_CHECKS)/defect/layout/$(DESIGN).def
	! $(MAKE) --no-print-directory mend-same-layout MEND_LAYOUT=$(MEND_CHECKS)/defect/layout/$(DESIGN).def \
	    > $(MEND_CHECKS)/defect/layout.log 2>&1
	grep '^FAIL   $(MEND_CHECKS)/defect/layout/$(DESIGN).def or its netlist differs' $(MEND_CHECKS)/defect/layout.log
	@echo "mend-same-layout: the moved wire was found"

MEND_OWN_CHECKS := mend-netlists mend-same-layout check-release-1.3-def check-release-1.4-def check-release-1.5-def \
                   mend-reset-check mend-bench-defect

mend-checks:
	@failed=""; for check in $(MEND_OWN_CHECKS); do \
	    $(MAKE) -j3 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.6 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.6 passed: $(MEND_OWN_CHECKS)"

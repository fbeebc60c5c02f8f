# ------------------------------------------------------------------
# tools.mk  Tool commands for each step of the flow
# ------------------------------------------------------------------

# Synthesis
SYNTHESIS        = gatesyn tools/synth.tcl

# Floorplan, placement, repair and reports
LAYOUT           = laypnr -exit
LAYOUT_HOOK      = tools/hooks/load.tcl
VIEW_HOOK        = tools/hooks/views.tcl

# Pictures and the floorplan check read DEF in OpenROAD itself
VIEWER           = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# The final DEF and the cells' layouts are merged in KLayout
STREAM           = klayout -zz

# README picture
SCALE_PICTURE    = convert -resize 640x

# The hand-off timing models are read back in OpenSTA
TIMER            = sta -no_splash -exit

# Sign-off
SIGNOFF          = signoff

# ------------------------------------------------------------------
# Equivalence check
# ------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with the inputs one folder below
LIBERTY_DIR      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY     = $(filter-out %FAKE.lib,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*) \
                                          $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*))
MACRO_LIBERTY    = $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeregfile_32x46.lib
EQUIVALENCE_DIR  = $(realpath $(BUILD))/eqcheck

# The golden is the RTL without the scan outputs, which the netlist
# drives from the chains; the netlist's copy loses them as ports
define run_equivalence
rm -rf $(EQUIVALENCE_DIR)
mkdir -p $(EQUIVALENCE_DIR)/in
cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) --threads $(THREADS) \
    --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt \
    -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1
sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)scan_out);$$/\1);/' \
    -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' $< > $(EQUIVALENCE_DIR)/in/placed.v
printf '%s\n' \
    'input_paths:' \
    '  - [in/reference.v, in/reference.v.boxes]' \
    '  - [in/placed.v, in/reference.v.boxes]' \
    'verilog_design1_top: $(DESIGN)' \
    'verilog_design2_top: $(DESIGN)' \
    'liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(CELL_LIBERTY) $(MACRO_LIBERTY)))]' \
    'mode: replace' \
    'golden_x: dont_care' \
    'coarse_cells: true' \
    'clock: [clk, aclk]' \
    'control_rule: off' \
    'constants: {scan_en: 0}' \
    'ignored_cells: [TAPCELL_ASAP7_75t_L]' \
    'hints: [in/stages]' \
    'threads: $(THREADS)' \
    'budget_wall_s: 3600' \
    'report_json: report.json' \
    'log_file: eqcheck.log' > $(EQUIVALENCE_DIR)/job.yaml
cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml
endef

comma := ,

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# Four-state run of one testbench: $(call simulate,FILE_LIST,TOP)
simulate          = poppy sim --threads 4 --seed 1 -f $(1) --top $(2)

# Netlists run on the cells' functions, with timing paths and checks off
simulate_netlist  = poppy sim -nospecify --threads 4 --seed 1 -f $(1) --top $(2)

# Log lines of errors, failed assertions and fatal ends
SIMULATION_ERRORS = ^(ERROR|FATAL|.*: error:)

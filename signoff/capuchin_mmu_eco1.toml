# ------------------------------------------------------------------
# capuchin_mmu_eco1.toml  Sign-off configuration of release 1.1
# ------------------------------------------------------------------

include = "signoff/capuchin_mmu.limits.toml"
design  = "build/eco1/design.json"

# The AXI clock is the core clock divided by two with aligned rising edges
# in the functional mode, and both are driven in phase in the shift mode
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/eco1/synth/capuchin_mmu.v"
def   = "build/eco1/layout/capuchin_mmu.def"
gds   = "build/eco1/gds/capuchin_mmu.gds"

# ------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------

# The change starts from release 1.0's routed database and keeps its
# ports, pins, outline, placement and clock tree. The exceptions are the
# registers that the change adds, which become sinks of the clock tree,
# and the cells of the released logic cones that the change leaves
# without a load and the sweep removes (the ECO stage lists them in
# removed.txt). Fill cells are not compared.
[frozen]
start  = "build/finish/capuchin_mmu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Registers added, new sinks of the clk and aclk trees
    "u_axi.inject_write_toggle$_DFFE_PP_", "u_walker.inject_bank[0]$_DFFE_PP_",
    "u_walker.inject_bank[1]$_DFFE_PP_", "u_walker.inject_busy$_DFFE_PP_",
    "u_walker.inject_done_write$_DFFE_PP_",
    # Gates and buffers of the replaced cones, removed by the sweep
    "u_axi._561_", "u_axi._562_", "u_axi._563_", "u_walker._2638_", "u_walker._2639_",
    "u_walker._2904_", "u_walker._2905_", "u_walker._2906_", "u_walker._2907_", "u_walker._2908_",
    "u_walker._2909_", "u_walker._2910_", "u_walker._2911_", "u_walker._3409_", "u_walker._3412_",
    "u_walker._3415_", "u_walker._3418_", "u_walker._3421_", "u_walker._3739_", "u_walker._3740_",
    "u_walker._3741_", "u_walker._3832_", "u_walker._3833_", "u_walker._3834_", "rebuffer406",
    "rebuffer407", "rebuffer409", "rebuffer5269", "rebuffer5271", "rebuffer5274", "rebuffer5840",
    "rebuffer5841", "rebuffer5842", "rebuffer5843", "rebuffer7930", "rebuffer7931", "rebuffer7932",
    "rebuffer7972", "rebuffer7973", "rebuffer8011", "rebuffer8012"
]
reason = "the added registers join the clock trees as new sinks, and the gates and buffers of the replaced logic cones are removed once nothing reads them"

# ------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------

# Set from the synthesized cones before the layout change: 168 cells and
# 5 registers (173), on 289 nets. Added cells may reach twice the cones
# to leave room for repair buffers, and rerouted nets four times the
# cones' nets, for the neighbours that the router moves aside. The stage
# reuses released nets that carry the same values, so it adds fewer.
[[goal]]
figure = "cells_added"
max    = 346

[[goal]]
figure = "nets_rerouted"
max    = 1156

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Own models: the kit's register-file model has other ports and ORs writes
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after the first global placement"

# ------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------

# The committed pin order is release 1.0's, which the change keeps
[[rebuilt]]
committed = "doc/pin_order.txt"
built     = "build/eco1/views/pin_order.txt"

# ------------------------------------------------------------------
# Faults in the change
# ------------------------------------------------------------------

# One change each to the logic that release 1.1 adds, planted in the
# patched copy of the RTL. The mutants that the sign-off draws fall
# outside the change, so these stand for mutants of it.

# A refill written in a core reset cycle counts as written
[[fault]]
name  = "written_without_reset"
build = "sh eco/eco1/faults.sh written_without_reset"
fails = "bench"

# A dropped refill clears ARM as in release 1.0
[[fault]]
name  = "dropped_counts_as_written"
build = "sh eco/eco1/faults.sh dropped_counts_as_written"
fails = "bench"

# A second refill takes the injection while one is in flight
[[fault]]
name  = "ready_while_busy"
build = "sh eco/eco1/faults.sh ready_while_busy"
fails = "bench"

# No injection is ever held in flight
[[fault]]
name  = "busy_never_set"
build = "sh eco/eco1/faults.sh busy_never_set"
fails = "bench"

# The outcome is read from the wrong bank
[[fault]]
name  = "bank_bit_stuck"
build = "sh eco/eco1/faults.sh bank_bit_stuck"
fails = "bench"

# An injection of an earlier arming clears a new one
[[fault]]
name  = "any_done_clears"
build = "sh eco/eco1/faults.sh any_done_clears"
fails = "bench"

# Writes of INJECT no longer start a new arming
[[fault]]
name  = "write_toggle_stuck"
build = "sh eco/eco1/faults.sh write_toggle_stuck"
fails = "bench"

# The bank reports every refill as written
[[fault]]
name  = "done_counts_as_written"
build = "sh eco/eco1/faults.sh done_counts_as_written"
fails = "bench"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp*", "axi_rresp*"]
reason = "every AXI access is answered OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are word aligned, so the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
          "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
          "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
          "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register holds bits above bit 7"

[[allow]]
what   = "unread_input"
names  = ["mnt_req_data[95]", "mnt_req_data[96]", "mnt_req_data[97]", "mnt_req_data[98]",
          "mnt_req_data[99]", "mnt_req_data[100]", "mnt_req_data[101]", "mnt_req_data[102]",
          "mnt_req_data[103]", "mnt_req_data[104]", "mnt_req_data[105]", "mnt_req_data[106]",
          "mnt_req_data[107]", "mnt_req_data[108]", "mnt_req_data[109]", "mnt_req_data[110]",
          "mnt_req_data[111]", "mnt_req_data[112]", "mnt_req_data[113]", "mnt_req_data[114]",
          "mnt_req_data[115]", "mnt_req_data[116]", "mnt_req_data[117]", "mnt_req_data[118]",
          "mnt_req_data[119]", "mnt_req_data[120]", "mnt_req_data[121]", "mnt_req_data[122]",
          "mnt_req_data[123]", "mnt_req_data[124]", "mnt_req_data[125]", "mnt_req_data[126]",
          "mnt_req_data[127]"]
reason = "no maintenance operation uses data above bit 94"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

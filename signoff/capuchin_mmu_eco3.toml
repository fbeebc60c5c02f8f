# ------------------------------------------------------------------
# capuchin_mmu_eco3.toml  Sign-off configuration of release 1.3
# ------------------------------------------------------------------

include = "signoff/capuchin_mmu.limits.toml"
design  = "build/eco3/design.json"

# The AXI clock is the core clock divided by two with aligned rising edges
# in the functional mode, and both are driven in phase in the shift mode
related_clocks = [["aclk", "clk"]]

# The fix is synthesized from the patched RTL as the reference, and the
# layout is release 1.2's with the fix made in its metal and via layers
[files]
synth = "build/eco3/synth/capuchin_mmu.v"
def   = "build/eco3/layout/capuchin_mmu.def"
gds   = "build/eco3/gds/capuchin_mmu.gds"

# ------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------

# The fix starts from release 1.2's routed database and changes only
# the masks V1, M2, V2 and M3. Every other metal and via layer keeps its
# wires, vias and fill, and the base layers keep every cell, fill too.
[frozen]
start  = "build/eco2/layout/capuchin_mmu.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
# The except list names the changed nets whose new V1 vias land on M1
# pins. The three spares (spare_c51_inv_1, spare_c51_xor2_0 and
# spare_c51_nand3_0) keep their places, and net10010 and u_maint._119_
# change in V1 to M3 alone, so none of them matches a frozen change.
except = ["d3_*", "net5044", "u_maint._120_", "spare_c51_low_0", "spare_c51_high"]
reason = "the fix's three new nets, the released nets that its inputs join or that lose the OR3's pin C (net5044) and the two tie nets that free the spares' inputs are the change itself, and their V1 vias land on M1 pin shapes"

# ------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------

# Set from the plan before the first layout: no cell is added, removed,
# moved or resized, and nine nets change (three new, four released nets
# joined or cut, two tie nets cut). Three more may be rerouted, for
# released nets that the router moves aside, which the stage holds.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 12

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

# The committed pin order is release 1.0's, which the fix keeps
[[rebuilt]]
committed = "doc/pin_order.txt"
built     = "build/eco3/views/pin_order.txt"

# ------------------------------------------------------------------
# Faults in the change
# ------------------------------------------------------------------

# The fix of review finding D3

# Refills are granted as in release 1.2
[[fault]]
name  = "fix_left_out"
build = "sh eco/eco3/faults.sh fix_left_out"
fails = "bench"

# Refills are held only in the cycle after the write, not in the flush
[[fault]]
name  = "flush_cycle_dropped"
build = "sh eco/eco3/faults.sh flush_cycle_dropped"
fails = "bench"

# Refills are held only in the flush cycle
[[fault]]
name  = "write_cycle_dropped"
build = "sh eco/eco3/faults.sh write_cycle_dropped"
fails = "bench"

# Refills are no longer held while an operation runs
[[fault]]
name  = "busy_dropped"
build = "sh eco/eco3/faults.sh busy_dropped"
fails = "bench"

# The write term enters the request with the wrong polarity
[[fault]]
name  = "polarity_inverted"
build = "sh eco/eco3/faults.sh polarity_inverted"
fails = "bench"

# Release 1.1's faults in the logic that 1.1 added

# A refill written in a core reset cycle counts as written
[[fault]]
name  = "written_without_reset"
build = "sh eco/eco3/faults.sh written_without_reset"
fails = "bench"

# A dropped refill clears ARM as in release 1.0
[[fault]]
name  = "dropped_counts_as_written"
build = "sh eco/eco3/faults.sh dropped_counts_as_written"
fails = "bench"

# A second refill takes the injection while one is in flight
[[fault]]
name  = "ready_while_busy"
build = "sh eco/eco3/faults.sh ready_while_busy"
fails = "bench"

# No injection is ever held in flight
[[fault]]
name  = "busy_never_set"
build = "sh eco/eco3/faults.sh busy_never_set"
fails = "bench"

# The outcome is read from the wrong bank
[[fault]]
name  = "bank_bit_stuck"
build = "sh eco/eco3/faults.sh bank_bit_stuck"
fails = "bench"

# An injection of an earlier arming clears a new one
[[fault]]
name  = "any_done_clears"
build = "sh eco/eco3/faults.sh any_done_clears"
fails = "bench"

# Writes of INJECT no longer start a new arming
[[fault]]
name  = "write_toggle_stuck"
build = "sh eco/eco3/faults.sh write_toggle_stuck"
fails = "bench"

# The bank reports every refill as written
[[fault]]
name  = "done_counts_as_written"
build = "sh eco/eco3/faults.sh done_counts_as_written"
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

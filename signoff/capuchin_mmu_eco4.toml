# ------------------------------------------------------------------
# capuchin_mmu_eco4.toml  Sign-off configuration of release 1.6
# ------------------------------------------------------------------

include = "signoff/capuchin_mmu.limits.toml"
design  = "build/eco4/design.json"

# The AXI clock is the core clock divided by two with aligned rising edges
# in the functional mode, and both are driven in phase in the shift mode
related_clocks = [["aclk", "clk"]]

# The mended RTL is synthesized with release 1.3's script and settings
# as the reference, and the layout is release 1.3's
[files]
synth = "build/eco4/synth/capuchin_mmu.v"
def   = "build/eco4/layout/capuchin_mmu.def"
gds   = "build/eco3/gds/capuchin_mmu.gds"

# ------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------

# The change is to an assertion, which no netlist holds. The ECO stage
# reads the released database and writes it again, and make holds its
# DEF and netlist equal to the release's byte for byte (make mend-layout),
# so the GDS is the release's own. The check below starts from the
# released routed netlist, because it takes a start DEF that equals the
# final one for the final itself, and it cannot read the flow's database,
# whose schema is newer than its own. Placement, wires, pins and outline
# are held by the DEF comparison.
[frozen]
start  = "build/eco3/layout/capuchin_mmu.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]

# ------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------

# No cell changes, and the DEF comparison holds every wire
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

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

# The committed pin order is release 1.0's, which release 1.3 keeps
[[rebuilt]]
committed = "doc/pin_order.txt"
built     = "build/eco3/views/pin_order.txt"

# ------------------------------------------------------------------
# Faults in the change
# ------------------------------------------------------------------

# The acknowledge that ends a core reset is held to the operation's ERAT
# invalidations, as in release 1.5
[[fault]]
name  = "exit_left_out"
build = "sh eco/eco4/faults.sh exit_left_out"
fails = "bench"

# The exemption is read at the acknowledge's own edge, where the reset
# exit has already passed
[[fault]]
name  = "exit_one_edge_late"
build = "sh eco/eco4/faults.sh exit_one_edge_late"
fails = "bench"

# The exemption follows the first reset stage, which a one-cycle reset
# has left a cycle earlier
[[fault]]
name  = "exit_from_stage"
build = "sh eco/eco4/faults.sh exit_from_stage"
fails = "bench"

# ------------------------------------------------------------------
# Faults in the register decode
# ------------------------------------------------------------------

# The register offsets' decode, planted in release 1.6's sources: bit
# 11 of the read or the write address is left out, so that an unmapped
# offset from 0x800 to 0x80C aliases a register
[[fault]]
name  = "read_decode_bit11"
build = "patch -p1 -s --fuzz=0 -d build/eco4 < tests/faults/read_decode_bit11.patch"
fails = "bench"

[[fault]]
name  = "write_decode_bit11"
build = "patch -p1 -s --fuzz=0 -d build/eco4 < tests/faults/write_decode_bit11.patch"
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

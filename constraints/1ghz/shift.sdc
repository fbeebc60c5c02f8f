# ------------------------------------------------------------------
# shift.sdc  Scan shift mode timing constraints of the 1.0 GHz grade
# ------------------------------------------------------------------

set_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Scan shift runs at 10 ns in every grade
set shift_period 10000

# The tester drives both clock ports in phase at the shift rate
create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan enable is left free in this mode, because the tester switches it
# between shift and capture on the shift clock. Its setup and hold at
# every scan flop and clock gate test enable are then timed, under the
# budget of the other core ports below.

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival aclk]

# AXI4-Lite port, its reset and scan chain 15
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
                            axi_bready axi_arvalid axi_araddr* axi_rready aresetn scan_in[15]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
                            axi_rvalid axi_rdata* axi_rresp* scan_out[15]}]
set_input_delay  {*}$axi_clock -max 4000 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 4000 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

# Every other port, scan chains 0 to 14 included
set core_inputs  [all_inputs -no_clocks]
set core_outputs [all_outputs]
foreach port [concat $axi_inputs $axi_outputs] {
    set core_inputs  [lsearch -all -inline -not -exact $core_inputs $port]
    set core_outputs [lsearch -all -inline -not -exact $core_outputs $port]
}
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

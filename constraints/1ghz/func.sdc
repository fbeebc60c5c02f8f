# ------------------------------------------------------------------
# func.sdc  Functional mode timing constraints of the 1.0 GHz grade
# ------------------------------------------------------------------

set_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The grade's one period: the core clock at 1.0 GHz, the AXI clock at
# half its rate, and the catch-all port budget half the core period
set clk_period 1000
set half_period [expr {$clk_period / 2}]

create_clock -name clk -period $clk_period [get_ports clk]

# The AXI clock is the core clock divided by 2 outside the block, so
# it is declared on its own port with rising edges aligned to clk.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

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

# Scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# Lookup ports
set lookup_inputs  [get_ports {ls0_req_valid ls0_req_ea* ls0_req_priv* ls0_req_store
                               ls1_req_valid ls1_req_ea* ls1_req_priv* ls1_req_store}]
set lookup_outputs [get_ports {ls0_req_ready ls0_rsp_* ls1_req_ready ls1_rsp_*}]
set_input_delay  {*}$core_clock -max 445 $lookup_inputs
set_input_delay  {*}$core_clock -min 0   $lookup_inputs
set_output_delay {*}$core_clock -max 445 $lookup_outputs
set_output_delay {*}$core_clock -min 0   $lookup_outputs

# Maintenance port
set maintenance_inputs  [get_ports {mnt_req_valid mnt_req_op* mnt_req_src mnt_req_data*}]
set maintenance_outputs [get_ports {mnt_req_ready mnt_ack_valid mnt_ack_src}]
set_input_delay  {*}$core_clock -max 500 $maintenance_inputs
set_input_delay  {*}$core_clock -min 0   $maintenance_inputs
set_output_delay {*}$core_clock -max 500 $maintenance_outputs
set_output_delay {*}$core_clock -min 0   $maintenance_outputs

# Table walker port
set walker_inputs  [get_ports {wk_req_ready wk_rsp_valid wk_rsp_id* wk_rsp_fault wk_rsp_entry*}]
set walker_outputs [get_ports {wk_req_valid wk_req_data* wk_rsp_ready}]
set_input_delay  {*}$core_clock -max 610 $walker_inputs
set_input_delay  {*}$core_clock -min 0   $walker_inputs
set_output_delay {*}$core_clock -max 610 $walker_outputs
set_output_delay {*}$core_clock -min 0   $walker_outputs

# AXI4-Lite port and its reset
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
                            axi_bready axi_arvalid axi_araddr* axi_rready aresetn}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
                            axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$axi_clock -max 1110 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 1110 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

# Core reset
set_input_delay {*}$core_clock -max $half_period [get_ports rst_n]
set_input_delay {*}$core_clock -min 0   [get_ports rst_n]

# Scan ports, chain 15 on the AXI clock
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max $half_period [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay  {*}$core_clock -min 0   [concat $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core_clock -max $half_period $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs
set_input_delay  {*}$axi_clock  -max $half_period [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_clock  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock  -max $half_period [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock  -min 0   [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# A global route that ends with overflow stops the stage here
global_route -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

estimate_parasitics -global_routing
follow_clock_tree
estimate_parasitics -global_routing
puts [format "Global route estimate: worst slack %.1f ps setup, %.1f ps hold, total negative slack %.1f ps" \
          [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold -setup_margin $route_setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt

estimate_parasitics -global_routing
report_design_area
puts [format "Global route estimate after repair: worst slack %.1f ps setup, %.1f ps hold, total negative slack %.1f ps" \
          [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
foreach corner $::env(CORNERS) {
    puts [format "Corner %-5s worst slack %.1f ps setup, %.1f ps hold" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# Detailed routing starts only on a design that nearly meets timing
if {[worst_slack -max] < $route_start_slack} {
    error [format "route: setup missed by %.1f ps on global routes, detailed routing not started" [worst_slack -max]]
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed route: $violations violations"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "Antenna check: $antennas nets"
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
    puts "After antenna repair: $violations violations, $antennas antenna nets"
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def

if {$violations > 0 || $antennas > 0} {
    error "route: $violations routing violations and $antennas antenna nets remain"
}

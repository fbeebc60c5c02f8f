# ------------------------------------------------------------------
# place.tcl  Port buffers, repair and legal placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
puts [format "Placement estimate: worst slack %.1f ps, total negative slack %.1f ps" \
          [worst_slack -max] [total_negative_slack -max]]

# ------------------------------------------------------------------
# Routability trial
# ------------------------------------------------------------------

# A global route that ends with overflow stops the stage here
global_route -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
estimate_parasitics -global_routing
puts [format "Global route estimate: worst slack %.1f ps, total negative slack %.1f ps" \
          [worst_slack -max] [total_negative_slack -max]]

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

write_db      $::env(STAGE_DIR)/placed.odb
write_def     $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/placed.v

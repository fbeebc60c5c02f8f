# ------------------------------------------------------------------
# eco.tcl  Timing repair on the routed and extracted design
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

proc report_slack {label} {
    puts [format "%s: worst slack %.1f ps setup, %.1f ps hold, total negative slack %.1f ps" $label \
              [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
    foreach corner $::env(CORNERS) {
        puts [format "Corner %-5s worst slack %.1f ps setup, %.1f ps hold" $corner \
                  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

proc write_checkpoint {} {
    write_db  $::env(STAGE_DIR)/eco.odb
    write_def $::env(STAGE_DIR)/eco.def
}

lassign [split $signal_layers -] bottom_layer top_layer

# Extraction drops the router's patches, so each checkpoint is written
# ahead of it: the routed input as it stands, then each round's route
write_checkpoint
annotate_routed_wires $::env(STAGE_DIR)/eco.spef
follow_clock_tree
report_slack "Routed"

# ------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------

# A round starts wherever the slack is under its margin, which allows
# for the gap between this extraction and the sign-off's
set round 0
while {([worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin) && $round < $eco_rounds} {
    incr round
    remove_fillers
    global_route -start_incremental
    if {[worst_slack -max] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental

    detailed_route -output_drc $::env(STAGE_DIR)/eco_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
    puts "Round $round: $violations routing violations, $antennas antenna nets"
    if {$violations > 0 || $antennas > 0} {
        error "eco: round $round leaves $violations routing violations and $antennas antenna nets"
    }

    filler_placement $fill_cells
    global_connect
    check_placement
    write_checkpoint

    annotate_routed_wires $::env(STAGE_DIR)/eco.spef
    report_slack "Round $round"
}
puts "Repair rounds: $round"
report_design_area

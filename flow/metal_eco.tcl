# ------------------------------------------------------------------
# metal_eco.tcl  Database, rule check and timing of a metal fix
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set stage_dir $::env(STAGE_DIR)
set final     $stage_dir/$design_top
set block     [ord::get_db_block]

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "Metal fix: $violations routing violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
    error "metal_eco: $violations routing violations and $antennas antenna nets"
}

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

write_db      $final.odb
write_def     $final.def
write_verilog $final.v

annotate_routed_wires $final.spef
follow_clock_tree
puts [format "Design with the fix: worst slack %.1f ps setup, %.1f ps hold, total negative slack %.1f ps" \
          [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
foreach corner $::env(CORNERS) {
    puts [format "Corner %-5s worst slack %.1f ps setup, %.1f ps hold" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------
# Changed paths
# ------------------------------------------------------------------

# Every path through a pin of a changed net, at both corners
set plan [open $::env(FIX_PLAN)]
set changed_nets [split [string trim [read $plan]] "\n"]
close $plan
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $name"
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [get_pins [$iterm getName]]
    }
    foreach corner $::env(CORNERS) {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
            if {[llength $paths] == 0} {
                lappend slacks "   none"
            } else {
                lappend slacks [format "%7.1f" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
            }
        }
        puts [format "Changed path %-26s %-5s setup %s ps, hold %s ps" $name $corner {*}$slacks]
    }
}

# ------------------------------------------------------------------
# scan_enable_timing.tcl  Setup and hold of scan_en in shift mode
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

# Any error on the way ends the run with a failure, never a short table
if {[catch {

source $root/flow/settings.tcl

foreach name {NETLIST_FILE SPEF_FILE SDC_FILE CORNER} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

foreach vt $threshold_types {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "found [llength $found] $group $vt $::env(CORNER) libraries, not one"
        }
        read_liberty $found
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}

read_verilog $::env(NETLIST_FILE)
link_design $design_top
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Paths from scan_en
# ------------------------------------------------------------------

# The worst path to each endpoint, split into scan flip-flops and the
# test enables of the clock gates
foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                   -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no $delay path from scan_en is timed"
    }
    set worst [dict create flop {} gate {}]
    set counts [dict create flop 0 gate 0]
    foreach path $paths {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set kind [expr {[string match "*u_icg/SE" $endpoint] ? "gate" : "flop"}]
        dict incr counts $kind
        if {[dict get $worst $kind] eq "" || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $endpoint]
        }
    }
    foreach kind {flop gate} {
        lassign [dict get $worst $kind] slack endpoint
        puts [format "scan_en %-5s %s %-4s %6d endpoints, worst slack %9.1f ps at %s" \
                  [expr {$delay eq "max" ? "setup" : "hold"}] $::env(CORNER) $kind [dict get $counts $kind] $slack $endpoint]
    }
}

} message]} {
    puts "FAIL   scan_enable_timing: $message"
    exit 1
}

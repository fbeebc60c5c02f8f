# ------------------------------------------------------------------
# stage_timing.tcl  Worst setup path of each pipeline stage
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

# Any error on the way ends the run with a failure, never a short table
if {[catch {

source $root/flow/settings.tcl

foreach name {NETLIST_FILE SPEF_FILE SDC_FILE REPORT_FILE} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
foreach name {NETLIST_FILE SPEF_FILE SDC_FILE} {
    if {![file readable $::env($name)]} {
        error "$name names no readable file ($::env($name))"
    }
}

# ------------------------------------------------------------------
# Slow corner, as the hand-off views read it
# ------------------------------------------------------------------

foreach vt $threshold_types {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "found [llength $found] $group $vt SS libraries, not one"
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

# Port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Name, edges, start instances, end instances. Register names keep the
# RTL hierarchy, joined by dots, so a stage is a pair of name patterns.
set stages {
    {"lookup port to ERAT match"      "E0 to E1"  {u_port*.s0_*}
                                                  {u_erat.hit* u_erat.g_port*}}
    {"miss controller to ERAT match"  "E0 to E1"  {u_miss*}
                                                  {u_erat.hit* u_erat.g_port*}}
    {"lookup port to SLB match"       "E0 to E1"  {u_port*.s0_*}
                                                  {u_slb.hit* u_slb.g_port*}}
    {"miss controller to SLB match"   "E0 to E1"  {u_miss*}
                                                  {u_slb.hit* u_slb.g_port*}}
    {"ERAT match to response"         "E1 to E2"  {u_erat.hit* u_erat.g_port* u_slb.hit* u_slb.g_port* u_port*.s1_*}
                                                  {u_port*.rsp_* u_port*.u_rsp_gate*}}
    {"SLB match to bank request"      "E1 to E2"  {u_erat.hit* u_erat.g_port* u_slb.hit* u_slb.g_port* u_port*.s1_*}
                                                  {u_miss*.request_* u_miss*.u_request_gate* u_xbar.*}}
    {"crossbar to way macros"         "E2 to E3"  {u_xbar.* u_miss*}
                                                  {u_bank*.u_way*.u_ram}}
    {"crossbar to bank registers"     "E2 to E3"  {u_xbar.* u_miss*}
                                                  {u_bank*.read_* u_bank*.u_read_gate*}}
    {"bank read from the way macros"  "E3 to E4"  {u_bank*.u_way*.u_ram}
                                                  {u_bank*}}
    {"bank logic to LRU macro"        "E3 to E4"  {u_bank*}
                                                  {u_bank*.u_lru.u_ram}}
    {"LRU macro to bank logic"        "E3 to E4"  {u_bank*.u_lru.u_ram}
                                                  {u_bank*}}
    {"return crossbar"                "E4 to E5"  {u_bank*.rsp*}
                                                  {u_miss*.result_* u_miss*.u_result_gate* u_miss*.state*}}
    {"response and ERAT fill"         "E5 to E6"  {u_miss*}
                                                  {u_port*.rsp_* u_port*.u_rsp_gate* u_erat.g_entry* u_erat.entry_valid* u_erat.pointer*}}
    {"walk request"                   "E6 to E7"  {u_miss*}
                                                  {u_walker.wk_req_* u_walker.request_* u_walker.u_request_gate*}}
    {"walk response"                  "R to R+1"  {u_walker.response_*}
                                                  {u_miss* u_walker.g_queue* u_walker.queue_* u_walker.busy*}}
}

# Ports: name, inputs or outputs, port pattern
set interfaces {
    {"lookup inputs"          in   {ls0_req_* ls1_req_*}}
    {"lookup outputs"         out  {ls0_* ls1_*}}
    {"maintenance inputs"     in   {mnt_req_*}}
    {"maintenance outputs"    out  {mnt_*}}
    {"walker inputs"          in   {wk_*}}
    {"walker outputs"         out  {wk_*}}
    {"AXI inputs"             in   {axi_*}}
    {"AXI outputs"            out  {axi_*}}
    {"resets"                 in   {rst_n aresetn}}
}

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc instance_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

# A path that starts or ends at a macro rests on its typical-only view
proc basis {path_end} {
    global macro_masters
    set start [[[$path_end path] start_path] pin]
    foreach pin [list $start [$path_end pin]] {
        if {![$pin is_top_level_port] && [get_name [[$pin instance] cell]] in $macro_masters} {
            return estimate
        }
    }
    return measured
}

# One worst path over every path group, or an error
proc worst_path {arguments what} {
    set found [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path_end $found {
        if {[$path_end is_unconstrained]} {
            continue
        }
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        error "no constrained path for $what"
    }
    return $worst
}

proc cells_of {patterns what} {
    set found {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] == 0} {
            error "$what: the pattern $pattern matches no instance"
        }
        lappend found {*}$cells
    }
    return $found
}

proc ports_of {patterns direction what} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend found $port
            }
        }
    }
    if {[llength $found] == 0} {
        error "$what: no $direction port matches $patterns"
    }
    return $found
}

set rows {}
proc add_row {kind name edges path_end} {
    global rows
    set start [[[$path_end path] start_path] pin]
    lappend rows [list $kind $name $edges \
                      [picoseconds [$path_end data_arrival_time]] \
                      [picoseconds [$path_end data_required_time]] \
                      [picoseconds [$path_end slack]] \
                      [basis $path_end] [instance_name $start] [instance_name [$path_end pin]]]
}

foreach stage $stages {
    lassign $stage name edges starts ends
    set path_end [worst_path [list -from [cells_of $starts $name] -to [cells_of $ends $name]] $name]
    add_row stage $name $edges $path_end
}

foreach interface $interfaces {
    lassign $interface name side patterns
    if {$side eq "in"} {
        set path_end [worst_path [list -from [ports_of $patterns input $name]] $name]
    } else {
        set path_end [worst_path [list -to [ports_of $patterns output $name]] $name]
    }
    add_row port $name "" $path_end
}

set path_end [worst_path {} "the block"]
add_row block "whole block" "" $path_end

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
puts $report "# Worst setup path of each pipeline stage and port group, func mode, SS corner"
puts $report "# netlist    $::env(NETLIST_FILE)"
puts $report "# parasitics $::env(SPEF_FILE)"
puts $report "# constraints $::env(SDC_FILE)"
puts $report "# times in ps; arrival and required count from the launching clock edge at the clock pin"
puts $report [format "%-6s %-30s %-9s %9s %9s %8s  %-9s %s" kind name edges arrival required slack basis "start -> end"]
foreach row $rows {
    lassign $row kind name edges arrival required slack basis start end
    puts $report [format "%-6s %-30s %-9s %9s %9s %8s  %-9s %s -> %s" \
                      $kind $name [expr {$edges eq "" ? "-" : $edges}] $arrival $required $slack $basis $start $end]
}
close $report

} message]} {
    puts "stage_timing: FAIL $message"
    exit 1
}

puts "stage_timing: [llength $rows] rows in $::env(REPORT_FILE)"
exit 0

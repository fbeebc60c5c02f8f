# ------------------------------------------------------------------
# check_model_slack.tcl  Port slack of a timing model against the block
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

source $root/flow/settings.tcl

# Interfaces by port name; clocks are left out, every other port must
# fall in exactly one
set interfaces {
    ls0_   {ls0_*}
    ls1_   {ls1_*}
    mnt_   {mnt_*}
    wk_    {wk_*}
    axi_   {axi_*}
    scan_  {scan_*}
    reset  {rst_n aresetn}
}
set clock_ports [list $core_clock_port $axi_clock_port]
set gate_test_pin SE

# Largest difference of a slack between the two runs, in ps
set tolerance 5.0

set checks {
    input_setup   input  max
    input_hold    input  min
    output_setup  output max
    output_hold   output min
}

set liberty_names {slow SS typ TT fast FF}

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}

proc readable {file} {
    if {![file readable $file]} {
        error "no file $file"
    }
    return $file
}

# ------------------------------------------------------------------
# Worst slack of each interface
# ------------------------------------------------------------------

# {check {slack port}} of one interface, from the path ends of its
# ports; a check whose ports have no path gets no entry
proc interface_slacks {ports} {
    global checks
    set found {}
    foreach {check direction side} $checks {
        set own [lsearch -all -inline -exact -index 1 $ports $direction]
        if {![llength $own]} {
            continue
        }
        set objects [get_ports [lmap port $own {lindex $port 0}]]
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        foreach end $ends {
            set path [$end path]
            if {$direction eq "input"} {
                set pin [[$path start_path] pin]
            } else {
                set pin [$path pin]
            }
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $found $check] || $slack < [lindex [dict get $found $check] 0]} {
                dict set found $check [list $slack [get_full_name $pin]]
            }
        }
    }
    return $found
}

# {interface {check {slack port}}} over all interfaces
proc all_slacks {ports} {
    global interfaces
    set found {}
    foreach {interface patterns} $interfaces {
        set own {}
        foreach port $ports {
            foreach pattern $patterns {
                if {[string match $pattern [lindex $port 0]]} {
                    lappend own $port
                    break
                }
            }
        }
        dict set found $interface [interface_slacks $own]
    }
    return $found
}

# Ports of one direction in one interface
proc interface_port_count {interface ports direction} {
    global interfaces
    set count 0
    foreach port $ports {
        lassign $port name port_direction
        if {$port_direction ne $direction} {
            continue
        }
        foreach pattern [dict get $interfaces $interface] {
            if {[string match $pattern $name]} {
                incr count
                break
            }
        }
    }
    return $count
}

# A port slack is INF where no path is timed
proc timed {slack} {
    return [expr {[string is double -strict $slack] && ![string equal -nocase [string trimleft $slack +-] inf]}]
}

# {port {setup hold}} of every port. A port that nothing inside reads
# or drives counts as untimed, because the timer gives its slack as the
# negative of its arrival.
proc port_slacks {ports} {
    set found {}
    foreach port $ports {
        lassign $port name direction
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        if {$direction eq "input"} {
            set edges [$vertex out_edge_iterator]
        } else {
            set edges [$vertex in_edge_iterator]
        }
        set connected [$edges has_next]
        $edges finish
        if {$connected} {
            set object [get_ports $name]
            dict set found $name [list [get_property $object slack_max] [get_property $object slack_min]]
        } else {
            dict set found $name {INF INF}
        }
    }
    return $found
}

# ------------------------------------------------------------------
# The block
# ------------------------------------------------------------------

# {name direction} of each port bit, each in exactly one interface,
# and no interface without ports
proc block_ports {} {
    global interfaces clock_ports
    set ports {}
    set owned {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set owners 0
        foreach {interface patterns} $interfaces {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    incr owners
                    dict incr owned $interface
                    break
                }
            }
        }
        if {$owners != 1} {
            error "port $name lies in $owners interfaces"
        }
        lappend ports [list $name [get_property $port direction]]
    }
    foreach {interface patterns} $interfaces {
        if {![dict exists $owned $interface]} {
            error "no port in the interface $interface"
        }
    }
    return $ports
}

# Early and late rising clock arrival at a register clock pin
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        error "no rising arrival of $clock at $pin in: $text"
    }
    return [list $early $late]
}

proc time_block {} {
    global design_top platform_dir threshold_types macro_masters liberty_names clock_gate_cells gate_test_pin
    require {MODE CORNER NETLIST_FILE SPEF_FILE SDC_FILE RESULT_FILE THREADS}
    sta::set_thread_count $::env(THREADS)

    set corner [dict get $liberty_names $::env(CORNER)]
    foreach vt $threshold_types {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # The kit has two SIMPLE RVT files at FF, which the views read
            # in the same order
            set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            if {[llength $found] == 0} {
                error "found no Liberty file of $group $vt at $corner"
            }
            foreach file $found {
                read_liberty $file
            }
        }
    }
    foreach master $macro_masters {
        read_liberty [readable $platform_dir/lib/NLDM/$master.lib]
    }

    read_verilog [readable $::env(NETLIST_FILE)]
    link_design $design_top
    read_spef [readable $::env(SPEF_FILE)]

    # Port budgets count from the registers' mean clock arrival
    set ::clock_tree_built 1
    read_sdc [readable $::env(SDC_FILE)]
    set_propagated_clock [all_clocks]

    # The budgets as the timer holds them, with their reference registers
    set budgets [file rootname $::env(RESULT_FILE)].budgets.sdc
    write_sdc -no_timestamp -digits 4 $budgets

    # With its test enable held at 1, as in shift, a clock gate's one
    # arc that passes the rising edge has no condition, and the timer
    # drops it for the conditioned falling arc that the constant selects.
    # The gated registers would then be clocked on the falling edge, so
    # the enable is left free there, which keeps both arcs.
    set held {}
    foreach master $clock_gate_cells {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            set pin [get_pins [get_full_name $cell]/$gate_test_pin]
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held $pin
            }
        }
    }
    if {[llength $held]} {
        set_logic_dc $held
    }
    puts "clock gates with the test enable held at 1: [llength $held]"

    set references {}
    set input [open $budgets]
    foreach line [split [read $input] \n] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
                 $line -> direction clock pin]} {
            if {![dict exists $references $pin]} {
                dict set references $pin [concat $clock [clock_arrival $pin $clock]]
            }
        }
    }
    close $input
    if {![dict size $references]} {
        error "the budgets name no reference register"
    }

    set ports [block_ports]
    set result [dict create mode $::env(MODE) corner $::env(CORNER) ports $ports \
                    budgets $budgets references $references slacks [all_slacks $ports] \
                    port_slacks [port_slacks $ports]]
    set output [open $::env(RESULT_FILE).part w]
    puts $output $result
    close $output
    file rename -force $::env(RESULT_FILE).part $::env(RESULT_FILE)

    dict for {pin arrival} $references {
        puts [format "reference %-50s %-5s early %8.2f late %8.2f" $pin {*}$arrival]
    }
    dict for {interface found} [dict get $result slacks] {
        dict for {check worst} $found {
            puts [format "block %-6s %-13s %9.2f %s" $interface $check {*}$worst]
        }
    }
}

# ------------------------------------------------------------------
# The trial top around the model
# ------------------------------------------------------------------

# The two runs see the same ports. The clocks are defined on the top's
# ports and propagated, with no tree and no latency, because the model's
# arcs count from its own clock pin and already hold the block's
# insertion delay: each setup and hold arc is less the capture
# register's clock arrival and each clock-to-output arc includes the
# launch register's. Its clock-tree arcs only inform a top's tree and
# add to no path. Neither run has a driving cell, as the model was
# written from the same copy of the constraints: a driver at the top
# would see only the model's pin capacitance, and one on the block's
# clock port would move every register's arrival, which no arc of the
# model carries. The model's checks hold the block's derates and its
# clock-to-output arcs do not, so the top keeps the mode's cell and net
# derates, which act on delay arcs only.

# A top whose ports, one for each port of the block, wire straight to
# the model
proc write_top {ports file} {
    global design_top clock_ports
    set buses {}
    set directions {}
    foreach port [concat [lmap name $clock_ports {list $name input}] $ports] {
        lassign $port name direction
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
            dict lappend buses $bus [list $index $direction]
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set output [open $file w]
    puts $output "module model_top ([join [dict keys $buses] {, }]);"
    set connections {}
    dict for {name bits} $buses {
        if {[llength $bits]} {
            set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
            puts $output "  [lindex $bits 0 1] \[[lindex $indices end]:[lindex $indices 0]\] $name;"
        } else {
            puts $output "  [dict get $directions $name] $name;"
        }
        lappend connections ".$name\($name\)"
    }
    puts $output "  $design_top u_block ([join $connections {, }]);"
    puts $output "endmodule"
    close $output
}

# The block's budgets at the top. The block counts them from a reference
# register's clock arrival, which the model does not hold, so each
# input delay grows by that arrival and each output delay shrinks by it
# (early for -min, late for -max). The macros' own derates live inside
# the model, so their lines are left out.
proc read_budgets {file references} {
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    set count 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
            continue
        }
        if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                 $line -> command value before pin after]} {
            if {![dict exists $references $pin]} {
                error "no clock arrival of the reference register $pin"
            }
            lassign [dict get $references $pin] clock early late
            set sides {}
            foreach side {min max} {
                if {[regexp -- "(^| )-${side}( |\$)" "$before $after"]} {
                    lappend sides $side
                }
            }
            if {![llength $sides]} {
                set sides {min max}
            }
            foreach side $sides {
                set arrival [expr {$side eq "min" ? $early : $late}]
                set shift [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
                set options [regsub -all -- {(^| )-(min|max)( |$)} $before { }]
                eval [list $command [expr {$value + $shift}]] $options -$side $after
            }
            incr count
            continue
        }
        if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|-reference_pin} $line]} {
            error "a budget line names an object inside the block: $line"
        }
        eval $line
    }
    if {!$count} {
        error "no port budget in $file"
    }
}

proc time_model {} {
    global design_top checks tolerance
    require {MODE CORNER MODEL_DIR BLOCK_DIR REPORT_FILE}
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    set run    ${mode}_$corner

    set input [open [readable $::env(BLOCK_DIR)/$run.block]]
    set block [read $input]
    close $input
    if {[dict get $block mode] ne $mode || [dict get $block corner] ne $corner} {
        error "the block's figures are of [dict get $block mode] [dict get $block corner], not $mode $corner"
    }

    set model [readable $::env(MODEL_DIR)/${design_top}_$run.lib]
    read_liberty $model
    if {![llength [get_lib_cells ${design_top}_$run/$design_top]]} {
        error "$model holds no cell $design_top in a library ${design_top}_$run"
    }

    set top_file [file rootname $::env(REPORT_FILE)].top.v
    write_top [dict get $block ports] $top_file
    read_verilog $top_file
    link_design model_top
    read_budgets [readable [dict get $block budgets]] [dict get $block references]

    # Ports at the top carry the block's port names
    set ports [lmap port [dict get $block ports] {list [lindex $port 0] [lindex $port 1]}]
    set slacks [all_slacks $ports]
    set model_port_slacks [port_slacks $ports]

    # One line per comparison, in the order of the interfaces
    set lines {}
    set failures 0
    lappend lines "Model ${design_top}_$run against the routed block, $mode mode, $corner corner"
    lappend lines [format "       %-32s %9s %9s %10s  %s" "comparison (slack, ps)" block model difference "worst port (block, model)"]
    dict for {interface found} [dict get $block slacks] {
        foreach {check direction side} $checks {
            set name $run.$interface.$check
            set in_block [dict exists $found $check]
            set in_model [dict exists [dict get $slacks $interface] $check]
            if {!$in_block && !$in_model} {
                set owned [interface_port_count $interface $ports $direction]
                if {$owned} {
                    lappend lines [format "FAIL   %-32s no path in either run from or to its %d ports" $name $owned]
                    incr failures
                }
                continue
            }
            if {!$in_block || !$in_model} {
                lappend lines [format "FAIL   %-32s a path only in the %s" $name [expr {$in_block ? "block" : "model"}]]
                incr failures
                continue
            }
            lassign [dict get $found $check] block_slack block_port
            lassign [dict get $slacks $interface $check] model_slack model_port
            set difference [expr {$model_slack - $block_slack}]
            set passed [expr {abs($difference) <= $tolerance}]
            if {!$passed} {
                incr failures
            }
            lappend lines [format "%-6s %-32s %9.2f %9.2f %+10.2f  %s, %s" [expr {$passed ? "PASS" : "FAIL"}] \
                               $name $block_slack $model_slack $difference $block_port $model_port]
        }
    }

    # Every port on its own. A port timed in one run only fails, and so
    # does a port whose model promises more than the tolerance beyond the
    # block's slack, so that a lost or short arc is found even where it
    # binds no interface. A model that is more pessimistic on a single
    # port is reported, not failed: on a few cell arcs the router's timer,
    # which wrote the model, and this one differ by a few ps themselves.
    set block_port_slacks [dict get $block port_slacks]
    foreach {interface patterns} $::interfaces {
        set name $run.$interface.ports
        set timed 0
        set beyond 0
        set optimistic {}
        set largest 0.0
        set worst "none"
        set unmatched {}
        foreach port $ports {
            lassign $port port_name direction
            if {![interface_port_count $interface [list $port] $direction]} {
                continue
            }
            foreach side {0 1} check {setup hold} {
                set in_block [lindex [dict get $block_port_slacks $port_name] $side]
                set in_model [lindex [dict get $model_port_slacks $port_name] $side]
                if {![timed $in_block] || ![timed $in_model]} {
                    if {[timed $in_block] || [timed $in_model]} {
                        lappend unmatched "$port_name $check"
                    }
                    continue
                }
                incr timed
                set difference [expr {$in_model - $in_block}]
                if {abs($difference) > $tolerance} {
                    incr beyond
                }
                if {$difference > $tolerance} {
                    lappend optimistic [format "%s %s %+.2f" $port_name $check $difference]
                }
                if {abs($difference) > abs($largest)} {
                    set largest $difference
                    set worst "$port_name $check"
                }
            }
        }
        if {[llength $unmatched]} {
            lappend lines [format "FAIL   %-32s %d port checks timed in one run only: %s" $name [llength $unmatched] \
                               [join [lrange $unmatched 0 9] {, }]]
            incr failures
        } elseif {!$timed} {
            lappend lines [format "FAIL   %-32s no port timed" $name]
            incr failures
        } elseif {[llength $optimistic]} {
            lappend lines [format "FAIL   %-32s %d port checks with more slack in the model: %s" $name [llength $optimistic] \
                               [join [lrange $optimistic 0 9] {, }]]
            incr failures
        } else {
            lappend lines [format "PASS   %-32s %d port checks timed in both, largest difference %+.2f ps (%s), %d beyond %.0f ps" \
                               $name $timed $largest $worst $beyond $tolerance]
        }
    }

    lappend lines [expr {$failures ? "$failures comparisons failed ($mode $corner)" \
                                   : "all comparisons within $tolerance ps ($mode $corner)"}]
    return [list $failures [join $lines \n]]
}

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

# Any error on the way is a failed check, never a silent pass
set status [catch {
    require ROLE
    switch -- $::env(ROLE) {
        block {
            time_block
            set failures 0
        }
        model {
            lassign [time_model] failures report
            set output [open $::env(REPORT_FILE) w]
            puts $output $report
            close $output
            puts $report
        }
        default {
            error "ROLE is neither block nor model"
        }
    }
} message]

if {$status} {
    set line "FAIL   check_model_slack          $message"
    puts $line
    if {[info exists ::env(REPORT_FILE)]} {
        set output [open $::env(REPORT_FILE) w]
        puts $output $line
        close $output
    }
    exit 1
}
exit [expr {$failures ? 1 : 0}]

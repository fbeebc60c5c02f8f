# ------------------------------------------------------------------
# check_timing_models.tcl  Port arcs of the block's timing models
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc check {name passed detail} {
    global failures
    puts [format "%-6s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# Any error on the way is a failed check, never a silent pass
if {[catch {

# ------------------------------------------------------------------
# Models and a test bench around them
# ------------------------------------------------------------------

source $root/flow/settings.tcl

set corners {slow typ fast}

set inputs {
    ls0_req_valid clk
    ls1_req_valid clk
    mnt_req_valid clk
    wk_rsp_valid  clk
    axi_arvalid   aclk
}
set outputs {
    ls0_rsp_valid clk
    ls1_rsp_valid clk
    mnt_ack_valid clk
    wk_req_valid  clk
    axi_rvalid    aclk
}

foreach name {MODEL_DIR WORK_DIR} {
    if {![info exists ::env($name)] || ![file isdirectory $::env($name)]} {
        error "$name names no folder"
    }
}
if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
    error "MODE names neither func nor shift"
}
set mode $::env(MODE)

define_corners {*}$corners
foreach corner $corners {
    set model $::env(MODEL_DIR)/${design_top}_${mode}_$corner.lib
    if {![file readable $model]} {
        error "no timing model $model"
    }
    read_liberty -corner $corner $model
}

# The bench wires the sampled ports and both clocks, and leaves the
# other pins of the block open
set ports [concat {clk aclk} [dict keys $inputs] [dict keys $outputs]]
set connections {}
foreach port $ports {
    lappend connections ".$port\($port\)"
}
set bench_file $::env(WORK_DIR)/model_check_$mode.v
set bench [open $bench_file w]
puts $bench "module model_check ([join $ports {, }]);"
foreach port [concat {clk aclk} [dict keys $inputs]] {
    puts $bench "  input $port;"
}
foreach port [dict keys $outputs] {
    puts $bench "  output $port;"
}
puts $bench "  $design_top u_block ([join $connections {, }]);"
puts $bench "endmodule"
close $bench

read_verilog $bench_file
link_design model_check

# The block's core period, unless a speed grade's settings give its own
if {![info exists clock_period_ps]} {
    set clock_period_ps 1111
}
puts [format "       clocks clk %d ps, aclk %d ps" $clock_period_ps [expr {2 * $clock_period_ps}]]

# The model's arcs count from the clock at the port, which holds only
# with propagated clocks
create_clock -name clk  -period $clock_period_ps [get_ports clk]
create_clock -name aclk -period [expr {2 * $clock_period_ps}] [get_ports aclk]
set_propagated_clock [all_clocks]
dict for {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load 10 [get_ports $port]
}

# ------------------------------------------------------------------
# Arcs at each corner
# ------------------------------------------------------------------

# A search frees the path ends of the one before, so each is read at once
proc path_end {to side corner} {
    set found [find_timing_paths -to $to -path_delay $side -corner $corner]
    if {[llength $found] != 1} {
        error "no $side path to [get_full_name $to] at the $corner corner"
    }
    return [lindex $found 0]
}

puts [format "       %-6s %-15s %-22s %9s %9s" corner port arc "max (ps)" "min (ps)"]
set arcs {}
foreach corner $corners {
    dict for {port clock} $inputs {
        set pin [get_pins u_block/$port]
        set setup [sta::time_sta_ui [[path_end $pin max $corner] margin]]
        set hold  [sta::time_sta_ui [[path_end $pin min $corner] margin]]
        puts [format "       %-6s %-15s %-22s %9.1f %9.1f" $corner $port "setup, hold to $clock" $setup $hold]
    }
    dict for {port clock} $outputs {
        set late  [sta::time_sta_ui [[path_end [get_ports $port] max $corner] data_arrival_time]]
        set early [sta::time_sta_ui [[path_end [get_ports $port] min $corner] data_arrival_time]]
        dict set arcs $port $corner [list $late $early]
        puts [format "       %-6s %-15s %-22s %9.1f %9.1f" $corner $port "$clock to output" $late $early]
    }
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# A model written with several corners loaded carries the slow corner's
# clock-to-output at every corner
set unordered {}
dict for {port times} $arcs {
    foreach side {0 1} {
        set slow [lindex [dict get $times slow] $side]
        set typ  [lindex [dict get $times typ] $side]
        set fast [lindex [dict get $times fast] $side]
        if {!($fast < $typ && $typ < $slow)} {
            lappend unordered [format "%s %s %.1f/%.1f/%.1f" $port [lindex {max min} $side] $fast $typ $slow]
        }
    }
}
check corners.clock_to_output [expr {[llength $unordered] == 0}] \
    "$mode: [llength $unordered] of [expr {2 * [dict size $arcs]}] arcs not shorter at fast than typ than slow [join $unordered {, }]"

} message]} {
    puts "FAIL   check_timing_models          $message"
    exit 1
}

puts [expr {$failures ? "$failures checks failed" : "all checks passed"}]
exit [expr {$failures ? 1 : 0}]

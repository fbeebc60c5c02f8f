# ------------------------------------------------------------------
# vt_slack.tcl  Setup slack at the cells of each threshold type
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

# Any error on the way ends the run with a failure, never a short table
if {[catch {

source $root/flow/settings.tcl

foreach name {NETLIST_FILE SPEF_FILE SDC_FILE REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

# Upper bin edges in ps, the last bin open
set edges {140 200 300}
if {[info exists ::env(SLACK_BINS)] && $::env(SLACK_BINS) ne ""} {
    set edges $::env(SLACK_BINS)
}
if {[lsort -real $edges] ne $edges} {
    error "the bin edges $edges are not in rising order"
}

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        if {[llength $found] != 1} {
            error "found [llength $found] $group $vt SS libraries, not one"
        }
        read_liberty [lindex $found 0]
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}

read_verilog $::env(NETLIST_FILE)
if {![link_design $design_top]} {
    error "cannot link $design_top"
}
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Worst slack through each cell
# ------------------------------------------------------------------

# A cell's slack is the worst setup slack over its output pins. Cells
# whose outputs reach no timed endpoint go into their own column.
set labels {}
set lower ""
foreach edge $edges {
    lappend labels [expr {$lower eq "" ? "<$edge" : "$lower-$edge"}]
    set lower $edge
}
lappend labels ">$lower"
lappend labels untimed

set counts [dict create]
foreach vt {R L SL} {
    foreach label $labels {
        dict set counts $vt $label 0
    }
}
set worst [dict create R "" L "" SL ""]

foreach instance [get_cells *] {
    set library_cell [$instance liberty_cell]
    if {$library_cell eq "NULL" || $library_cell eq ""} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_name $library_cell] -> vt]} {
        continue
    }

    set slack ""
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e6} {
            continue
        }
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }

    if {$slack eq ""} {
        set label untimed
    } else {
        set label [lindex $labels end-1]
        foreach edge $edges candidate [lrange $labels 0 end-2] {
            if {$slack < $edge} {
                set label $candidate
                break
            }
        }
        if {[dict get $worst $vt] eq "" || $slack < [dict get $worst $vt]} {
            dict set worst $vt $slack
        }
    }
    dict set counts $vt $label [expr {[dict get $counts $vt $label] + 1}]
}

set slvt_cells 0
foreach label $labels {
    incr slvt_cells [dict get $counts SL $label]
}
set lvt_cells 0
foreach label $labels {
    incr lvt_cells [dict get $counts L $label]
}
if {$slvt_cells + $lvt_cells == 0} {
    error "no LVT or SLVT cell in $::env(NETLIST_FILE)"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
puts $report "# Standard cells by worst setup slack at their outputs (ps), SS, func mode, flow timer"
puts $report "# netlist     $::env(NETLIST_FILE)"
puts $report "# parasitics  $::env(SPEF_FILE)"
puts $report "# constraints $::env(SDC_FILE)"
puts $report [format "%-6s %8s %s %10s" type cells [join [lmap label $labels {format %9s $label}] ""] "worst (ps)"]
foreach vt {R L SL} {
    set total 0
    set row ""
    foreach label $labels {
        set count [dict get $counts $vt $label]
        incr total $count
        append row [format %9d $count]
    }
    set worst_slack [dict get $worst $vt]
    puts $report [format "%-6s %8d %s %10s" $vt $total $row \
                      [expr {$worst_slack eq "" ? "-" : [format %.1f $worst_slack]}]]
}
foreach vt {R L SL} {
    foreach label $labels {
        puts $report "VT slack_${vt}_[string map {< lt > gt - _} $label] [dict get $counts $vt $label]"
    }
}
close $report

} message]} {
    puts "FAIL   vt_slack: $message"
    exit 1
}

puts "vt_slack: $slvt_cells SLVT cells binned in $::env(REPORT_FILE)"
exit 0

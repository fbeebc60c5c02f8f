# ------------------------------------------------------------------
# report.tcl  Timing and figures of a stage in one mode
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set mode   $::env(MODE)
set report $::env(STAGE_DIR)/$mode

# Estimated wires up to the clock tree, extracted ones once routed
if {[info exists ::env(ROUTED)]} {
    annotate_routed_wires $report.spef
} else {
    if {[info exists ::env(AFTER_TREE)]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
}
if {[info exists ::env(AFTER_TREE)]} {
    follow_clock_tree
}

report_checks -path_delay max -group_path_count 30 -format end      > $report.ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report.paths.rpt
report_checks -path_delay min -group_path_count 30 -format end      > $report.hold_ends.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $report.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set cells     0
set slvt      0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] ne "CORE_SPACER"} {
        set used_area [expr {$used_area + $area}]
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set figures [open $report.figures w]
puts $figures [format "%-22s %s" mode $mode]
puts $figures [format "%-22s %.1f" wns_ps [worst_slack -max]]
puts $figures [format "%-22s %.1f" tns_ps [total_negative_slack -max]]
puts $figures [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
        puts $figures [format "%-22s %.1f" wns_${corner}_ps [worst_slack -max -corner $corner]]
        puts $figures [format "%-22s %.1f" hold_${corner}_ps [worst_slack -min -corner $corner]]
    }
}
# Worst port paths of each interface
foreach interface {ls0 ls1 mnt wk axi scan} {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" ${interface}_*]
        if {[llength $ports] == 0} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set path [lindex [find_timing_paths $side $ports -path_delay $delay] 0]
            if {$path eq ""} {
                error "report: no $check path $side the $interface ${direction}s"
            }
            puts $figures [format "%-22s %.1f" ${interface}_${direction}_${check}_ps [get_property $path slack]]
        }
    }
}

if {[info exists ::env(ROUTED)]} {
    set length 0
    foreach net [$block getNets] {
        if {[set wire [$net getWire]] ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    puts $figures [format "%-22s %.0f" wire_length_um [expr {$length / double($dbu)}]]
}
puts $figures [format "%-22s %d" cells $cells]
puts $figures [format "%-22s %.3f" slvt_share [expr {double($slvt) / $cells}]]
puts $figures [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $figures [format "%-22s %.3f" utilization [expr {$used_area / $core_area}]]
close $figures

puts [read [open $report.figures]]
report_design_area

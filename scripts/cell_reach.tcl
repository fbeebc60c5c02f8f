# ------------------------------------------------------------------
# cell_reach.tcl  Setup slack of each logic cell against spare cost
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock seconds]

# Any error on the way ends the run with a failure, never a short table
if {[catch {

source $root/flow/settings.tcl

foreach name {NETLIST_FILE SPEF_FILE SDC_FILE REACH_TABLE POSITIONS_FILE SPARE_PREFIX WORK_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {NETLIST_FILE SPEF_FILE SDC_FILE REACH_TABLE POSITIONS_FILE} {
    if {![file readable $::env($name)]} {
        error "$name names no readable file ($::env($name))"
    }
}
set prefix $::env(SPARE_PREFIX)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

# ------------------------------------------------------------------
# Cost table
# ------------------------------------------------------------------

# One line per whole um from 0: "d cost1_ps cost2_ps"
set costs {}
set handle [open $::env(REACH_TABLE)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]
        || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
        error "$::env(REACH_TABLE) line $number: want 'd cost1_ps cost2_ps', got '$line'"
    }
    lassign $line distance cost1 cost2
    if {$distance != [llength $costs]} {
        error "$::env(REACH_TABLE) line $number: distance $distance, [llength $costs] expected"
    }
    if {[llength $costs] > 0 && !($cost1 > [lindex $costs end 0] && $cost2 > [lindex $costs end 1])} {
        error "$::env(REACH_TABLE) line $number: the cost does not grow with the distance"
    }
    lappend costs [list $cost1 $cost2]
}
close $handle
if {[llength $costs] < 2} {
    error "$::env(REACH_TABLE) holds [llength $costs] distances"
}
set table_end [expr {[llength $costs] - 1}]

# Cost at a distance, linear between whole um. The added delay grows
# faster than the wire, so the chord errs on the safe side.
proc cost_at {distance column} {
    global costs table_end
    if {$distance > $table_end} {
        return ""
    }
    set low [expr {min(int(floor($distance)), $table_end - 1)}]
    set share [expr {$distance - $low}]
    set below [lindex $costs $low $column]
    set above [lindex $costs [expr {$low + 1}] $column]
    return [expr {$below + $share * ($above - $below)}]
}

# Distance that a cost column reaches within a slack, "" for none
proc reach_of {slack column} {
    global costs table_end
    if {[lindex $costs 0 $column] > $slack} {
        return ""
    }
    for {set distance 1} {$distance <= $table_end} {incr distance} {
        set above [lindex $costs $distance $column]
        if {$above > $slack} {
            set below [lindex $costs [expr {$distance - 1}] $column]
            return [expr {$distance - 1 + ($slack - $below) / ($above - $below)}]
        }
    }
    return $table_end
}

proc cost_text {cost} {
    return [expr {$cost eq "" ? "beyond the table" : [format "%.1f ps" $cost]}]
}

proc cost_column {cost} {
    return [expr {$cost eq "" ? "-" : [format %.1f $cost]}]
}

# ------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------

set spare_kinds {}
set spare_names [dict create]
set distances [dict create]
set handle [open $::env(POSITIONS_FILE)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        prefix {}
        spare {
            if {[llength $words] != 5} {
                error "$::env(POSITIONS_FILE) line $number: cannot read '$line'"
            }
            if {[string match $prefix* [lindex $words 1]]} {
                dict incr spare_kinds [lindex $words 2]
                dict set spare_names [lindex $words 1] [lindex $words 2]
            }
        }
        cell {
            if {[llength $words] != 7 || ![string is double -strict [lindex $words 5]]} {
                error "$::env(POSITIONS_FILE) line $number: cannot read '$line'"
            }
            dict set distances [lindex $words 1] [lindex $words 5]
        }
        default {
            error "$::env(POSITIONS_FILE) line $number: cannot read '$line'"
        }
    }
}
close $handle
if {[dict size $spare_names] == 0} {
    error "no spare named $prefix* in $::env(POSITIONS_FILE)"
}
if {[dict size $distances] == 0} {
    error "no cell in $::env(POSITIONS_FILE)"
}

# ------------------------------------------------------------------
# Slow corner with parasitics
# ------------------------------------------------------------------

sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Every threshold flavour is read, so that a cell of any flavour links
foreach vt {RVT LVT SLVT} {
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

# Outputs that drive no load have no parasitics (open spare outputs,
# unused carries and macro bits), every other driver must have them
if {![read_spef $::env(SPEF_FILE)]} {
    error "cannot read $::env(SPEF_FILE)"
}
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        set net [[sta::find_pin $name] net]
        if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
            lappend bare $name
        }
    }
}
if {[llength $bare] > 0} {
    error "$::env(SPEF_FILE) leaves [llength $bare] driven nets without parasitics, such as [lindex $bare 0]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Logic cells and their slack
# ------------------------------------------------------------------

# Spares, physical cells, macros, clock gates and every cell whose output
# carries a clock are left out; a spare fix never goes into the tree
set counts [dict create spare 0 physical 0 macro 0 clock_gate 0 clock_tree 0]
set cells {}
set unconstrained {}
set no_position {}
set spares_found 0
foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    set distance ""
    if {[dict exists $distances $name]} {
        set distance [dict get $distances $name]
        dict unset distances $name
    }
    if {[string match $prefix* $name]} {
        dict incr counts spare
        if {[dict exists $spare_names $name]} {
            incr spares_found
        }
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} $master]} {
        dict incr counts physical
        continue
    }
    if {$master in $macro_masters} {
        dict incr counts macro
        continue
    }
    if {[string match ICG* $master]} {
        dict incr counts clock_gate
        continue
    }
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    if {[llength $outputs] == 0} {
        error "$name ($master) has no output pin"
    }
    set slack ""
    set clocked 0
    foreach pin $outputs {
        if {[llength [get_property $pin clocks]] > 0} {
            set clocked 1
            break
        }
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
        }
    }
    if {$clocked} {
        dict incr counts clock_tree
        continue
    }
    if {$distance eq ""} {
        lappend no_position $name
        continue
    }
    if {$slack eq ""} {
        lappend unconstrained [list $name $distance]
    } else {
        lappend cells [list $name $slack $distance [cost_at $distance 0] [cost_at $distance 1]]
    }
}
if {[llength $no_position] > 0} {
    error "[llength $no_position] logic cells have no place in $::env(POSITIONS_FILE), such as [lindex $no_position 0]"
}
set logic [expr {[llength $cells] + [llength $unconstrained]}]
if {$logic == 0} {
    error "no logic cells in $::env(NETLIST_FILE)"
}
if {[llength $cells] == 0} {
    error "no logic cell has a constrained path"
}

if {$spares_found != [dict size $spare_names]} {
    error "[expr {[dict size $spare_names] - $spares_found}] spares of $::env(POSITIONS_FILE) are not in the netlist"
}
if {[dict size $distances] > 0} {
    error "[dict size $distances] cells of $::env(POSITIONS_FILE) are not in the netlist, such as [lindex [dict keys $distances] 0]"
}

# ------------------------------------------------------------------
# Rule of one spare
# ------------------------------------------------------------------

# A cell beyond the table has no cost and fails
set rows {}
foreach cell $cells {
    lassign $cell name slack distance cost1 cost2
    set margin [expr {$cost1 eq "" ? -1e30 : $slack - $cost1}]
    lappend rows [list $name $slack $distance $cost1 $cost2 $margin]
}
set rows [lsort -real -index 5 $rows]
set failing 0
set two_fit 0
set two_worst ""
foreach row $rows {
    lassign $row name slack distance cost1 cost2 margin
    if {$margin < 0} {
        incr failing
    }
    if {$cost2 ne "" && $slack >= $cost2} {
        incr two_fit
    }
    if {$cost2 ne "" && ($two_worst eq "" || $slack - $cost2 < [lindex $two_worst 1] - [lindex $two_worst 4])} {
        set two_worst $row
    }
}
set worst_slack [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set worst_name [lindex [lsearch -inline -real -index 1 $rows $worst_slack] 0]

# Per-cell file
set out [open $work_dir/cell_reach.txt w]
puts $out "# name slack_ps d_um cost1_ps cost2_ps, worst slack-minus-cost first, written by scripts/cell_reach.tcl"
puts $out "# netlist $::env(NETLIST_FILE), parasitics $::env(SPEF_FILE), constraints $::env(SDC_FILE)"
foreach row $rows {
    lassign $row name slack distance cost1 cost2
    puts $out [format "%s %.1f %.2f %s %s" $name $slack $distance [cost_column $cost1] [cost_column $cost2]]
}
foreach cell $unconstrained {
    lassign $cell name distance
    puts $out [format "%s unconstrained %.2f %s %s" $name $distance \
                   [cost_column [cost_at $distance 0]] [cost_column [cost_at $distance 1]]]
}
close $out

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts ""
puts "Netlist       $::env(NETLIST_FILE)"
puts "Parasitics    $::env(SPEF_FILE), $unannotated drivers without parasitics, none with a load"
puts "Constraints   $::env(SDC_FILE), SS, RVT, LVT and SLVT libraries"
puts "Spares        [dict size $spare_names] named $prefix*, [dict size $spare_kinds] kinds"
puts [format "Cells         %d logic, %d of them unconstrained; left out: %s" $logic [llength $unconstrained] \
          [join [lmap {kind count} $counts {format "%s %d" [string map {_ " "} $kind] $count}] ", "]]
puts [format "Worst slack   %.1f ps at %s, block %.1f ps" $worst_slack $worst_name [worst_slack -max]]
puts ""

puts "Cost of a fix (ps)"
puts [format "  %8s  %10s  %10s" "d (um)" "one spare" "two spares"]
foreach distance {0 10 20 30 33.5 40} {
    puts [format "  %8s  %10s  %10s" $distance [cost_column [cost_at $distance 0]] [cost_column [cost_at $distance 1]]]
}
puts ""

puts "Distance to the farthest spare kind"
set bins {{0 10} {10 20} {20 30} {30 1e9}}
puts [format "  %-10s  %7s  %6s" "d (um)" cells share]
foreach bin $bins {
    lassign $bin low high
    set count 0
    foreach row $rows {
        if {[lindex $row 2] >= $low && [lindex $row 2] < $high} {
            incr count
        }
    }
    foreach cell $unconstrained {
        if {[lindex $cell 1] >= $low && [lindex $cell 1] < $high} {
            incr count
        }
    }
    set label [expr {$high > 1e8 ? "$low and up" : "$low to $high"}]
    puts [format "  %-10s  %7d  %5.1f%%" $label $count [expr {100.0 * $count / $logic}]]
}
puts ""

puts "Slack less the cost of one spare, constrained cells"
set bins {{-1e31 0} {0 25} {25 50} {50 100} {100 200} {200 400} {400 1e9}}
puts [format "  %-12s  %7s  %6s" "ps" cells share]
foreach bin $bins {
    lassign $bin low high
    set count 0
    foreach row $rows {
        if {[lindex $row 5] >= $low && [lindex $row 5] < $high} {
            incr count
        }
    }
    set label [expr {$low < -1e30 ? "below 0" : $high > 1e8 ? "$low and up" : "$low to $high"}]
    puts [format "  %-12s  %7d  %5.1f%%" $label $count [expr {100.0 * $count / [llength $rows]}]]
}
puts ""

if {[llength $unconstrained] > 0} {
    set listed [lmap cell [lrange $unconstrained 0 4] {lindex $cell 0}]
    puts "Unconstrained [llength $unconstrained] logic cells have no timed path, such as [join $listed {, }]"
}
set reaches {}
foreach column {0 1} {
    set reach [reach_of $worst_slack $column]
    if {$reach eq ""} {
        lappend reaches "no distance"
    } elseif {$reach == $table_end} {
        lappend reaches "$table_end um or more"
    } else {
        lappend reaches [format "%.1f um" $reach]
    }
}
puts [format "Worst path    %.1f ps: one spare reaches %s, two spares %s" $worst_slack {*}$reaches]
puts [format "Two spares    %d of %d constrained logic cells (%.1f%%) keep slack for two spares at their distance" \
          $two_fit [llength $rows] [expr {100.0 * $two_fit / [llength $rows]}]]

lassign [lindex $rows 0] name slack distance cost1 cost2 margin
set worst [format "%s, slack %.1f ps, %.2f um, cost %s" $name $slack $distance [cost_text $cost1]]
puts [format "Run time      %d s" [expr {[clock seconds] - $started}]]
if {$failing > 0} {
    puts "FAIL   cell_reach: $failing of [llength $rows] constrained logic cells short of one spare's cost, worst $worst"
    exit 1
}
puts [format "PASS   cell_reach: %d constrained logic cells within one spare's cost, least margin %.1f ps at %s" \
          [llength $rows] $margin $worst]

# Where the rule asks for two spares in series, every cell keeps that too
if {[info exists ::env(RULE_SPARES)] && $::env(RULE_SPARES) == 2} {
    lassign $two_worst name slack distance cost1 cost2
    set worst [format "%s, slack %.1f ps, %.2f um, cost %s" $name $slack $distance [cost_text $cost2]]
    if {$two_fit < [llength $rows]} {
        puts "FAIL   cell_reach_two: [expr {[llength $rows] - $two_fit}] of [llength $rows] constrained logic cells short of two spares' cost, worst $worst"
        exit 1
    }
    puts [format "PASS   cell_reach_two: %d constrained logic cells within two spares' cost, least margin %.1f ps at %s" \
              [llength $rows] [expr {$slack - $cost2}] $worst]
}

} message]} {
    puts "FAIL   cell_reach: $message"
    exit 1
}
exit 0

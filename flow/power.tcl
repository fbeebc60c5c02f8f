# ------------------------------------------------------------------
# power.tcl  Threshold recovery on the routed and extracted design
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

proc report_slack {label} {
    puts [format "%s: worst slack %.1f ps setup, %.1f ps hold" $label [worst_slack -max] [worst_slack -min]]
}

# The checkpoint holds only the libraries that its cells use
set db [ord::get_db]
foreach lef $recovery_lefs {
    if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
}

annotate_routed_wires $::env(STAGE_DIR)/power_in.spef
follow_clock_tree
report_slack "Routed"

# ------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------

# Each logic cell keeps the setup slack that a fix of one or two spares
# in series at its own distance from the spares costs, as the settings
# ask (scripts/cell_margins.py)
set margin {}
set handle [open $::env(CELL_MARGINS)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line name distance cost1 cost2
    dict set margin $name [expr {$recovery_spares == 2 ? $cost2 : $cost1}]
}
close $handle
if {[dict size $margin] == 0} {
    error "power: no cell margins in $::env(CELL_MARGINS)"
}

# The margins file names cells as the DEF does, with no escapes
proc margin_of {name {guard 1.0}} {
    global margin recovery_guard
    set key [string map {\\ {}} $name]
    if {![dict exists $margin $key]} {
        error "power: no margin for $name"
    }
    return [expr {[dict get $margin $key] + $guard * $recovery_guard}]
}

# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------

# Clock tree cells, clock gates and registers keep their threshold, so
# that the tree's loads, insertion and skew stand as built and a swap
# moves no clock arrival, and spares keep theirs
proc on_clock_net {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$term isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Setup is read at a cell's outputs, which carry the worst path through
# it, and hold at every pin
proc cell_slack {name kind} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        set direction [get_property $pin direction]
        if {$direction eq "internal" || ($kind eq "slack_max" && $direction ne "output")} {
            continue
        }
        set slack [get_property $pin $kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc candidates {from to} {
    global block db spare_prefix
    set list {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[string match ${spare_prefix}* $name]} {
            continue
        }
        set cell [$master getName]
        if {![string match *_ASAP7_75t_$from $cell] || [regexp {^(TAP|FILL|DFF|SDF|DHL|DLL|ICG)} $cell]} {
            continue
        }
        set twin [$db findMaster [regsub "_$from\$" $cell "_$to"]]
        if {$twin eq "NULL" || [on_clock_net $inst]} {
            continue
        }
        lappend list [list [cell_slack $name slack_max] $name $inst $master $twin]
    }
    return [lsort -real -decreasing -index 0 $list]
}

proc short_cells {} {
    global block spare_prefix
    set short {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master getType] ne "CORE" || [$master isBlock] || [string match ${spare_prefix}* $name]} {
            continue
        }
        if {[regexp {^(TAP|FILL|DECAP|TIE)} [$master getName]] || [on_clock_net $inst]} {
            continue
        }
        set slack [cell_slack $name slack_max]
        if {$slack < [margin_of $name 0]} {
            lappend short [list $slack $name]
        }
    }
    return [lsort -real -index 0 $short]
}

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

# A swap stands when the cell's own paths keep its margin at the slow
# corner and the hold margin at the fast one, and is taken back otherwise
proc recover {from to} {
    global recovery_hold_margin recovery_unchecked swapped
    set kept 0
    set tried 0
    set start [clock seconds]
    foreach candidate [candidates $from $to] {
        lassign $candidate slack name inst master twin
        set need [margin_of $name]
        if {$slack < $need} {
            continue
        }
        incr tried

        # Far above its margin a cell is swapped unchecked, since its
        # paths cannot lose that much, and the sweeps below catch the rest
        if {$slack >= $need + $recovery_unchecked} {
            $inst swapMaster $twin
            dict set swapped $to $name $master
            incr kept
            continue
        }
        $inst swapMaster $twin
        if {[cell_slack $name slack_max] < $need || [cell_slack $name slack_min] < $recovery_hold_margin} {
            $inst swapMaster $master
            continue
        }
        dict set swapped $to $name $master
        incr kept
    }
    puts "Recovery $from to $to: $kept of $tried cells swapped in [expr {[clock seconds] - $start}] s"
}

# A cell short of its margin before any swap gets SLVT cells on its
# worst path, one at a time from its start, until it meets the margin
proc speed_up {name} {
    global block db
    set faster 0
    foreach path [find_timing_paths -through [get_cells $name] -path_delay max -group_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
            set inst [$block findInst $cell]
            if {$inst eq "NULL" || [on_clock_net $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set twin [$db findMaster [regsub {_L$} $master _SL]]
            if {![string match *_ASAP7_75t_L $master] || $twin eq "NULL" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
                continue
            }
            $inst swapMaster $twin
            incr faster
            if {[cell_slack $name slack_max] >= [margin_of $name 0]} {
                break
            }
        }
    }
    return $faster
}

set faster 0
set short [short_cells]
foreach item $short {
    if {[cell_slack [lindex $item 1] slack_max] < [margin_of [lindex $item 1] 0]} {
        incr faster [speed_up [lindex $item 1]]
    }
}
puts "Before the swaps: [llength $short] cells under their margins, $faster cells made SLVT on their paths"

# Cells still short are the repair's to answer for, and the sweeps
# below leave them alone
set swapped {L {} R {}}
set unswapped_short {}
foreach item [short_cells] {
    dict set unswapped_short [lindex $item 1] [lindex $item 0]
}
puts "Before the swaps: [dict size $unswapped_short] cells stay under their margins"
dict for {name slack} $unswapped_short {
    puts [format "  %s %.1f ps against %.1f ps" $name $slack [margin_of $name 0]]
}
recover SL L
recover L R
report_slack "Swapped"

# ------------------------------------------------------------------
# Paths below their margins
# ------------------------------------------------------------------

# A swap can take slack from another cell of the same path whose margin
# is larger. The swaps to RVT on the worst path of such a cell go back
# first, and those from SLVT only where that is not enough.
proc restore_paths {short flavour {paths 1}} {
    global block swapped unswapped_short
    set restored 0
    foreach item $short {
        set name [lindex $item 1]
        set slack [cell_slack $name slack_max]
        if {[dict exists $unswapped_short $name]} {
            if {$slack >= [dict get $unswapped_short $name] - 0.05} {
                continue
            }
        } elseif {$slack >= [margin_of $name 0]} {
            continue
        }
        foreach path [find_timing_paths -through [get_cells $name] -path_delay max -group_path_count $paths \
                          -endpoint_path_count $paths] {
            foreach point [get_property $path points] {
                set cell [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
                if {[dict exists $swapped $flavour $cell]} {
                    [$block findInst $cell] swapMaster [dict get $swapped $flavour $cell]
                    dict unset swapped $flavour $cell
                    incr restored
                }
            }
        }
    }
    return $restored
}

# Cells that were short before the swaps may not lose more slack
proc new_short_cells {} {
    global unswapped_short
    set short {}
    foreach item [short_cells] {
        lassign $item slack name
        if {![dict exists $unswapped_short $name] || $slack < [dict get $unswapped_short $name] - 0.05} {
            lappend short $item
        }
    }
    return $short
}

foreach flavour {R R R L L L} {
    set start [clock seconds]
    set short [new_short_cells]
    if {[llength $short] == 0} {
        break
    }
    set restored [restore_paths $short $flavour]
    puts "Sweep: [llength $short] cells under their margins, $restored swaps to $flavour taken back in [expr {[clock seconds] - $start}] s"
}
# A cell still short has more than one path that the swaps slowed
for {set sweep 1} {$sweep <= 4} {incr sweep} {
    set short [new_short_cells]
    if {[llength $short] == 0} {
        break
    }
    set restored [expr {[restore_paths $short R 10] + [restore_paths $short L 10]}]
    puts "Sweep on ten paths: [llength $short] cells under their margins, $restored swaps taken back"
}
set short [new_short_cells]
puts "Sweeps end with [llength $short] cells under their margins by the swaps"
if {[llength $short] > 0} {
    error "power: [llength $short] cells stay under their margins, first [lindex $short 0]"
}

# ------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------

# A slower driver can break the slew limit, so the swaps that drive a
# pin over it go back
proc electrical_violators {} {
    set pins {}
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

for {set round 1} {$round <= 3} {incr round} {
    set pins [electrical_violators]
    if {[llength $pins] == 0} {
        break
    }
    set restored 0
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"] {
            set cell [get_full_name [get_cells -of_objects $driver]]
            foreach flavour {R L} {
                if {[dict exists $swapped $flavour $cell]} {
                    [$block findInst $cell] swapMaster [dict get $swapped $flavour $cell]
                    dict unset swapped $flavour $cell
                    incr restored
                }
            }
        }
    }
    puts "Electrical round $round: [llength $pins] pins over their limits, $restored swaps taken back"
}
report_check_types -max_slew -max_capacitance -violators
report_slack "Recovered"

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master getType] ne "CORE" || [string match TAP* $cell]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        dict incr count $flavour
    }
}
puts "Threshold types: $count"
puts "Swapped cells: [dict size [dict get $swapped L]] to LVT, [dict size [dict get $swapped R]] to RVT"

write_db  $::env(STAGE_DIR)/power.odb
write_def $::env(STAGE_DIR)/power.def

# ------------------------------------------------------------------
# leakage.tcl  Standard-cell leakage of a routed block at SS
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

# Any error on the way ends the run with a failure, never a short table
if {[catch {

source $root/flow/settings.tcl

foreach name {NETLIST_FILE SPEF_FILE REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {NETLIST_FILE SPEF_FILE} {
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Every threshold type is read, whichever the netlist uses, so that
# any two blocks are measured against the same libraries
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        if {[llength $found] != 1} {
            error "found [llength $found] $group $vt SS libraries, not one"
        }
        lappend liberty_files [lindex $found 0]
    }
}
foreach master $macro_masters {
    lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}
foreach path $liberty_files {
    if {[read_liberty $path] eq "0"} {
        error "cannot read $path"
    }
}

# The timer weights each state's leakage by the product of its pins'
# probabilities, as if the inputs and the output were independent,
# which halves a buffer's. Each cell is therefore taken at the
# unconditional value of its own library, the mean over its states
# (cell_leakage_power for the macros), in watts.
proc read_leakage {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8

    set unit ""
    set cell ""
    set in_group 0
    set values [dict create]
    while {[gets $channel line] >= 0} {
        if {!$in_group && [string first leakage $line] < 0 &&
            ([string first cell $line] < 0 || ![regexp {^\s*cell\s*\(} $line])} {
            continue
        }
        if {[regexp {^\s*leakage_power_unit\s*:\s*"?1([munp]W)"?\s*;} $line -> unit]} {
            continue
        }
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            continue
        }
        if {[regexp {^\s*leakage_power\s*\(\s*\)\s*\{} $line]} {
            set in_group 1
            set group [dict create]
            continue
        }
        if {$in_group} {
            if {[regexp {^\s*(value|when|related_pg_pin)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
                dict set group $key $value
            } elseif {[string trim $line] eq "\}"} {
                set in_group 0
                if {![dict exists $group when] && [dict exists $group value] &&
                    (![dict exists $group related_pg_pin] || [dict get $group related_pg_pin] eq "VDD")} {
                    dict set values $cell [dict get $group value]
                }
            }
            continue
        }
        if {[regexp {^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
            if {![dict exists $values $cell]} {
                dict set values $cell $value
            }
        }
    }
    close $channel

    set scales {mW 1e-3 uW 1e-6 nW 1e-9 pW 1e-12}
    if {![dict exists $scales $unit]} {
        error "$path has no leakage_power_unit"
    }
    set scale [dict get $scales $unit]
    set result [dict create]
    dict for {name value} $values {
        dict set result $name [expr {$value * $scale}]
    }
    return $result
}

set cell_leakage [dict create]
foreach path $liberty_files {
    set cell_leakage [dict merge $cell_leakage [read_leakage $path]]
}

# ------------------------------------------------------------------
# Block
# ------------------------------------------------------------------

if {[read_verilog $::env(NETLIST_FILE)] eq "0"} {
    error "cannot read $::env(NETLIST_FILE)"
}
if {![link_design $design_top]} {
    error "cannot link $design_top"
}
if {[read_spef $::env(SPEF_FILE)] eq "0"} {
    error "cannot read $::env(SPEF_FILE)"
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# Unit of an instance from its name. Release 1.1's ECO cells carry its
# prefix ahead of the unit's name (eco1_u_walker._2439_).
proc unit_of {name} {
    if {[regexp {^(?:eco[0-9]+_)?(u_[A-Za-z0-9]+)[./]} $name -> unit]} {
        return $unit
    }
    foreach {pattern group} {
        {^spare_}                               spares
        {^(clkbuf|clkload|axi_clock_delay)}     "clock tree"
        {^hold[0-9]+$}                          "hold buffers"
        {^(rebuffer|load_slew)[0-9]+$}          "repair buffers"
        {^remap[0-9]+$}                         "repair gates"
        {^(input|output)[0-9]+$}                "port buffers"
        {^scan_(enable|out)_}                   "scan buffers"
        {^_[0-9_]+$}                            "top level"
    } {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return other
}

set physical_pattern {^(DECAP|FILLER|TAPCELL)}
set units [dict create]
set flavours [dict create R {0 0.0} L {0 0.0} SL {0 0.0}]
set physical 0
set macros {}
set macro_leakage 0.0
set total 0.0
set cells 0
set unknown {}

foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set master [get_name [$instance cell]]
    set library_cell [$instance liberty_cell]

    if {$library_cell eq "NULL" || $library_cell eq ""} {
        if {[regexp $physical_pattern $master]} {
            incr physical
        } else {
            lappend unknown "$name ($master)"
        }
        continue
    }
    if {![dict exists $cell_leakage $master]} {
        error "$master of $name has no leakage in its library"
    }
    set leakage [dict get $cell_leakage $master]

    if {$master in $macro_masters} {
        lappend macros $name
        set macro_leakage [expr {$macro_leakage + $leakage}]
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        error "$master of $name has no threshold type"
    }

    incr cells
    set total [expr {$total + $leakage}]
    lassign [dict get $flavours $flavour] count sum
    dict set flavours $flavour [list [incr count] [expr {$sum + $leakage}]]
    set unit [unit_of $name]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0 0.0 0.0}
    }
    lassign [dict get $units $unit] count slvt sum slvt_sum
    incr count
    set sum [expr {$sum + $leakage}]
    if {$flavour eq "SL"} {
        incr slvt
        set slvt_sum [expr {$slvt_sum + $leakage}]
    }
    dict set units $unit [list $count $slvt $sum $slvt_sum]
}

if {[llength $unknown] > 0} {
    error "cells without Liberty: [llength $unknown], such as [join [lrange $unknown 0 4] {, }]"
}
if {$cells == 0 || $total <= 0.0} {
    error "no standard-cell leakage found in $::env(NETLIST_FILE)"
}

# ------------------------------------------------------------------
# Timer's own figure
# ------------------------------------------------------------------

# For comparison only, at the timer's default activity
set scene [sta::cmd_scene]
set timer_total 0.0
foreach instance [get_cells *] {
    set library_cell [$instance liberty_cell]
    if {$library_cell eq "NULL" || $library_cell eq "" || [get_name $library_cell] in $macro_masters} {
        continue
    }
    set timer_total [expr {$timer_total + [lindex [sta::instance_power $instance $scene] 2]}]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc microwatts {watts} {
    return [format %.3f [expr {$watts * 1e6}]]
}
proc share {part whole} {
    return [format %.1f [expr {100.0 * $part / $whole}]]
}
proc key {text} {
    return [string map {" " _} $text]
}

set report [open $::env(REPORT_FILE) w]
puts $report "# Standard-cell leakage at SS, 0.63 V, 100 C: each cell at its library's mean over states"
puts $report "# netlist    $::env(NETLIST_FILE)"
puts $report "# parasitics $::env(SPEF_FILE)"
puts $report "# libraries  [llength $liberty_files] files, RVT, LVT and SLVT SS and the two macros"
puts $report ""
puts $report [format "%-22s %8s %12s" "" cells "leakage (uW)"]
puts $report [format "%-22s %8d %12s" "standard cells" $cells [microwatts $total]]
puts $report [format "%-22s %8d %12s  (typical-only view, 25 C, 0.7 V, an estimate; not in the sum)" \
                  macros [llength $macros] [microwatts $macro_leakage]]
puts $report [format "%-22s %8d %12s" "fill, tap and decap" $physical 0.000]
puts $report [format "%-22s %8s %12s  (state-weighted at default activity, for comparison)" \
                  "timer's own figure" "" [microwatts $timer_total]]
puts $report ""

puts $report "By threshold type"
puts $report [format "%-22s %8s %12s %8s %8s" flavour cells "leakage (uW)" "cells %" "leak %"]
foreach flavour {R L SL} {
    lassign [dict get $flavours $flavour] count sum
    puts $report [format "%-22s %8d %12s %8s %8s" $flavour $count [microwatts $sum] \
                      [share $count $cells] [share $sum $total]]
}
puts $report ""

puts $report "By unit"
puts $report [format "%-22s %8s %8s %12s %12s %8s" unit cells SLVT "leakage (uW)" "SLVT (uW)" "leak %"]
set order [lsort [lsearch -all -inline [dict keys $units] u_*]]
foreach unit {"clock tree" "hold buffers" "repair buffers" "repair gates" "port buffers" "scan buffers"
              spares "top level" other} {
    if {[dict exists $units $unit]} {
        lappend order $unit
    }
}
foreach unit $order {
    lassign [dict get $units $unit] count slvt sum slvt_sum
    puts $report [format "%-22s %8d %8d %12s %12s %8s" $unit $count $slvt [microwatts $sum] \
                      [microwatts $slvt_sum] [share $sum $total]]
}
puts $report ""

puts $report "LEAKAGE standard_cells $cells"
puts $report "LEAKAGE total_uw [microwatts $total]"
puts $report "LEAKAGE macros [llength $macros]"
puts $report "LEAKAGE macro_uw [microwatts $macro_leakage]"
puts $report "LEAKAGE physical_cells $physical"
puts $report "LEAKAGE timer_state_weighted_uw [microwatts $timer_total]"
foreach flavour {R L SL} {
    lassign [dict get $flavours $flavour] count sum
    puts $report "LEAKAGE flavour_${flavour}_cells $count"
    puts $report "LEAKAGE flavour_${flavour}_uw [microwatts $sum]"
}
foreach unit $order {
    lassign [dict get $units $unit] count slvt sum slvt_sum
    puts $report "LEAKAGE unit_[key $unit]_cells $count"
    puts $report "LEAKAGE unit_[key $unit]_slvt_cells $slvt"
    puts $report "LEAKAGE unit_[key $unit]_uw [microwatts $sum]"
    puts $report "LEAKAGE unit_[key $unit]_slvt_uw [microwatts $slvt_sum]"
}
close $report

} message]} {
    puts "FAIL   leakage: $message"
    exit 1
}

puts "leakage: [microwatts $total] uW of $cells standard cells in $::env(REPORT_FILE)"
exit 0

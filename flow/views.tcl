# ------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]]

source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)

# Timer settings of the tool at hand, where make names a file of them
if {[info exists ::env(VIEW_HOOK)]} {
    source $::env(VIEW_HOOK)
}

set view      $::env(VIEW)
set view_file $::env(VIEW_FILE)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# Each session loads the Liberty of one corner, because a model written
# with several corners loaded can carry the slow corner's clock-to-output
# at every corner. The macros have one typical view for all corners.
set view_corners {slow SS typ TT fast FF}

if {$view ne "abstract"} {
    set corner [dict get $view_corners $::env(CORNER)]
    foreach vt $threshold_types {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    foreach master $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
}

# ------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------

read_db $::env(CHECKPOINT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

if {$view eq "abstract"} {
    set die [$block getDieArea]

    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $reserved_layer} {
            continue
        }
        if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
            error "views: a $reserved_layer blockage does not span the die's height"
        }
        lappend bands [list [$box xMin] [$box xMax]]
    }
    if {[llength $bands] != 4} {
        error "views: found [llength $bands] $reserved_layer blockages, not the four reserved bands"
    }

    # Stretches of the reserved layer between the bands
    set stretches {}
    set start [$die xMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band band_lx band_ux
        if {$band_lx > $start} {
            lappend stretches [format "     RECT  %s %s %s %s ;" [microns $start] [microns [$die yMin]] \
                                   [microns $band_lx] [microns [$die yMax]]]
        }
        set start $band_ux
    }
    if {$start < [$die xMax]} {
        lappend stretches [format "     RECT  %s %s %s %s ;" [microns $start] [microns [$die yMin]] \
                               [microns [$die xMax]] [microns [$die yMax]]]
    }

    # The writer blocks each layer in use over the whole die, the bands
    # included, so the reserved layer's one rectangle is replaced by the
    # stretches between the bands
    write_abstract_lef -bloat_occupied_layers $view_file.whole
    set input [open $view_file.whole]
    set lef [read $input]
    close $input
    file delete $view_file.whole

    set obstructions [string first "\n  OBS\n" $lef]
    set number {(-?[0-9.]+)}
    set pattern "\n    LAYER $reserved_layer ;\n     RECT  $number $number $number $number ;\n"
    set found [regexp -all -inline -indices -start $obstructions $pattern $lef]
    if {$obstructions < 0 || [llength $found] != 5} {
        error "views: the abstract has no single $reserved_layer obstruction to open"
    }
    set rectangle {}
    foreach span [lrange $found 1 end] {
        lappend rectangle [expr {round([string range $lef {*}$span] * $dbu)}]
    }
    if {$rectangle ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        error "views: the $reserved_layer obstruction ($rectangle) does not cover the die"
    }
    lassign [lindex $found 0] first last
    set lef [string replace $lef $first $last "\n    LAYER $reserved_layer ;\n[join $stretches \n]\n"]

    set output [open $view_file w]
    puts -nonewline $output $lef
    close $output
    puts "Abstract: $reserved_layer open over [llength $bands] bands, blocked over [llength $stretches] stretches"
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival
if {$view in {liberty constraints}} {
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    report_worst_slack -max
    report_worst_slack -min
    report_clock_latency
}

if {$view eq "liberty"} {
    write_timing_model -library_name ${design_top}_$::env(MODE)_$::env(CORNER) -cell_name $design_top $view_file
} elseif {$view eq "constraints"} {
    write_sdc $view_file
} elseif {$view ne "abstract"} {
    error "views: unknown view $view"
}

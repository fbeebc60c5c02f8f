# ------------------------------------------------------------------
# load.tcl  Libraries, settings and design for each stage
# ------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]]

source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)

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

# Standard cells set the units (ps, fF), so the macro views come last.
# The macros have one view, which serves every corner.
proc read_libraries {liberty_corner args} {
    global threshold_types platform_dir macro_masters
    foreach vt $threshold_types {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty {*}$args [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${liberty_corner}_nldm_*.lib*]
        }
    }
    foreach master $macro_masters {
        read_liberty {*}$args $platform_dir/lib/NLDM/$master.lib
    }
}

# Stages from the clock tree on time a slow and a fast corner together
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        read_libraries [dict get $liberty_corners $corner] -corner $corner
    }
} else {
    read_libraries $process_corner
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design $design_top
} else {
    read_db $::env(CHECKPOINT)
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets count from the registers' mean clock arrival once the
# tree stands, so the constraints are read again behind it
proc follow_clock_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Extraction fills the database, and the timer takes the result back
# from a SPEF file, at each corner
proc annotate_routed_wires {spef} {
    extract_parasitics
    write_spef $spef
    if {[info exists ::env(CORNERS)]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Hold repair may take delay cells that the other repairs leave alone,
# where a build's settings name them
proc repair_hold {args} {
    global hold_cells
    if {[info exists hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold {*}$args
    if {[info exists hold_cells]} {
        set_dont_use $hold_cells
    }
}

# Router settings of the tool at hand, where make names a file of them
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

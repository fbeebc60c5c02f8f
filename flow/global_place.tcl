# ------------------------------------------------------------------
# global_place.tcl  First global placement, before the chains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Bank logic density
# ------------------------------------------------------------------

# The bank logic fills its stretch of the street and the channel ends
# only partly, so that the outer banks' buses still pass on M4 and M6.
# The screens hold for global placement alone, because the fixed taps
# under them would fail the placement checks.
set die_middle [microns [expr {[[$block getDieArea] yMax] / 2}]]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $way_macro && [regexp {^u_bank([0-3])\.} [$inst getName] -> bank]} {
        set box [$inst getBBox]
        dict lappend banks $bank [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    }
}

set screens {}
dict for {bank boxes} $banks {
    set bank_lx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set bank_ux [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set channel_lx $bank_lx
    set channel_ux $bank_ux
    set street_ly 0.0
    set street_uy $die_middle
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 == $bank_lx} {
            set channel_lx [expr {max($channel_lx, $x1)}]
        } else {
            set channel_ux [expr {min($channel_ux, $x0)}]
        }
        if {$y0 < $die_middle} {
            set street_ly [expr {max($street_ly, $y1)}]
        } else {
            set street_uy [expr {min($street_uy, $y0)}]
        }
    }
    foreach region [list \
        [list $bank_lx $street_ly $bank_ux $street_uy] \
        [list $channel_lx [expr {$street_ly - $channel_end_reach}] $channel_ux $street_ly] \
        [list $channel_lx $street_uy $channel_ux [expr {$street_uy + $channel_end_reach}]]] {
        lappend screens [create_blockage -region $region -max_density $bank_logic_density]
    }
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

foreach screen $screens {
    odb::dbBlockage_destroy $screen
}

estimate_parasitics -placement
puts [format "Placement estimate: worst slack %.1f ps, total negative slack %.1f ps" \
          [worst_slack -max] [total_negative_slack -max]]

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

report_design_area
write_db  $::env(STAGE_DIR)/global_place.odb
write_def $::env(STAGE_DIR)/global_place.def

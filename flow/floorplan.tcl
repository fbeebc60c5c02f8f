# ------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, taps and power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set core_lx $core_margin
set core_ly $core_margin
set die_ux  $die_width
set die_uy  $die_height
set core_ux [expr {$die_ux - $core_margin}]
set core_uy [expr {$die_uy - $core_margin}]

# Starting utilization of the frozen core, for the log
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.4f" \
          $die_ux $die_uy [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
          $cell_area $macro_area [expr {($cell_area + $macro_area) / $core_area}]]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Way and LRU macros
# ------------------------------------------------------------------

set way_insts {}
set lru_insts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $way_macro && [regexp {^u_bank([0-3])\.u_way([0-3])\.} $name -> bank way]} {
        dict set way_insts $bank $way $inst
    } elseif {$master eq $lru_macro && [regexp {^u_bank([0-3])\.u_lru\.} $name -> bank]} {
        dict set lru_insts $bank $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro $name ($master) has no place in the plan"
    }
}
set way_count 0
dict for {bank ways} $way_insts {
    incr way_count [dict size $ways]
}
if {$way_count != 16 || [dict size $lru_insts] != 4} {
    error "floorplan: expected 16 way macros and 4 LRU macros by name"
}

set way_master   [[ord::get_db] findMaster $way_macro]
set lru_master   [[ord::get_db] findMaster $lru_macro]
set macro_width  [expr {[$way_master getWidth] / double($dbu)}]
set macro_height [expr {[$way_master getHeight] / double($dbu)}]
set lru_width    [expr {[$lru_master getWidth] / double($dbu)}]
set lru_height   [expr {[$lru_master getHeight] / double($dbu)}]
set bank_width   [expr {2 * $macro_width + $bank_channel}]

# Banks 0 and 1 stand west of the central column, 2 and 3 east of it
set bank_x [list \
    $core_lx \
    [expr {$core_lx + $bank_width + $bank_gap}] \
    [expr {$core_ux - 2 * $bank_width - $bank_gap}] \
    [expr {$core_ux - $bank_width}]]
set street_ly [expr {$core_ly + $macro_height}]
set street_uy [expr {$core_uy - $macro_height}]

# The macro pins are stubs at the macro's edge that the router enters
# only along a track of their layer. Each macro moves by the least
# amount that puts its signal pins on those tracks, away from the core
# edge where it has one (direction 1 up, -1 down, 0 either way).
proc put_pins_on_tracks {inst direction} {
    global block
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set box [$iterm getBBox]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $first) % $pitch}]
    if {$offset == 0} {
        return 0
    }
    set up [expr {$pitch - $offset}]
    set shift [expr {$direction > 0 || ($direction == 0 && $up <= $offset) ? $up : -$offset}]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
    return $shift
}

# West columns are mirrored so that all pins face the channel, and the
# bottom row is flipped so that the read data pins face the street
set orientations {{MY R180} {R0 MX}}

dict for {bank ways} $way_insts {
    dict for {way inst} $ways {
        set column [lindex $way_columns $way]
        set row    [lindex $way_rows $way]
        set x [expr {[lindex $bank_x $bank] + $column * ($macro_width + $bank_channel)}]
        set y [expr {$row == 0 ? $street_uy : $core_ly}]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [lindex $orientations $column $row] -exact
        put_pins_on_tracks $inst [expr {$row == 0 ? -1 : 1}]
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------
# Reserved M7 bands
# ------------------------------------------------------------------

set band_width [expr {$die_ux * $reserved_share}]
set reserved_bands {}
foreach x $bank_x {
    set centre [expr {$x + $macro_width + $bank_channel / 2}]
    set band [list [expr {$centre - $band_width / 2}] 0 [expr {$centre + $band_width / 2}] $die_uy]
    create_obstruction -layer $reserved_layer -region [list \
        [expr {[lindex $band 0] - $band_clearance}] 0 [expr {[lindex $band 2] + $band_clearance}] $die_uy]
    lappend reserved_bands $band
}

# ------------------------------------------------------------------
# LRU macros
# ------------------------------------------------------------------

# The LRU macro stands in the street just outside its bank's band, on
# the side away from the central column, with its pins toward the
# channel. A band has no M7, so inside it the macro's current would
# have to cross half the band on M6.
set die_centre [expr {$die_ux / 2}]
dict for {bank inst} $lru_insts {
    lassign [lindex $reserved_bands $bank] band_lx - band_ux
    if {$band_ux < $die_centre} {
        set x [expr {floor(($band_lx - $macro_halo - $lru_width) / $site_width) * $site_width}]
        set orientation MY
    } else {
        set x [expr {ceil(($band_ux + $macro_halo) / $site_width) * $site_width}]
        set orientation R0
    }
    set y [expr {($street_ly + $street_uy - $lru_height) / 2}]
    set y [expr {round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    put_pins_on_tracks $inst 0
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cut pitch option of the vias between two layers, where one is set
proc cut_pitch_option {lower upper} {
    global via_cut_pitch
    foreach entry $via_cut_pitch {
        if {[lrange $entry 0 1] eq [list $lower $upper]} {
            return [list -cut_pitch [lindex $entry 2]]
        }
    }
    return {}
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Signal pins of every macro, as boxes in um
set macro_pin_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            lappend macro_pin_boxes [lmap value [list [$box xMin] [$box xMax]] {expr {$value / double($dbu)}}]
        }
    }
}

# A vertical strap over a macro's pin edge leaves the pins beneath it
# without room for a via. A layer whose offset reads "clear" takes the
# one whose straps stand farthest from every pin, searched over one
# pitch in steps of the layer's tracks.
proc clear_strap_offset {layer width spacing pitch} {
    global block dbu core_lx macro_pin_boxes
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set step [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    set best_offset 0
    set best_clearance -1e9
    for {set offset [expr {$width / 2}]} {$offset < $pitch + $width / 2} {set offset [expr {$offset + $step}]} {
        set clearance 1e9
        foreach pin $macro_pin_boxes {
            lassign $pin x0 x1
            set index [expr {floor(($x0 - $core_lx - $offset) / $pitch)}]
            foreach shift {0 1} {
                set strap_lx [expr {$core_lx + $offset + ($index + $shift) * $pitch - $width / 2}]
                set strap_ux [expr {$strap_lx + 2 * $width + $spacing}]
                set gap [expr {max($x0 - $strap_ux, $strap_lx - $x1)}]
                set clearance [expr {min($clearance, $gap)}]
            }
        }
        if {$clearance > $best_clearance + 1e-6} {
            set best_clearance $clearance
            set best_offset $offset
        }
    }
    puts [format "Power grid: %s straps at offset %.3f um, %.3f um from the nearest macro pin" \
              $layer $best_offset $best_clearance]
    if {$best_clearance < $::macro_pin_clearance} {
        error "floorplan: no $layer strap offset keeps $::macro_pin_clearance um from the macro pins"
    }
    return $best_offset
}

foreach strap $power_straps {
    lassign $strap layer width spacing pitch offset
    if {$offset eq "clear"} {
        set offset [clear_strap_offset $layer $width $spacing $pitch]
    }
    if {$layer ne $reserved_layer} {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
        continue
    }

    # Straps on the reserved layer fill each stretch between bands at
    # an even pitch, a whole number of tracks
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set track [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    set start $core_lx
    foreach band [concat $reserved_bands [list [list $core_ux 0 $core_ux 0]]] {
        set span [expr {[lindex $band 0] - $start - 2 * $offset - 2 * $width - $spacing}]
        set count [expr {int(ceil($span / $pitch)) + 1}]
        set step [expr {floor($span / ($count - 1) / $track) * $track}]
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $step \
            -offset [expr {$start + $offset + $width / 2 - $core_lx}] -number_of_straps $count
        set start [lindex $band 2]
    }
}

set connected M1
foreach layer {M2 M5 M6 M7 M8 M9} {
    add_pdn_connect -grid core -layers [list $connected $layer] {*}[cut_pitch_option $connected $layer]
    set connected $layer
}

define_pdn_grid -name ways -macro -cells $way_macro -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid ways -layers {M4 M5}

# LRU straps
define_pdn_grid -name lru -macro -cells $lru_macro -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo]
foreach strap $lru_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid lru -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach layers {{M4 M5} {M5 M6} {M6 M7} {M7 M8}} {
    add_pdn_connect -grid lru -layers $layers {*}[cut_pitch_option {*}$layers]
}

pdngen

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Ports by group name, a bus's bits in index order
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        dict lappend ports $base [list $index $name]
    } else {
        dict lappend ports $name [list 0 $name]
    }
}
set unplaced [dict keys $ports]

proc group_ports {group} {
    global ports unplaced
    set names {}
    foreach base $group {
        if {![dict exists $ports $base] || [lsearch -exact $unplaced $base] < 0} {
            error "floorplan: pin group names $base, which is no port or is placed twice"
        }
        set unplaced [lsearch -all -inline -not -exact $unplaced $base]
        foreach entry [lsort -integer -index 0 [dict get $ports $base]] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Tracks of a pin layer along one edge, without those that run into a
# supply strap at the core's edge
proc free_tracks {layer side} {
    global block dbu core_lx core_ly core_ux pin_strap_clearance
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [lmap track [expr {$side eq "south" ? [$grid getGridX] : [$grid getGridY]}] {
        expr {$track / double($dbu)}
    }]
    set reach [expr {[$tech_layer getWidth] / 2.0 / $dbu + $pin_strap_clearance}]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                    continue
                }
                lassign [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
                    expr {$value / double($dbu)}
                }] x0 y0 x1 y1
                if {($side eq "west" && $x0 <= $core_lx) || ($side eq "east" && $x1 >= $core_ux)} {
                    lappend blocked [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
                } elseif {$side eq "south" && $y0 <= $core_ly} {
                    lappend blocked [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
                }
            }
        }
    }
    set free {}
    foreach track $tracks {
        set open 1
        foreach span $blocked {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                set open 0
                break
            }
        }
        lappend free [list $track $open]
    }
    return $free
}

# Track index of every pin of a sequence of groups, from a first track
proc lay_out_pins {tracks groups first} {
    global pin_pitch_tracks pin_group_gap
    set places {}
    set next $first
    foreach group $groups {
        set group_places {}
        foreach name $group {
            while {$next < [llength $tracks] && ![lindex $tracks $next 1]} {
                incr next
            }
            if {$next < 0 || $next >= [llength $tracks]} {
                error "floorplan: the pins do not fit on their edge"
            }
            lappend group_places $next
            incr next $pin_pitch_tracks
        }
        lappend places $group_places
        incr next [expr {$pin_group_gap - $pin_pitch_tracks}]
    }
    return $places
}

# Places one edge's groups so that the middle of the anchor groups lies
# on the target coordinate
proc place_edge_pins {side layer port_groups anchor_groups target} {
    global die_ux die_uy
    set tracks [free_tracks $layer $side]
    set pitch [expr {[lindex $tracks 1 0] - [lindex $tracks 0 0]}]
    set groups [lmap group $port_groups {group_ports $group}]
    set first 0
    for {set round 0} {$round < 8} {incr round} {
        set places [lay_out_pins $tracks $groups $first]
        set anchored [concat {*}[lmap index $anchor_groups {lindex $places $index}]]
        set middle [expr {([lindex $tracks [lindex $anchored 0] 0] + [lindex $tracks [lindex $anchored end] 0]) / 2}]
        set move [expr {int(round(($target - $middle) / $pitch))}]
        if {$move == 0} {
            break
        }
        incr first $move
    }
    foreach group $groups group_places $places {
        foreach name $group index $group_places {
            set position [lindex $tracks $index 0]
            set location [dict get [list west [list 0 $position] east [list $die_ux $position] \
                                         south [list $position 0]] $side]
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
            set centre [expr {$side eq "south" ? ([$box xMin] + [$box xMax]) : ([$box yMin] + [$box yMax])}]
            if {abs($centre / 2.0 / $::dbu - $position) > 0.001} {
                error "floorplan: pin $name left its track at $position um"
            }
        }
    }
    set count [llength [concat {*}$groups]]
    puts [format "Pins: %d on the %s edge on %s, %.3f to %.3f um, every %d tracks" $count $side $layer \
              [lindex $tracks [lindex $places 0 0] 0] [lindex $tracks [lindex $places end end] 0] $::pin_pitch_tracks]
}

set die_middle_y [expr {$die_uy / 2}]
place_edge_pins west $side_pin_layer $west_pin_groups [lsearch -all $west_pin_groups *] $die_middle_y
place_edge_pins east $side_pin_layer $east_pin_groups [lsearch -all $east_pin_groups *] $die_middle_y
place_edge_pins south $south_pin_layer $south_pin_groups $south_anchor_group [expr {$die_ux / 2}]
if {[llength $unplaced] > 0} {
    error "floorplan: ports in no pin group: $unplaced"
}

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

report_design_area
write_db  $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def

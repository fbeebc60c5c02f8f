# ------------------------------------------------------------------
# spare_place.tcl  Spare cell clusters ahead of the legal placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $::env(SPARE_PLAN)

set stage_dir $::env(STAGE_DIR)
set db        [ord::get_db]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spare_place: no cell $name in the libraries"
    }
    return $master
}

foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        error "spare_place: the placed database already holds [$inst getName]"
    }
}

# ------------------------------------------------------------------
# Standard-cell regions of the floorplan
# ------------------------------------------------------------------

# Each bank's way macros stand in two columns and two rows. Its channel
# runs between the columns, and its street between the rows. The centre
# column lies between the banks west and east of the die's centre.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die_centre [expr {($core_x0 + $core_x1) / 2}]

set macro_boxes {}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set bounds [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend macro_boxes $bounds
    if {[regexp {^u_bank(\d)\.u_way(\d)\.} [$inst getName] -> bank way]} {
        dict set banks $bank $way $bounds
    }
}
if {[dict size $banks] != 4} {
    error "spare_place: found [dict size $banks] banks of way macros, expected 4"
}

set regions {}
set centre_west $core_x0
set centre_east $core_x1
foreach bank [lsort -integer [dict keys $banks]] {
    set ways [dict get $banks $bank]
    foreach way {0 1 2 3} {
        if {![dict exists $ways $way]} {
            error "spare_place: bank $bank has no way $way"
        }
    }
    # Ways 0 and 2 form the west column, 0 and 1 the top row
    lassign [dict get $ways 0] west_x0 top_y0 west_x1 top_y1
    lassign [dict get $ways 1] east_x0 - east_x1 -
    lassign [dict get $ways 2] - bottom_y0 - bottom_y1
    lappend regions [list bank${bank}_street street $west_x0 $bottom_y1 $east_x1 $top_y0]
    lappend regions [list bank${bank}_channel_south channel $west_x1 $bottom_y0 $east_x0 $bottom_y1]
    lappend regions [list bank${bank}_channel_north channel $west_x1 $top_y0 $east_x0 $top_y1]
    if {$east_x1 < $die_centre} {
        set centre_west [expr {max($centre_west, $east_x1)}]
    } else {
        set centre_east [expr {min($centre_east, $west_x0)}]
    }
}
lappend regions [list centre centre $centre_west $core_y0 $centre_east $core_y1]

# ------------------------------------------------------------------
# Cluster grid
# ------------------------------------------------------------------

# A region of w x h with nx x ny clusters puts them at the centres of
# equal tiles, and a tile's corner must lie within the reach of its
# centre: w / nx / 2 + h / ny / 2 <= reach - spread
set node_reach [expr {$spare_reach - $spare_spread}]
set nodes {}
foreach region $regions {
    lassign $region name kind x0 y0 x1 y1
    if {![dict exists $spare_grid $kind]} {
        error "spare_place: no cluster grid for region $name ($kind)"
    }
    lassign [dict get $spare_grid $kind] nx ny
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set corner [expr {$width / $nx / 2.0 + $height / $ny / 2.0}]
    puts [format "Region %-22s %6.1f x %6.1f um: %d x %d clusters, tile corner %.1f um from its centre" \
              $name $width $height $nx $ny $corner]
    if {$corner > $node_reach} {
        error "spare_place: the clusters of $name leave points [format %.1f $corner] um away, over $node_reach"
    }
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend nodes [list $name [expr {$x0 + ($i + 0.5) * $width / $nx}] [expr {$y0 + ($j + 0.5) * $height / $ny}] \
                               $x0 $x1]
        }
    }
}

# A centre that falls inside a macro's keep-out moves sideways to just
# past the keep-out's nearer edge, unless that leaves the region or comes
# near the core's edge, where the port buffers stand
set keep_out [expr {$macro_halo + $spare_macro_clearance}]
set edge_x0 [expr {$core_x0 + $spare_edge_clearance}]
set edge_x1 [expr {$core_x1 - $spare_edge_clearance}]
set grid_nodes {}
foreach node $nodes {
    lassign $node name x y region_x0 region_x1
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set kx0 [expr {$bx0 - $keep_out}]
        set kx1 [expr {$bx1 + $keep_out}]
        if {$x <= $kx0 || $x >= $kx1 || $y <= $by0 - $keep_out || $y >= $by1 + $keep_out} {
            continue
        }
        set sides {}
        foreach side [list [expr {$kx0 - 1.0}] [expr {$kx1 + 1.0}]] {
            if {$side > max($region_x0, $edge_x0) && $side < min($region_x1, $edge_x1)} {
                lappend sides [list [expr {abs($side - $x)}] $side]
            }
        }
        if {[llength $sides] == 0} {
            error "spare_place: no free side for the cluster at [format {%.1f %.1f} $x $y] in $name"
        }
        set x [lindex [lsort -real -index 0 $sides] 0 1]
    }
    lappend grid_nodes [list $name $x $y]
}
set cluster_count [llength $grid_nodes]

# ------------------------------------------------------------------
# Ungated core clock registers
# ------------------------------------------------------------------

# A register whose clock pin net leads back to the clock port through
# buffers and inverters alone, not through a clock gate
proc clock_root {net} {
    global clock_gate_cells
    set seen {}
    while {![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[lsearch -exact $clock_gate_cells $master] >= 0 || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set roots {}
set free_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [clock_root $net]
    }
    if {[dict get $roots [$net getName]] eq $core_clock_port} {
        lassign [$clock_pin getAvgXY] - x y
        lappend free_registers [list [um $x] [um $y] [$inst getName]]
    }
}
if {[llength $free_registers] == 0} {
    error "spare_place: no register on an ungated $core_clock_port net"
}
puts "Ungated $core_clock_port registers: [llength $free_registers]"

proc nearest_register {x y registers} {
    set best {1e9 ""}
    foreach register $registers {
        lassign $register rx ry name
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Cells that the spares serve
# ------------------------------------------------------------------

# Every logic cell, and every signal port for the buffer that the next
# stage puts beside it, is kept within the reach less the spread of a
# cluster centre. The cells are binned for the searches below.
set bin_size 8.0
set cell_x {}
set cell_y {}
set cell_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend cell_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend cell_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend cell_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
}
set logic_cells [llength $cell_x]

# A port buffer stands at the core's edge beside its pin, or beside the
# macro in front of the pin, past the macro's halo
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {min(max([um [expr {([$box xMin] + [$box xMax]) / 2}]], $core_x0), $core_x1)}]
        set y [expr {min(max([um [expr {([$box yMin] + [$box yMax]) / 2}]], $core_y0), $core_y1)}]
        foreach macro $macro_boxes {
            lassign $macro bx0 by0 bx1 by1
            set bx0 [expr {$bx0 - $macro_halo}]
            set by0 [expr {$by0 - $macro_halo}]
            set bx1 [expr {$bx1 + $macro_halo}]
            set by1 [expr {$by1 + $macro_halo}]
            if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} {
                continue
            }
            set sides [lsort -real -index 0 [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
                                                  [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]]
            foreach side $sides {
                lassign $side - side_x side_y
                if {$side_x >= $core_x0 && $side_x <= $core_x1 && $side_y >= $core_y0 && $side_y <= $core_y1} {
                    set x $side_x
                    set y $side_y
                    break
                }
            }
        }
        lappend cell_x $x
        lappend cell_y $y
        lappend cell_area 0.0
        break
    }
}
set port_points [expr {[llength $cell_x] - $logic_cells}]

# The hold repair after the clock tree puts delay buffers beside the
# macros' input pins, which ask for 50 ps of hold, in channels that held
# no logic at placement. Each input pin, moved out to the halo's edge on
# its own side and taken once per micron, is a point to cover as well.
set pin_points {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set bx0 [expr {[um [$box xMin]] - $macro_halo}]
    set by0 [expr {[um [$box yMin]] - $macro_halo}]
    set bx1 [expr {[um [$box xMax]] + $macro_halo}]
    set by1 [expr {[um [$box yMax]] + $macro_halo}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found px py
        if {!$found} {
            continue
        }
        set px [um $px]
        set py [um $py]
        set sides [lsort -real -index 0 [list [list [expr {$px - $bx0}] $bx0 $py] [list [expr {$bx1 - $px}] $bx1 $py] \
                                              [list [expr {$py - $by0}] $px $by0] [list [expr {$by1 - $py}] $px $by1]]]
        lassign [lindex $sides 0] - x y
        set x [expr {min(max($x, $core_x0), $core_x1)}]
        set y [expr {min(max($y, $core_y0), $core_y1)}]
        set key [expr {round($x)}],[expr {round($y)}]
        if {![dict exists $pin_points $key]} {
            dict set pin_points $key 1
            lappend cell_x $x
            lappend cell_y $y
            lappend cell_area 0.0
        }
    }
}
set point_count [llength $cell_x]
puts "Points to cover: $logic_cells logic cells, $port_points ports and [dict size $pin_points] macro input pin places"

set bins {}
for {set i 0} {$i < $point_count} {incr i} {
    dict lappend bins [expr {int([lindex $cell_x $i] / $bin_size)}],[expr {int([lindex $cell_y $i] / $bin_size)}] $i
}

# Indices of the points within a square of half side r around (x, y)
proc points_near {x y r} {
    global bins bin_size
    set found {}
    for {set i [expr {int(($x - $r) / $bin_size)}]} {$i <= int(($x + $r) / $bin_size)} {incr i} {
        for {set j [expr {int(($y - $r) / $bin_size)}]} {$j <= int(($y + $r) / $bin_size)} {incr j} {
            if {[dict exists $bins $i,$j]} {
                lappend found {*}[dict get $bins $i,$j]
            }
        }
    }
    return $found
}

# A point beyond the reach less the spread of every grid centre (at the
# core's edges) keeps its distance as its own limit, so that no move
# takes a spare farther from it
set limits [lrepeat $point_count $node_reach]
set covered [lrepeat $point_count 0]
foreach node $grid_nodes {
    lassign $node - x y
    foreach i [points_near $x $y $node_reach] {
        if {abs([lindex $cell_x $i] - $x) + abs([lindex $cell_y $i] - $y) <= $node_reach} {
            lset covered $i 1
        }
    }
}
set widest $node_reach
for {set i 0} {$i < $point_count} {incr i} {
    if {[lindex $covered $i]} {
        continue
    }
    set nearest 1e9
    foreach node $grid_nodes {
        lassign $node - x y
        set nearest [expr {min($nearest, abs([lindex $cell_x $i] - $x) + abs([lindex $cell_y $i] - $y))}]
    }
    lset limits $i $nearest
    set widest [expr {max($widest, $nearest)}]
}
puts [format "Points beyond %.1f um of every grid centre: %d, the farthest %.1f um" \
          $node_reach [expr {$point_count - [tcl::mathop::+ {*}$covered]}] $widest]

# Number of cluster centres within each point's limit
set cover_count [lrepeat $point_count 0]
proc add_cover {x y step} {
    global cover_count cell_x cell_y limits widest
    foreach i [points_near $x $y $widest] {
        if {abs([lindex $cell_x $i] - $x) + abs([lindex $cell_y $i] - $y) <= [lindex $limits $i]} {
            lset cover_count $i [expr {[lindex $cover_count $i] + $step}]
        }
    }
}
foreach node $grid_nodes {
    lassign $node - x y
    add_cover $x $y 1
}

# ------------------------------------------------------------------
# Cluster shape
# ------------------------------------------------------------------

set cluster_cells {}
foreach {kind cell count tie} $spare_cluster {
    for {set i 0} {$i < $count} {incr i} {
        lappend cluster_cells [list ${kind}_$i $cell $tie]
    }
}
foreach {tie cell output} $spare_ties {
    lappend cluster_cells [list tie_$tie $cell tie]
}

# The cells of a cluster go into four rows about its centre, each row
# taking the next widest cell while it is the shortest
set cluster_rows 4
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_cells [lrepeat $cluster_rows {}]
set row_widths [lrepeat $cluster_rows 0.0]
set cluster_area 0.0
set by_width {}
foreach entry $cluster_cells {
    set master [find_master [lindex $entry 1]]
    lappend by_width [list [um [$master getWidth]] $entry]
    set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach item [lsort -real -decreasing -index 0 $by_width] {
    lassign $item width entry
    set shortest 0
    for {set r 1} {$r < $cluster_rows} {incr r} {
        if {[lindex $row_widths $r] < [lindex $row_widths $shortest]} {
            set shortest $r
        }
    }
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $entry]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width}]
}
set half_width  [expr {[tcl::mathfunc::max {*}$row_widths] / 2 + $site_width}]
set half_height [expr {$cluster_rows * $row_height / 2}]

# ------------------------------------------------------------------
# Cluster positions
# ------------------------------------------------------------------

# A spare register put to use takes its clock from the nearest leaf of
# clk that no clock gate holds, and most registers sit behind gates.
# Each cluster therefore moves from its grid centre to the point
# nearest to that centre (Manhattan, 1 um steps, at most move_limit
# away) that has an ungated clk register within the reach less the
# spread, among the points that:
#   - keep every logic cell and port within the reach less the spread
#     of some cluster centre (or no farther than the grid had it),
#   - keep the whole cluster clear of the macro keep-outs and the core's
#     edge, and
#   - leave the rows around the cluster no fuller than row_fill_limit.
# Clusters keep twice the spread apart, so that legalised clusters do
# not merge. They go nearest register first, so that those that can
# reach one with a small move are not blocked by those that cannot. A
# cluster that finds no such point takes, in a second pass, the allowed
# point with the nearest ungated register, and the two passes run again
# on the coverage that the moves before them left.
set move_limit      40.0
set row_fill_limit  0.90
set cluster_spacing [expr {2 * $spare_spread}]
set register_reach $node_reach

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [$row getOrient] [um [lindex [$row getOrigin] 0]]]
}

# Share of the rows' area within a 10 um square about (x, y) that the
# cells there take, with a cluster's cells added
proc row_fill {x y} {
    global rows cell_x cell_y cell_area cluster_area row_height
    set x0 [expr {$x - 5.0}]
    set x1 [expr {$x + 5.0}]
    set y0 [expr {$y - 5.0}]
    set y1 [expr {$y + 5.0}]
    set free 0.0
    foreach row $rows {
        lassign $row ry rx0 rx1
        if {$ry + $row_height <= $y0 || $ry >= $y1} {
            continue
        }
        set span [expr {min($rx1, $x1) - max($rx0, $x0)}]
        if {$span > 0} {
            set free [expr {$free + $span * (min($ry + $row_height, $y1) - max($ry, $y0))}]
        }
    }
    if {$free <= 0} {
        return 1e9
    }
    set taken $cluster_area
    foreach i [points_near $x $y 5.0] {
        if {abs([lindex $cell_x $i] - $x) < 5.0 && abs([lindex $cell_y $i] - $y) < 5.0} {
            set taken [expr {$taken + [lindex $cell_area $i]}]
        }
    }
    return [expr {$taken / $free}]
}

proc clear_of_macros {x y} {
    global macro_boxes keep_out half_width half_height core_x0 core_y0 core_x1 core_y1 spare_edge_clearance
    if {$x - $half_width < $core_x0 + $spare_edge_clearance || $x + $half_width > $core_x1 - $spare_edge_clearance ||
        $y - $half_height < $core_y0 + $spare_edge_clearance || $y + $half_height > $core_y1 - $spare_edge_clearance} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x + $half_width > $bx0 - $keep_out && $x - $half_width < $bx1 + $keep_out &&
            $y + $half_height > $by0 - $keep_out && $y - $half_height < $by1 + $keep_out} {
            return 0
        }
    }
    return 1
}

# Points within a limit of this cluster and of no other bound it to a
# box in u = x + y, v = x - y, in which Manhattan balls are squares
proc coverage_box {x y} {
    global cover_count cell_x cell_y limits widest
    set box {-1e9 1e9 -1e9 1e9}
    foreach i [points_near $x $y $widest] {
        set px [lindex $cell_x $i]
        set py [lindex $cell_y $i]
        set limit [lindex $limits $i]
        if {[lindex $cover_count $i] != 1 || abs($px - $x) + abs($py - $y) > $limit} {
            continue
        }
        lassign $box u0 u1 v0 v1
        set box [list [expr {max($u0, $px + $py - $limit)}] [expr {min($u1, $px + $py + $limit)}] \
                      [expr {max($v0, $px - $py - $limit)}] [expr {min($v1, $px - $py + $limit)}]]
    }
    return $box
}

# Candidate points about a grid centre, nearest first
set offsets {}
for {set dx [expr {-int($move_limit)}]} {$dx <= $move_limit} {incr dx} {
    for {set dy [expr {-int($move_limit)}]} {$dy <= $move_limit} {incr dy} {
        if {abs($dx) + abs($dy) <= $move_limit} {
            lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
}
set offsets [lsort -integer -index 0 $offsets]

# Returns the chosen point and its nearest register: the nearest point
# with a register within reach, or with "closest" the allowed point
# with the nearest register
proc choose_point {cluster node_x node_y x y mode} {
    global offsets free_registers register_reach move_limit row_fill_limit positions cluster_spacing
    set box [coverage_box $x $y]
    set others [lreplace $positions $cluster $cluster]
    lassign $box u0 u1 v0 v1
    set near_registers {}
    foreach register $free_registers {
        lassign $register rx ry
        if {abs($rx - $node_x) + abs($ry - $node_y) <= $move_limit + 3 * $register_reach} {
            lappend near_registers $register
        }
    }
    set best ""
    foreach offset $offsets {
        lassign $offset - dx dy
        set cx [expr {$node_x + $dx}]
        set cy [expr {$node_y + $dy}]
        set u [expr {$cx + $cy}]
        set v [expr {$cx - $cy}]
        if {$u < $u0 || $u > $u1 || $v < $v0 || $v > $v1 || ![clear_of_macros $cx $cy]} {
            continue
        }
        set crowded 0
        foreach other $others {
            if {abs([lindex $other 0] - $cx) + abs([lindex $other 1] - $cy) < $cluster_spacing} {
                set crowded 1
                break
            }
        }
        if {$crowded} {
            continue
        }
        set register [nearest_register $cx $cy $near_registers]
        if {$mode eq "reach" && [lindex $register 0] > $register_reach} {
            continue
        }
        if {$best ne "" && [lindex $register 0] >= [lindex $best 2]} {
            continue
        }
        if {[row_fill $cx $cy] > $row_fill_limit} {
            continue
        }
        set best [list $cx $cy {*}$register]
        if {$mode eq "reach"} {
            break
        }
    }
    return $best
}

set positions {}
set grid_registers {}
for {set k 0} {$k < $cluster_count} {incr k} {
    lassign [lindex $grid_nodes $k] - x y
    lappend positions [list $x $y]
    lappend grid_registers [nearest_register $x $y $free_registers]
}
set order [lsort -real -index 0 -indices $grid_registers]

foreach mode {reach closest reach closest reach} {
    foreach k $order {
        lassign [lindex $grid_nodes $k] - node_x node_y
        lassign [lindex $positions $k] x y
        if {[lindex [nearest_register $x $y $free_registers] 0] <= $register_reach} {
            continue
        }
        set choice [choose_point $k $node_x $node_y $x $y $mode]
        if {$choice eq ""} {
            continue
        }
        lassign $choice new_x new_y
        add_cover $x $y -1
        add_cover $new_x $new_y 1
        lset positions $k [list $new_x $new_y]
    }
}

# Every point must still have a cluster centre within its limit
set uncovered 0
for {set i 0} {$i < $point_count} {incr i} {
    if {[lindex $cover_count $i] < 1} {
        incr uncovered
    }
}
if {$uncovered > 0} {
    error "spare_place: the cluster positions leave $uncovered cells beyond their limit"
}

# ------------------------------------------------------------------
# Spare and tie cells
# ------------------------------------------------------------------

# Each cluster's cells stand side by side in the rows nearest its
# centre, in each row's orientation. They overlap the globally placed
# cells there, and the legal placement of the next stage spreads them
# with everything else.
proc rows_about {x y} {
    global rows cluster_rows half_width row_height
    set fitting {}
    foreach row $rows {
        lassign $row ry rx0 rx1
        if {$rx0 <= $x - $half_width && $rx1 >= $x + $half_width} {
            lappend fitting [list [expr {abs($ry + $row_height / 2 - $y)}] $row]
        }
    }
    if {[llength $fitting] < $cluster_rows} {
        error "spare_place: fewer than $cluster_rows rows about [format {%.1f %.1f} $x $y]"
    }
    return [lmap item [lrange [lsort -real -index 0 $fitting] 0 [expr {$cluster_rows - 1}]] {lindex $item 1}]
}

set spares {}
set added_by_kind {}
set cluster_registers {}
set cluster_report [open $stage_dir/clusters.txt w]
puts $cluster_report "# Spare cluster centres (um): grid centre, centre, nearest ungated $core_clock_port register, written by flow/spare_place.tcl"
for {set k 0} {$k < $cluster_count} {incr k} {
    lassign [lindex $grid_nodes $k] region node_x node_y
    lassign [lindex $positions $k] x y
    set cluster [format "%sc%02d" $spare_prefix $k]
    foreach row [rows_about $x $y] cells $row_cells width $row_widths {
        lassign $row ry - - orient origin_x
        set left [expr {$origin_x + round(($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
        foreach entry $cells {
            lassign $entry suffix cell tie
            set master [find_master $cell]
            set inst [odb::dbInst_create $block $master ${cluster}_$suffix]
            $inst setOrient $orient
            $inst setLocation [dbu $left] [dbu $ry]
            $inst setPlacementStatus PLACED
            set left [expr {$left + [um [$master getWidth]]}]
            lappend spares [list $inst $cluster $tie]
            dict incr added_by_kind [lindex [split $suffix _] 0]
        }
    }
    set grid_register [lindex $grid_registers $k]
    set register [nearest_register $x $y $free_registers]
    lappend cluster_registers $register
    dict set cluster_register $cluster [lindex $register 1]
    puts $cluster_report [format "%s %-22s %7.2f %7.2f  %7.2f %7.2f  %6.1f  %6.1f %s" $cluster $region \
                              $node_x $node_y $x $y [expr {abs($x - $node_x) + abs($y - $node_y)}] {*}$register]
}
close $cluster_report
global_connect

# ------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------

# Each cluster's inputs go to its own tie cells. A tie net is named
# after its tie, without the cell's "tie_", since a net and a cell must
# not share a name in the netlist.
set tie_outputs {}
foreach {tie cell output} $spare_ties {
    dict set tie_outputs $tie $output
}
# Release 1.2 ties a spare flip-flop's clock low ("tie"); a plan may put
# it on an ungated clk leaf instead ("leaf"), so that a fix that uses it
# needs no clock wire (review finding E1)
if {![info exists spare_flop_clock]} {
    set spare_flop_clock tie
}
if {$spare_flop_clock ni {tie leaf}} {
    error "spare_place: spare_flop_clock is $spare_flop_clock, not tie or leaf"
}
set clocked_flops 0
set tie_nets {}
foreach spare $spares {
    lassign $spare inst cluster tie
    if {$tie eq "tie"} {
        continue
    }
    set net_name ${cluster}_$tie
    if {![dict exists $tie_nets $net_name]} {
        if {![dict exists $tie_outputs $tie]} {
            error "spare_place: no tie cell $tie"
        }
        set net [odb::dbNet_create $block $net_name]
        [[$block findInst ${cluster}_tie_$tie] findITerm [dict get $tie_outputs $tie]] connect $net
        dict set tie_nets $net_name $net
    }
    set net [dict get $tie_nets $net_name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        }
    }
    # A spare flip-flop clocked from the start takes the clock net of its
    # cluster's nearest ungated register, so the tree gives it a leaf
    if {$spare_flop_clock eq "leaf" && [string match "SDF*" [[$inst getMaster] getName]]} {
        set register [$block findInst [dict get $cluster_register $cluster]]
        set clock_net [[$register findITerm CLK] getNet]
        [$inst findITerm CLK] connect $clock_net
        incr clocked_flops
    }
}

# Repair must neither remove nor resize a spare gate, nor buffer a tie
# net. The flip-flops stay free, because the tree builder stops on a
# register that it may not touch. Tied, their clock pins are never
# reached; on a leaf, the tree reaches them as sinks. With constant data
# inputs and an open output no repair sees them either way.
set widest_tie 0
foreach spare $spares {
    set inst [lindex $spare 0]
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
            error "spare_place: input [$inst getName]/[$mterm getName] is left open"
        }
    }
}
foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
    set widest_tie [expr {max($widest_tie, [llength [$net getITerms]])}]
}

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

write_db  $stage_dir/spare_place.odb
write_def $stage_dir/spare_place.def

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

foreach {kind cell count tie} $spare_cluster {
    puts [format "Spare kind %-6s %-22s %5d" $kind $cell [dict get $added_by_kind $kind]]
}
puts [format "Spare kind %-6s %-22s %5d" tie "TIELOx1 and TIEHIx1" [dict get $added_by_kind tie]]
puts [format "Spare clusters: %d, cells: %d, area %.1f um2; tie nets: %d, at most %d pins" \
          $cluster_count [llength $spares] [expr {$cluster_count * $cluster_area}] [dict size $tie_nets] $widest_tie]
puts "Spare flip-flop clocks: $spare_flop_clock, $clocked_flops on ungated $core_clock_port leaves"

set moves {}
set fills {}
set moved 0
for {set k 0} {$k < $cluster_count} {incr k} {
    lassign [lindex $grid_nodes $k] - node_x node_y
    lassign [lindex $positions $k] x y
    lappend moves [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {[lindex $moves end] > 0} {
        incr moved
    }
    lappend fills [row_fill $x $y]
}
set worst_cover 0.0
for {set i 0} {$i < $point_count} {incr i} {
    set px [lindex $cell_x $i]
    set py [lindex $cell_y $i]
    set nearest 1e9
    foreach position $positions {
        lassign $position x y
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    set worst_cover [expr {max($worst_cover, $nearest)}]
}
puts [format "Spare positions: %d of %d clusters moved from the grid, at most %.1f um; rows about a cluster at most %.0f%% full" \
          $moved $cluster_count [tcl::mathfunc::max {*}$moves] \
          [expr {100 * [tcl::mathfunc::max {*}$fills]}]]
puts [format "Spare coverage estimate: every logic cell and port within %.1f um of a cluster centre (limit %.1f um, or the grid's own at the edges)" \
          $worst_cover $node_reach]

proc leaf_summary {label registers} {
    global spare_reach
    set distances [lsort -real [lmap register $registers {lindex $register 0}]]
    set beyond [llength [lmap distance $distances {if {$distance > $spare_reach} {set distance} else continue}]]
    puts [format "Spare clock leaves %-5s nearest ungated register %.1f um at the median, %.1f um at worst; %d of %d clusters beyond %.1f um" \
              $label [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] \
              $beyond [llength $distances] $spare_reach]
}

puts "Spare cluster  region                 centre (um)       moved  nearest ungated $core_clock_port register"
for {set k 0} {$k < $cluster_count} {incr k} {
    lassign [lindex $grid_nodes $k] region
    lassign [lindex $positions $k] x y
    lassign [lindex $cluster_registers $k] distance name
    puts [format "Spare %sc%02d  %-22s %7.2f %7.2f  %6.1f  %6.1f um (grid %6.1f) %s" $spare_prefix $k $region $x $y \
              [lindex $moves $k] $distance [lindex $grid_registers $k 0] $name]
}
leaf_summary grid $grid_registers
leaf_summary moved $cluster_registers

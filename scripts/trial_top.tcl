# ------------------------------------------------------------------
# trial_top.tcl  Block abstract routed inside a small trial top
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc check {name passed detail} {
    global failures
    puts [format "%-6s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Boxes that overlap or touch
proc touching {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Reserved-layer tracks of the top between two x limits
proc tracks_between {low high} {
    global grid_offset pitch
    set first [expr {($low - $grid_offset + $pitch - 1) / $pitch}]
    set last  [expr {($high - $grid_offset) / $pitch}]
    set tracks {}
    for {set track $first} {$track <= $last} {incr track} {
        lappend tracks [expr {$grid_offset + $track * $pitch}]
    }
    return $tracks
}

# Any error on the way is a failed check, never a silent pass
if {[catch {

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

source $root/flow/settings.tcl

foreach name {ABSTRACT_FILE DEF_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name names no readable file"
    }
}
set work_dir $::env(WORK_DIR)
file mkdir $work_dir
foreach suffix {.v .guide .def .figures _drc.rpt _congestion.rpt} {
    file delete $work_dir/trial_top$suffix
}
set_thread_count $::env(THREADS)

# The bands and the reserved layer's tracks come from the block's
# final DEF, read as text up to the end of its blockages, so that a
# faulty abstract cannot move them
set bands {}
set section {}
set def [open $::env(DEF_FILE)]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
        continue
    } elseif {[regexp {^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER (\S+) ;} $line -> offset step layer] &&
              $layer eq $reserved_layer} {
        set track_grid [list $offset $step]
    } elseif {[regexp {^BLOCKAGES \d+ ;} $line]} {
        set section BLOCKAGES
    } elseif {[regexp {^END BLOCKAGES} $line]} {
        break
    } elseif {$section eq "BLOCKAGES" &&
              [regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $line -> layer x0 x1]} {
        if {$layer eq $reserved_layer} {
            lappend bands [list $x0 $x1]
        }
    }
}
close $def
set bands [lsort -integer -index 0 $bands]
if {![info exists def_dbu] || ![info exists track_grid] || [llength $bands] != 4} {
    error "the DEF gives no units, no $reserved_layer tracks or not four $reserved_layer bands"
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The cell libraries give the row site only
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(ABSTRACT_FILE)

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    error "the abstract has no macro $design_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$dbu != $def_dbu} {
    error "the DEF counts $def_dbu units a micron and the technology $dbu"
}

# ------------------------------------------------------------------
# Block pins
# ------------------------------------------------------------------

# Every signal pin of the block gets a top port of its own name
set block_width  [$master getWidth]
set block_height [$master getHeight]
set block_pins {}
set buses {}
set pin_depth 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $shapes] != 1} {
        error "pin $name has [llength $shapes] shapes, one expected"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set edges {}
    foreach edge {west south east north} touches [list [expr {$x0 <= 0}] [expr {$y0 <= 0}] \
                                                       [expr {$x1 >= $block_width}] [expr {$y1 >= $block_height}]] {
        if {$touches} {
            lappend edges $edge
        }
    }
    if {[llength $edges] != 1} {
        error "pin $name touches [llength $edges] edges"
    }

    # Interface group: the first two words of a longer name, else the first
    set base [regsub {\[\d+\]$} $name {}]
    set words [split $base _]
    set group [expr {[llength $words] > 2 ? [join [lrange $words 0 1] _] : [lindex $words 0]}]

    dict set block_pins $name [list $edges $layer [list $x0 $y0 $x1 $y1] $group]
    set depth [expr {$edges in {west east} ? $x1 - $x0 : $y1 - $y0}]
    set pin_depth [expr {max($pin_depth, $depth)}]
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $base {}
    }
    dict set directions $base [string tolower [$mterm getIoType]]
}

# ------------------------------------------------------------------
# Crossing and probe tracks
# ------------------------------------------------------------------

# The margin is a whole number of pitches of every layer from M2 to
# M9 (2.88 um), so that the block's tracks go on in the top
set margin       [expr {round(5.76 * $dbu)}]
set top_width    [expr {$block_width + 2 * $margin}]
set top_height   [expr {$block_height + 2 * $margin}]
lassign $track_grid grid_offset pitch
set grid_offset  [expr {$margin + $grid_offset}]

# A bus wire keeps the wide-metal spacing from the obstructions on
# either side of its band, which run over the block's whole height
set reserved     [[ord::get_db_tech] findLayer $reserved_layer]
set wire_width   [$reserved getWidth]
set wire_space   [$reserved findV55Spacing $block_height $block_height]
set crossings    {}
set band_tracks  {}
set nominal      0
foreach band $bands {
    lassign $band band_lx band_ux
    set tracks [tracks_between [expr {$margin + $band_lx + $wire_space + $wire_width / 2}] \
                               [expr {$margin + $band_ux - $wire_space - $wire_width / 2}]]
    lappend crossings {*}$tracks
    lappend band_tracks [llength $tracks]
    incr nominal [llength [tracks_between [expr {$margin + $band_lx}] [expr {$margin + $band_ux - 1}]]]
}
set crossing_count [llength $crossings]
set block_tracks   [expr {$block_width / $pitch}]

# A probe net starts under the middle of each stretch of the reserved
# layer beside a band, but for the central one. It must find its way
# north around the block, and goes straight over it only where the
# abstract leaves the stretch open. Around the central stretch the
# way is 300 um longer, and the global router then takes the
# obstruction for spare room and runs the probe over it.
set probes {}
set start 0
foreach stretch {0 1 2 3 4} band [concat $bands [list [list $block_width $block_width]]] {
    set middle [expr {$margin + ($start + [lindex $band 0]) / 2}]
    if {$stretch != 2} {
        lappend probes [lindex [tracks_between $middle [expr {$middle + $pitch}]] 0]
    }
    set start [lindex $band 1]
}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Buses and probes join a south port to a north port of the top
set netlist $work_dir/trial_top.v
set ports {}
set declarations {}
set connections {}
dict for {base indices} $buses {
    lappend ports "    $base"
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
}
set assignments {}
foreach {kind count} [list bus $crossing_count probe [llength $probes]] {
    lappend ports "    ${kind}_south" "    ${kind}_north"
    lappend declarations "  input \[[expr {$count - 1}]:0\] ${kind}_south;" \
                         "  output \[[expr {$count - 1}]:0\] ${kind}_north;"
    lappend assignments "  assign ${kind}_north = ${kind}_south;"
}

set output [open $netlist w]
puts $output "// Generated by scripts/trial_top.tcl from [file tail $::env(ABSTRACT_FILE)]"
puts $output "module trial_top (\n[join $ports ,\n]\n);"
puts $output [join $declarations \n]
puts $output "\n[join $assignments \n]\n"
puts $output "  $design_top u_block (\n[join $connections ,\n]\n  );"
puts $output "endmodule"
close $output

read_verilog $netlist
link_design trial_top
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The top has no cells, but the floorplan wants rows
set die [list 0 0 [microns $top_width] [microns $top_height]]
initialize_floorplan -site $site_name -die_area $die -core_area $die
source $platform_dir/openRoad/make_tracks.tcl

set grid [[$block findTrackGrid $reserved] getGridX]
foreach x [concat $crossings $probes] {
    if {$x ni $grid} {
        error "the top has no $reserved_layer track at [microns $x] um, where the block has one"
    }
}

place_macro -macro_name u_block -location [list [microns $margin] [microns $margin]] -orientation R0 -exact
[$block findInst u_block] setPlacementStatus FIRM

# ------------------------------------------------------------------
# Top pins
# ------------------------------------------------------------------

# Each block pin faces a top pin of its size on the die edge across
# the margin, so the wire between them approaches as the chip's would
dict for {name fields} $block_pins {
    lassign $fields edge layer box
    lassign $box x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    switch $edge {
        west  { set x [expr {$width / 2.0}];                set y [expr {$margin + ($y0 + $y1) / 2.0}] }
        east  { set x [expr {$top_width - $width / 2.0}];   set y [expr {$margin + ($y0 + $y1) / 2.0}] }
        south { set x [expr {$margin + ($x0 + $x1) / 2.0}]; set y [expr {$height / 2.0}] }
        north { set x [expr {$margin + ($x0 + $x1) / 2.0}]; set y [expr {$top_height - $height / 2.0}] }
    }
    place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] \
        -pin_size [list [microns $width] [microns $height]]
}

# Bus and probe pins are as deep as the deepest pin of the block
set pin_size  [list [microns $wire_width] [microns $pin_depth]]
set south_y   [expr {$pin_depth / 2}]
set north_y   [expr {$top_height - $pin_depth / 2}]
foreach kind {bus probe} xs [list $crossings $probes] {
    set index 0
    foreach x $xs {
        place_pin -pin_name ${kind}_south\[$index\] -layer $reserved_layer \
            -location [list [microns $x] [microns $south_y]] -pin_size $pin_size
        place_pin -pin_name ${kind}_north\[$index\] -layer $reserved_layer \
            -location [list [microns $x] [microns $north_y]] -pin_size $pin_size
        incr index
    }
}

# ------------------------------------------------------------------
# Bus wires
# ------------------------------------------------------------------

# The buses take every band track, as the chip's bus plan lays them:
# straight wires drawn here, which the detailed router then checks
# with the rest. The global router keeps a share of each gcell's
# tracks free and would send one in twelve of these nets around the
# block.
set encoder [odb::dbWireEncoder]
set index 0
foreach x $crossings {
    set wire [odb::dbWire_create [$block findNet bus_south\[$index\]]]
    $encoder begin $wire
    $encoder newPath $reserved ROUTED
    $encoder addPoint $x $south_y
    $encoder addPoint $x $north_y
    $encoder end
    incr index
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The chip's supply grid takes M8 and M9 over the whole die, as in the
# block. Given M9, the global router ran one probe net over the block's
# M9 obstruction, between two of its supply pins.
set_routing_layers -signal $signal_layers
global_route -guide_file $work_dir/trial_top.guide -congestion_report_file $work_dir/trial_top_congestion.rpt
detailed_route -output_drc $work_dir/trial_top_drc.rpt -verbose 1
write_def $work_dir/trial_top.def

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# Nets named in a violation do not count as crossing
set violations [detailed_route_num_drvs]
if {![file readable $work_dir/trial_top_drc.rpt]} {
    error "the router wrote no violation report"
}
set input [open $work_dir/trial_top_drc.rpt]
set faulty [regexp -all -inline {net:(\S+)} [read $input]]
close $input

# Band and block outlines in the top's coordinates
set block_box [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]]
set top_bands {}
foreach band $bands {
    lappend top_bands [list [expr {$margin + [lindex $band 0]}] [expr {$margin + [lindex $band 1]}]]
}

set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set unrouted {}
set over_block 0
set reached {}
set crossed 0
set probes_routed 0
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }

    # Wire segments by layer, and reserved-layer wire over the block
    # outside every band
    set segments {}
    set through_band 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            dict lappend segments $layer $box
            if {$layer ne $reserved_layer || ![touching $box $block_box]} {
                continue
            }
            lassign $box x0 y0 x1 y1
            set inside 0
            foreach band $top_bands {
                if {$x0 >= [lindex $band 0] && $x1 <= [lindex $band 1]} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr over_block
            } elseif {$y0 <= [lindex $block_box 1] && $y1 >= [lindex $block_box 3]} {
                set through_band 1
            }
        }
    }

    # Every terminal of the net has wire of its layer on it
    set terminals {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend terminals [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        lassign [dict get $block_pins [[$iterm getMTerm] getName]] edge layer box
        lassign $box x0 y0 x1 y1
        lappend terminals [list $layer [expr {$margin + $x0}] [expr {$margin + $y0}] \
                                       [expr {$margin + $x1}] [expr {$margin + $y1}]]
    }
    set joined [expr {[llength $terminals] == 2}]
    foreach terminal $terminals {
        set layer [lindex $terminal 0]
        set found 0
        if {[dict exists $segments $layer]} {
            foreach box [dict get $segments $layer] {
                if {[touching $box [lrange $terminal 1 end]]} {
                    set found 1
                    break
                }
            }
        }
        set joined [expr {$joined && $found}]
    }

    if {!$joined} {
        lappend unrouted $name
    } elseif {[string match bus_* $name]} {
        incr crossed [expr {$through_band && $name ni $faulty}]
    } elseif {[string match probe_* $name]} {
        incr probes_routed
    } else {
        dict lappend reached [lindex [dict get $block_pins $name] 3] $name
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set group_total 0
set lines {}
lappend lines [format "%-24s %s" abstract [file tail $::env(ABSTRACT_FILE)]]
lappend lines [format "%-24s %s x %s um, margin %s um" top_die [microns $top_width] [microns $top_height] [microns $margin]]
lappend lines [format "%-24s %d of %d over the block, %d clear of the obstructions" \
                   band_tracks $nominal $block_tracks $crossing_count]
lappend lines [format "%-24s %d through the bands (%s)" bus_nets $crossed [join $band_tracks {, }]]
dict for {group names} $reached {
    incr group_total [llength $names]
    lappend lines [format "%-24s %-6s %d" group.$group [lindex [dict get $block_pins [lindex $names 0]] 0] [llength $names]]
}
lappend lines [format "%-24s %d in %d groups" group_nets $group_total [dict size $reached]]
lappend lines [format "%-24s %d of %d around the block" probe_nets $probes_routed [llength $probes]]
lappend lines [format "%-24s %d" unrouted_nets [llength $unrouted]]
lappend lines [format "%-24s %d" drc_violations $violations]
lappend lines [format "%-24s %d" ${reserved_layer}_over_block $over_block]

set report [open $work_dir/trial_top.figures w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

check route.finished [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] nets without wire on each terminal [lrange $unrouted 0 4]"
check route.violations [expr {$violations == 0}] "$violations violations, trial_top_drc.rpt"
check bands.crossing [expr {$crossed == $crossing_count && $crossing_count > 0}] \
    "$crossed of $crossing_count bus nets straight through the bands"
check pins.reached [expr {$group_total == [dict size $block_pins]}] \
    "$group_total of [dict size $block_pins] block pins in [dict size $reached] groups"
check bands.only [expr {$over_block == 0}] \
    "$over_block $reserved_layer wire segments over the block outside the bands"

} message]} {
    puts "FAIL   trial_top                    $message"
    exit 1
}

puts [expr {$failures ? "$failures checks failed" : "all checks passed"}]
exit [expr {$failures ? 1 : 0}]

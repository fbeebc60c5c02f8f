# ------------------------------------------------------------------
# functional_eco.tcl  Logic change applied to the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $::env(PATCH_FILE)

set stage_dir $::env(STAGE_DIR)
set final     $stage_dir/$design_top
set db        [ord::get_db]

lassign [split $signal_layers -] bottom_layer top_layer

# ------------------------------------------------------------------
# Released database
# ------------------------------------------------------------------

# Every placed cell of the release with its place and cell, so that the
# stage can say what it moved, resized or removed
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getOrigin] [[$inst getMaster] getName]]
}

# The database escapes the brackets in names, the patch does not
proc db_name {name} {
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# Fill is taken out for each legalisation and the release's fill cells
# are put back wherever no added cell stands, so that only the fill in
# the gaps that the change took is new
proc is_fill {master} {
    return [expr {[string match "FILLER*" $master] || [string match "DECAP*" $master]}]
}

set released_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} {
        lappend released_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}

proc restore_fill {} {
    global block db released_fill added_names
    set taken {}
    foreach inst [$block getInsts] {
        if {[dict exists $added_names [$inst getName]] || ![dict exists $::released [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set restored 0
    foreach fill $released_fill {
        lassign $fill name master_name x y orient
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set clear 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span left right
                if {$left < $x_max && $right > $x} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear && [$block findInst $name] eq "NULL"} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    puts "Fill: $restored of [llength $released_fill] cells of the release put back"
}

# The released block's own worst setup slack, which the repair of the
# change aims at, less 10 ps, so that no released path is under the
# margin and the change costs the block at most 10 ps
annotate_routed_wires $stage_dir/released.spef
follow_clock_tree
set released_setup [worst_slack -max]
set change_setup_margin [expr {max($eco_setup_margin, $released_setup - 10)}]
puts [format "Released design: worst slack %.1f ps setup, %.1f ps hold; setup margin of the change %.1f ps" \
          $released_setup [worst_slack -min] $change_setup_margin]

# Registers by the name that synthesis gave them, without the suffix of
# their inferred kind
set registers {}
foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    set dollar [string first "\$" $name]
    if {$dollar > 0} {
        dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
    }
}

proc find_register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the released database"
    }
    return [dict get $registers $name]
}

# ------------------------------------------------------------------
# Net references of the patch
# ------------------------------------------------------------------

set touched_nets {}

proc touch {net} {
    global touched_nets
    dict set touched_nets [$net getName] $net
}

# An input port is taken behind its input buffer, so that the port
# still drives a single cell
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc resolve {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name $name]]
            }
        }
        net {
            set net [$block findNet [db_name $name]]
        }
        port {
            set net [port_net $name]
        }
        register {
            set net [[[find_register $name] findITerm $pin] getNet]
        }
        pin {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the released database"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        default {
            error "eco: unknown net reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco: net reference $reference leads to no net"
    }
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
    touch $net
}

proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name in the libraries"
    }
    return $master
}

# ------------------------------------------------------------------
# Added registers and cone cells
# ------------------------------------------------------------------

set added {}
set added_names {}

foreach register $eco_registers {
    lassign $register name cell clock data output short_name
    set inst [odb::dbInst_create $block [find_master $cell] [db_name $name]]
    attach $inst QN [resolve [list new $output]]
    dict set registers $short_name $inst
    lappend added $inst
    dict set added_names [db_name $name] 1
}

foreach cell $eco_cells {
    lassign $cell name master_name connections
    set inst [odb::dbInst_create $block [find_master $master_name] [db_name $name]]
    lappend added $inst
    dict set added_names [db_name $name] 1
    dict for {pin reference} $connections {
        attach $inst $pin [resolve $reference]
    }
}

foreach register $eco_registers {
    lassign $register name cell clock data output short_name
    attach [find_register $short_name] D [resolve $data]
}

# ------------------------------------------------------------------
# Changed endpoints
# ------------------------------------------------------------------

set released_drivers {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin reference
    if {$kind eq "register"} {
        set inst [find_register $name]
    } else {
        set inst [$block findInst [db_name $name]]
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    touch $old_net
    lappend released_drivers $old_net
    attach $inst $pin [resolve $reference]
}

# ------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------

# Logic cells whose outputs no longer drive anything are removed, back
# along their inputs. Registers, macros, clock gates and tree cells stay.
set kept_cells {DFF* SDF* ICG* DHL* DLL* TAPCELL*}
proc removable {inst} {
    global kept_cells
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    foreach pattern $kept_cells {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                return 0
            }
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 0
            }
        }
    }
    return 1
}

set removed {}
set pending {}
foreach net $released_drivers {
    lappend pending [$net getName]
}
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "" || ![removable $driver]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && ![$iterm isOutputSignal] && [$input_net getSigType] eq "SIGNAL"} {
            touch $input_net
            lappend pending [$input_net getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------
# Places of the added cells
# ------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each added cell starts at the mean of the cells it connects to, and
# cells that connect only to added ones follow in later passes
set placed_added {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set neighbour_name [$neighbour getName]
                if {[dict exists $added_names $neighbour_name] && ![dict exists $placed_added $neighbour_name]} {
                    continue
                }
                lassign [centre $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            dict set placed_added [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed_added [$inst getName]]} {
        error "eco: no place found for [$inst getName]"
    }
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Clock, scan enable and chain of the added registers
# ------------------------------------------------------------------

# The clock source of a register: the port at the root of its tree, or
# the clock gate in front of it
proc clock_source {net} {
    global block
    while {1} {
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
        if {![string match "BUF*" $master] && ![string match "CLKBUF*" $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Scan flip-flops of the release by clock source
set flops_by_source {}
set sources {}
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]] || [dict exists $added_names [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $sources $key]} {
        dict set sources $key [clock_source $clock_net]
    }
    dict lappend flops_by_source [dict get $sources $key] $inst
}

# Each added register joins the leaf net of the nearest register on its
# clock's own tree, takes that register's scan enable, and enters the
# chain just ahead of it
set chain_links {}
foreach register $eco_registers {
    lassign $register name cell clock data output short_name
    lassign $clock kind source
    if {$kind ne "port" || ![dict exists $flops_by_source $source]} {
        error "eco: no register of the release is clocked straight from $clock"
    }
    set inst [find_register $short_name]
    lassign [centre $inst] x y
    set nearest ""
    set best 0
    foreach flop [dict get $flops_by_source $source] {
        lassign [centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    attach $inst CLK [[$nearest findITerm CLK] getNet]
    attach $inst SE [[$nearest findITerm SE] getNet]
    set link [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    touch $link
    attach $inst SI $link
    attach $nearest SI [[$inst findITerm QN] getNet]
    lappend chain_links [list $short_name [$nearest getName]]
    puts "Register $short_name: clock net [[[$inst findITerm CLK] getNet] getName], scan ahead of [$nearest getName]"
}

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && ![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            error "eco: input [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# ------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------

# Only the added cells move: every other cell is locked around the
# legalisation and gets its own status back afterwards
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $added_names [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED SUGGESTED}} {
            $inst setPlacementStatus LOCKED
        }
    }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
        }
    }
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again
global_route -start_incremental
foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "Detailed route: $violations violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
    write_db $stage_dir/failed.odb
    error "eco: $violations routing violations and $antennas antenna nets remain"
}

restore_fill
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Repair of the added logic
# ------------------------------------------------------------------

proc report_slack {label} {
    puts [format "%s: worst slack %.1f ps setup, %.1f ps hold, total negative slack %.1f ps" $label \
              [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
    foreach corner $::env(CORNERS) {
        puts [format "Corner %-5s worst slack %.1f ps setup, %.1f ps hold" $corner \
                  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Extraction drops the router's patches, so the database is written
# ahead of it
write_db $stage_dir/patched.odb
annotate_routed_wires $stage_dir/patched.spef
follow_clock_tree
report_slack "Patched design"

# The release's cells are left as they are: repair may buffer the
# changed nets and size the added cells, nothing else. The hold margin is
# the release's, which every path of the release already meets.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
remove_fillers
global_route -start_incremental
repair_design
if {[worst_slack -max] < $change_setup_margin} {
    repair_timing -setup -setup_margin $change_setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 0
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "Detailed route after repair: $violations violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
    write_db $stage_dir/failed.odb
    error "eco: $violations routing violations and $antennas antenna nets remain after repair"
}

restore_fill
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

write_db  $final.odb
write_def $final.def
write_verilog $final.v

annotate_routed_wires $final.spef
follow_clock_tree
report_slack "Changed design"

# ------------------------------------------------------------------
# Change summary
# ------------------------------------------------------------------

set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0]
set current {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set current [$inst getName] 1
    set name [$inst getName]
    if {![dict exists $released $name]} {
        dict incr counts [expr {[is_fill $master] ? "fill_added" : "added"}]
        continue
    }
    lassign [dict get $released $name] x y old_master
    if {[is_fill $master] || [is_fill $old_master]} {
        if {$old_master ne $master} {
            dict incr counts fill_added
            dict incr counts fill_removed
        }
        continue
    }
    if {$old_master ne $master} {
        dict incr counts resized
    }
    lassign [$inst getOrigin] new_x new_y
    if {$new_x != $x || $new_y != $y} {
        dict incr counts moved
    }
}
set removed_report [open $stage_dir/removed.txt w]
dict for {name place} $released {
    if {![dict exists $current $name]} {
        set master [lindex $place 2]
        dict incr counts [expr {[is_fill $master] ? "fill_removed" : "removed"}]
        puts $removed_report "$name $master"
    }
}
close $removed_report

# ------------------------------------------------------------------
# Scan chain lengths
# ------------------------------------------------------------------

# Each chain is traced back from its scan output, so that the lengths
# that the release's stitch report gives can be raised by the registers
# that joined each chain
proc chain_flops {chain} {
    global block
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: chain $chain stops at net [$net getName]"
        }
        if {[string match "SDF*" [[$driver getMaster] getName]]} {
            lappend flops [$driver getName]
            set net [[$driver findITerm SI] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $flops
}

set stitch_log [open $::env(STITCH_LOG)]
set released_lengths [regexp -all -inline -line {^Scan chain +(\d+): +(\d+) flip-flops} [read $stitch_log]]
close $stitch_log
set chain_log [open $stage_dir/chains.log w]
# A chain gains one register for each one placed ahead of a member of
# the release's chain, whether or not the trace finds it there
set joined {}
foreach link $chain_links {
    dict incr joined [lindex $link 1]
}
foreach {line chain length} $released_lengths {
    set flops [chain_flops $chain]
    set count 0
    foreach flop $flops {
        if {[dict exists $joined $flop]} {
            incr count [dict get $joined $flop]
        }
    }
    puts $chain_log [format "Scan chain %2d: %5d flip-flops" $chain [expr {$length + $count}]]
    if {$count > 0} {
        puts "Scan chain $chain: $count added registers, [llength $flops] flip-flops traced"
    }
}
close $chain_log

puts [format "ECO cells: %d added, %d removed, %d resized, %d moved; fill: %d added, %d removed" \
          [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
          [dict get $counts fill_added] [dict get $counts fill_removed]]
puts [format "ECO nets: %d with new wires" [dict size $touched_nets]]

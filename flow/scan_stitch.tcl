# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by placement and scan enable tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "scan_stitch: no cell $name"
    }
    return $master
}

# ------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ------------------------------------------------------------------

# Walks from a clock pin back through clock gates and buffers to a port
proc clock_source {net} {
    global clock_gate_cells clock_sources
    set start $net
    while {![dict exists $clock_sources $net]} {
        if {[llength [$net getBTerms]] > 0} {
            dict set clock_sources $net [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[lsearch -exact $clock_gate_cells $master] >= 0} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by [$driver getName] ($master)"
        }
    }
    set source [dict get $clock_sources $net]
    dict set clock_sources $start $source
    return $source
}

set clock_sources {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    dict lappend domains $source [list {*}[inst_centre $inst] $inst]
}
foreach source [dict keys $domains] {
    if {$source ni [list $core_clock_port $axi_clock_port]} {
        error "scan_stitch: scan flip-flops clocked from port $source"
    }
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Bands of the die are walked west to east and back, so each chain
# takes one compact stretch of them
proc serpentine_key {x y} {
    global chain_band_height
    set band [expr {int($y / $chain_band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# The flip-flops behind one clock gate follow each other in the chain,
# so that a shift path between them sees the skew inside one gated
# branch and not that between branches, which would take hold buffers.
# Groups are ordered by their centres, and each group's flip-flops by
# their own places.
proc placement_order {flops} {
    global clock_gate_cells
    set groups {}
    foreach flop $flops {
        set inst [lindex $flop 2]
        set gate [$inst getName]
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [lsearch -exact $clock_gate_cells [[[$iterm getInst] getMaster] getName]] >= 0} {
                set gate [[$iterm getInst] getName]
            }
        }
        dict lappend groups $gate $flop
    }
    set keyed {}
    dict for {gate members} $groups {
        set x 0.0
        set y 0.0
        set inner {}
        foreach flop $members {
            lassign $flop flop_x flop_y
            set x [expr {$x + $flop_x / [llength $members]}]
            set y [expr {$y + $flop_y / [llength $members]}]
            lappend inner [list {*}[serpentine_key $flop_x $flop_y] $flop]
        }
        set inner [lsort -integer -index 0 [lsort -real -index 1 $inner]]
        lappend keyed [list {*}[serpentine_key $x $y] [lmap entry $inner {lindex $entry 2}]]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [concat {*}[lmap entry $ordered {lindex $entry 2}]]
}

set core_flops [placement_order [dict get $domains $core_clock_port]]
set axi_flops  [placement_order [dict get $domains $axi_clock_port]]

set chains {}
set count [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$count / $core_chains + ($chain < $count % $core_chains)}]
    dict set chains $chain [lrange $core_flops $start [expr {$start + $length - 1}]]
    incr start $length
}
dict set chains $axi_chain $axi_flops

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

set output_master [find_master $scan_output_buffer]

dict for {chain flops} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # The RTL ties the scan output low: its driver gives way to a buffer
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set driving 0
            foreach term [$driver getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    set driving 1
                }
            }
            if {!$driving} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [lindex $flops end] x y
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    puts [format "Scan chain %2d: %5d flip-flops" $chain [llength $flops]]
}

# Chain report: chain, clock port, length, first and last flip-flop
set report [open $::env(STAGE_DIR)/chains.rpt w]
dict for {chain flops} $chains {
    set clock [expr {$chain == $axi_chain ? $axi_clock_port : $core_clock_port}]
    puts $report [format "%d %s %d %s %s" $chain $clock [llength $flops] \
                      [[lindex $flops 0 2] getName] [[lindex $flops end 2] getName]]
}
close $report

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Halves the loads across their wider spread until each group fits
proc load_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide_x >= $wide_y ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [load_groups [lrange $sorted $half end] $limit]]
}

# Buffers and inverter pairs that synthesis and placement put on the
# scan enable net are taken out first
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads {}
set removed_nets {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(?:CK)?(BUF|INV)} $master -> kind]} {
            set output [[$inst findITerm Y] getNet]
            lappend pending [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            lappend removed_nets $output
            odb::dbInst_destroy $inst
        } elseif {$inverted} {
            error "scan_stitch: [$inst getName] reads the scan enable inverted"
        } else {
            lappend loads [list {*}[inst_centre $inst] $iterm]
        }
    }
}

set level 0
set enable_master [find_master $enable_buffer]
while {[llength $loads] > $enable_fanout} {
    set next {}
    set index 0
    foreach group [load_groups $loads $enable_fanout] {
        set name "scan_enable_${level}_$index"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $enable_master "${name}_buffer"]
        set x 0.0
        set y 0.0
        foreach load $group {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $net
            set x [expr {$x + [lindex $load 0] / [llength $group]}]
            set y [expr {$y + [lindex $load 1] / [llength $group]}]
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    set loads $next
    incr level
}

# One strong buffer stands at the port and drives the top of the tree
set root [odb::dbInst_create $block [find_master $enable_root_buffer] scan_enable_root_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
foreach load $loads {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $root_net
}
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + int(5 * $dbu)}]
$root setPlacementStatus PLACED

foreach net $removed_nets {
    odb::dbNet_destroy $net
}

global_connect
puts "Scan enable tree: [llength $removed_nets] placement buffers taken out, $level levels below the root buffer"

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

report_design_area
write_db  $::env(STAGE_DIR)/scan_stitch.odb
write_def $::env(STAGE_DIR)/scan_stitch.def

# ------------------------------------------------------------------
# spare_leaves.tcl  Ungated clock leaf nearest each spare cluster
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Any error on the way is a failed check, never a silent pass
if {[catch {

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

source $root/flow/settings.tcl

if {![info exists ::env(DEF_FILE)] || ![file readable $::env(DEF_FILE)]} {
    error "DEF_FILE names no readable DEF"
}
foreach name {SPARE_PREFIX LEAF_LIMIT_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set prefix $::env(SPARE_PREFIX)
set limit  $::env(LEAF_LIMIT_UM)
if {![string is double -strict $limit] || $limit <= 0} {
    error "LEAF_LIMIT_UM is not a positive distance: $limit"
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Ungated leaves of the core clock
# ------------------------------------------------------------------

# The tree is followed from the clock port through buffers and
# inverters. A clock gate ends a branch, so the nets behind it are
# never reached. A register clock pin on a reached net is a leaf pin.
set port [$block findBTerm $core_clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "the DEF has no net on port $core_clock_port"
}
set queue [list [$port getNet]]
set seen [dict create [[$port getNet] getName] 1]
set tree_cells 0
set gates 0
set leaf_pins {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $clock_gate_cells $master] >= 0 || [string match ICG* $master]} {
            incr gates
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            if {![string match "${prefix}*" [$inst getName]]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "no position for the clock pin of [$inst getName]"
                }
                lappend leaf_pins [list [microns $x] [microns $y] [$inst getName] [$net getName]]
            }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
                    dict set seen [[$output getNet] getName] 1
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
if {$tree_cells == 0} {
    error "the DEF has no buffer on $core_clock_port, so no clock tree to measure"
}
if {[llength $leaf_pins] == 0} {
    error "no register clock pin on an ungated $core_clock_port leaf"
}
puts [format "Clock %s: %d tree buffers and inverters, %d clock gates, %d register clock pins on ungated leaves" \
          $core_clock_port $tree_cells $gates [llength $leaf_pins]]

# ------------------------------------------------------------------
# Nearest leaf of each cluster
# ------------------------------------------------------------------

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $prefix](c\\d+)_sdfh_0\$" [$inst getName] -> cluster]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![$inst isPlaced]} {
            error "[$inst getName] has no clock pin or is not placed"
        }
        lassign [$clock_pin getAvgXY] found x y
        if {!$found} {
            error "no position for the clock pin of [$inst getName]"
        }
        dict set clusters $cluster [list [microns $x] [microns $y]]
    }
}
if {[dict size $clusters] == 0} {
    error "no spare flip-flop ${prefix}cNN_sdfh_0 in the DEF"
}

puts [format "%-10s %8s %8s %9s  %-40s %s" Cluster "x um" "y um" "Leaf um" "Nearest register" "Leaf net"]
set distances {}
set beyond 0
set worst {-1 ""}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    lassign [dict get $clusters $cluster] x y
    set best {1e9 "" ""}
    foreach pin $leaf_pins {
        lassign $pin pin_x pin_y register net
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $register $net]
        }
    }
    lassign $best distance register net
    lappend distances $distance
    if {$distance > $limit} {
        incr beyond
    }
    if {$distance > [lindex $worst 0]} {
        set worst [list $distance $cluster]
    }
    puts [format "%-10s %8.2f %8.2f %9.1f  %-40s %s" $cluster $x $y $distance $register $net]
}
set distances [lsort -real $distances]
puts [format "Nearest ungated leaf: %.1f um at the median, %.1f um at worst (%s%s)" \
          [lindex $distances [expr {[llength $distances] / 2}]] [lindex $worst 0] $prefix [lindex $worst 1]]

set detail [format "worst %.1f um (%s%s), %d of %d clusters beyond %g um" \
                [lindex $worst 0] $prefix [lindex $worst 1] $beyond [dict size $clusters] $limit]
puts [format "%-6s %-28s %s" [expr {$beyond ? "FAIL" : "PASS"}] spares.ungated_leaf $detail]
exit [expr {$beyond ? 1 : 0}]

} message]} {
    puts "FAIL   spares.ungated_leaf          $message"
    exit 1
}

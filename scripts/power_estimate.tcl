# ------------------------------------------------------------------
# power_estimate.tcl  Logic power at TT on a sign-off run's workload
# ------------------------------------------------------------------

# Trial layouts have no sign-off run of their own, so they borrow the
# activity of one. Pins that it does not name get the timer's propagated
# activity, so a layout with other repair cells reads a little off.
namespace eval ::so {}
set signoff_out $::env(SIGNOFF_OUT)
set liberty_dir $::env(LIBERTY_DIR)

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
}
foreach view [glob $signoff_out/power/macro*.lib] {
    read_liberty $view
}

read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_out/power/ports.sdc
source $signoff_out/activity/activity.tcl

# ------------------------------------------------------------------
# Power by part
# ------------------------------------------------------------------

proc part_of {name cell} {
    if {[regexp {^(FILL|DECAP|TAP)} $cell]} {
        return physical
    }
    if {[string match fake* $cell]} {
        return macros
    }
    if {[regexp {^(clkbuf|axi_clock_delay)} $name]} {
        return clock_tree
    }
    if {[string match ICG* $cell]} {
        return clock_gates
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
        return flip_flops
    }
    if {[string match hold* $name]} {
        return hold_buffers
    }
    return other_logic
}

set parts {}
set counts {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set part [part_of [get_full_name $inst] $cell]
    foreach kind {internal switching leakage total} value [sta::instance_power $inst [sta::cmd_scene]] {
        dict set parts $part $kind [expr {[dict exists $parts $part $kind] ? [dict get $parts $part $kind] + $value : $value}]
    }
    dict incr counts $part
}
if {![dict exists $parts other_logic]} {
    puts "FAIL   power_estimate: no logic cells in $::env(NETLIST_FILE)"
    exit 1
}

puts [format "%-14s %7s %10s %10s %10s %10s" part cells "int mW" "switch mW" "leak mW" "total mW"]
set logic 0.0
foreach part {clock_tree clock_gates flip_flops hold_buffers other_logic macros} {
    if {![dict exists $parts $part]} {
        continue
    }
    set row [dict get $parts $part]
    puts [format "%-14s %7d %10.3f %10.3f %10.3f %10.3f" $part [dict get $counts $part] \
              [expr {1e3 * [dict get $row internal]}] [expr {1e3 * [dict get $row switching]}] \
              [expr {1e3 * [dict get $row leakage]}] [expr {1e3 * [dict get $row total]}]]
    if {$part ne "macros"} {
        set logic [expr {$logic + 1e3 * [dict get $row total]}]
    }
}
puts [format "logic_power_mw %.3f" $logic]

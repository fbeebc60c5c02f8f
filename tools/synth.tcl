# ------------------------------------------------------------------
# synth.tcl  gatesyn script for the block at the slow corner
# ------------------------------------------------------------------

source flow/settings.tcl

# A build may map to fewer threshold types than its later stages read
if {[info exists synthesis_threshold_types]} {
    set threshold_types $synthesis_threshold_types
}

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Standard cells set the units (ps, fF), so the macro views come last
foreach vt $threshold_types {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process_corner}_nldm_*.lib*]
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set sources {}
set file_list [open $::env(RTL_FILES)]
while {[gets $file_list line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $file_list
read_rtl -top $design_top {*}$sources

# Units stay apart so that cells carry their unit's name
set_keep_hierarchy -all

# Registers keep their names and polarity for the equivalence check and
# the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$design_top.v

report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/paths.rpt

# ------------------------------------------------------------------
# Cells by unit and threshold voltage
# ------------------------------------------------------------------

set units {}
set thresholds {}
set netlist [open $out_dir/$design_top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^  ([A-Za-z0-9_]+) \\?(\S+)\s+\($} $line -> cell name]} {
        continue
    }
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    dict incr units $unit
    if {[regexp {_ASAP7_75t_(L|SL)$} $cell -> vt]} {
        dict incr thresholds $vt
    }
}
close $netlist

set report [open $out_dir/units.rpt w]
set total 0
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-12s %7d" $unit [dict get $units $unit]]
    incr total [dict get $units $unit]
}
puts $report [format "%-12s %7d" total $total]
dict for {vt count} $thresholds {
    puts $report [format "%-12s %7d" "vt_$vt" $count]
}
close $report

# ------------------------------------------------------------------
# spare_reach.tcl  Delay that one or two spare gates add at a distance
# ------------------------------------------------------------------

# A NAND2x1 drives d um of wire into a spare NAND2x1, which drives d um
# on to a NAND2x1 load. The same driver straight into the load is the
# base. Wire is the mean of M2, M3 and M4, in 20 segments a net.

set work_dir   $::env(WORK_DIR)
set derate     1.05
set reserve    10.0
set resistance [expr {(0.0462311 + 0.0363251 + 0.0203083) / 3.0}]
set capacitance [expr {(0.184542 + 0.153955 + 0.189434) / 3.0}]
set segments   20

file mkdir $work_dir
foreach file $::env(LIBERTY_FILE) {
    read_liberty $file
}

# The path's own driver and load may be of another threshold type than
# the spares, which stay LVT
set path_cell NAND2x1_ASAP7_75t_[expr {[info exists ::env(PATH_TYPE)] ? $::env(PATH_TYPE) : "L"}]

# ------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------

# Two spares in series stand in one cluster, joined by the wire "link"
proc write_netlist {path module spares} {
    global path_cell
    set out [open $path w]
    puts $out "module $module (in, high, out);"
    puts $out "  input in, high;"
    puts $out "  output out;"
    puts $out "  wire near, link, far;"
    puts $out "  $path_cell driver (.A(in), .B(high), .Y(near));"
    if {$spares == 2} {
        puts $out "  NAND2x1_ASAP7_75t_L spare (.A(near), .B(high), .Y(link));"
        puts $out "  NAND2x1_ASAP7_75t_L second (.A(link), .B(high), .Y(far));"
        puts $out "  $path_cell load (.A(far), .B(high), .Y(out));"
    } elseif {$spares == 1} {
        puts $out "  NAND2x1_ASAP7_75t_L spare (.A(near), .B(high), .Y(far));"
        puts $out "  $path_cell load (.A(far), .B(high), .Y(out));"
    } else {
        puts $out "  $path_cell load (.A(near), .B(high), .Y(out));"
    }
    puts $out "endmodule"
    close $out
}

proc spef_net {out net driver load length} {
    global resistance capacitance segments
    set nodes [list $driver]
    for {set i 1} {$i < $segments} {incr i} {
        lappend nodes "$net:$i"
    }
    lappend nodes $load
    set segment_r [expr {$resistance * $length / $segments}]
    set segment_c [expr {$capacitance * $length / $segments}]
    puts $out "*D_NET $net [format %.4f [expr {$capacitance * $length}]]"
    puts $out "*CONN"
    puts $out "*I $driver O"
    puts $out "*I $load I"
    puts $out "*CAP"
    for {set i 0} {$i <= $segments} {incr i} {
        set share [expr {$i == 0 || $i == $segments ? $segment_c / 2 : $segment_c}]
        puts $out "[expr {$i + 1}] [lindex $nodes $i] [format %.5f $share]"
    }
    puts $out "*RES"
    for {set i 0} {$i < $segments} {incr i} {
        puts $out "[expr {$i + 1}] [lindex $nodes $i] [lindex $nodes [expr {$i + 1}]] [format %.6f $segment_r]"
    }
    puts $out "*END"
}

# Each net is a list of name, driver pin, load pin and length. A net of
# no length is left out, so that it stays an ideal wire, and with no
# wire at all no file is written and the path is "".
proc write_spef {path nets} {
    if {[llength [lsearch -all -inline -not -index 3 -real $nets 0]] == 0} {
        return ""
    }
    set out [open $path w]
    foreach line {{*SPEF "IEEE 1481-1998"} {*DESIGN "hop_spare"} {*DATE "-"} {*VENDOR "-"} {*PROGRAM "-"}
                  {*VERSION "-"} {*DESIGN_FLOW "-"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]}
                  {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 KOHM} {*L_UNIT 1 HENRY}} {
        puts $out $line
    }
    puts $out ""
    foreach net $nets {
        lassign $net name driver load length
        if {$length > 0} {
            spef_net $out $name $driver $load $length
        }
    }
    close $out
    return $path
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Paths are timed under a bound of 1,000 ps, since only constrained paths
# are reported, and the arrival is the bound less the slack
proc path_delay {netlist module spef} {
    read_verilog $netlist
    link_design $module
    if {$spef ne ""} {
        read_spef $spef
    }
    set_input_transition 20 [get_ports in]
    set_case_analysis 1 [get_ports high]
    set_load 0.5 [get_ports out]
    set_max_delay 1000 -from [get_ports in] -to [get_ports out]
    set worst 0
    foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_from [get_ports in] -to [get_ports out] -path_delay max]
        if {[llength $path] == 0} {
            puts "FAIL   spare_reach: no $edge path through $module"
            exit 1
        }
        set arrival [expr {1000 - [get_property [lindex $path 0] slack]}]
        set worst [expr {max($worst, $arrival)}]
    }
    return $worst
}

write_netlist $work_dir/base.v hop_base 0
set base [path_delay $work_dir/base.v hop_base ""]
if {$base <= 0} {
    puts "FAIL   spare_reach: no base path delay"
    exit 1
}

# ------------------------------------------------------------------
# Cost table of one and two spares
# ------------------------------------------------------------------

# Written only where REACH_TABLE names a file: one line per whole um
# from 0 to 40, "d cost1_ps cost2_ps". The cost adds the spares' tie
# wires to the derate and the detours. Every cost must grow with the
# distance and two spares must cost more than one, or the wires were
# not read, and no table is left behind.
if {[info exists ::env(REACH_TABLE)]} {
    set table_file $::env(REACH_TABLE)
    set tie_wires  2.0
    set link       2.0
    write_netlist $work_dir/hop.v hop_spare 1
    write_netlist $work_dir/hop2.v hop_spare2 2
    set lines {}
    set previous {}
    if {[catch {
        for {set distance 0} {$distance <= 40} {incr distance} {
            set one [write_spef $work_dir/hop_$distance.spef \
                         [list [list near driver:Y spare:A $distance] [list far spare:Y load:A $distance]]]
            set two [write_spef $work_dir/hop2_$distance.spef \
                         [list [list near driver:Y spare:A $distance] [list link spare:Y second:A $link] \
                               [list far second:Y load:A $distance]]]
            set costs {}
            foreach netlist [list $work_dir/hop.v $work_dir/hop2.v] module {hop_spare hop_spare2} spef [list $one $two] {
                set added [expr {[path_delay $netlist $module $spef] - $base}]
                lappend costs [expr {$derate * $added + $reserve + $tie_wires}]
            }
            lassign $costs cost1 cost2
            if {!($cost2 > $cost1)} {
                error [format "two spares cost %.1f ps at %d um, no more than one (%.1f ps)" $cost2 $distance $cost1]
            }
            if {$previous ne ""} {
                lassign $previous last1 last2
                if {!($cost1 > $last1 && $cost2 > $last2)} {
                    error "the cost does not grow from [expr {$distance - 1}] to $distance um"
                }
            }
            set previous $costs
            lappend lines [format "%d %.1f %.1f" $distance $cost1 $cost2]
        }
        set out [open $table_file.part w]
        puts $out [join $lines \n]
        close $out
        file rename -force $table_file.part $table_file
    } message]} {
        file delete -force $table_file.part
        puts "FAIL   reach_table: $message"
        exit 1
    }
    puts [format "%10s  %12s  %12s" "d (um)" "one (ps)" "two (ps)"]
    foreach line $lines {
        if {[lindex $line 0] % 5 == 0} {
            puts [format "%10s  %12s  %12s" {*}$line]
        }
    }
    puts "PASS   reach_table: [llength $lines] distances from 0 to 40 um in $table_file"
    exit 0
}

# ------------------------------------------------------------------
# Reach of one spare against the block's margin
# ------------------------------------------------------------------

set margin     $::env(SETUP_MARGIN_PS)
set reach      $::env(REACH_UM)
set distances  {10 15 20 25 30 32 33 33.5 34 35 36 38 40}

write_netlist $work_dir/hop.v hop_spare 1
set allowed [expr {($margin - $reserve) / $derate}]
puts [format "Setup margin %.1f ps, less %.0f ps for detours, over a %.0f%% derate: %.1f ps for the spare and its wires" \
          $margin $reserve [expr {100 * ($derate - 1)}] $allowed]
puts [format "%10s  %12s  %14s" "d (um)" "added (ps)" "with derate"]
set reach_delay ""
foreach distance $distances {
    write_spef $work_dir/hop_$distance.spef [list [list near driver:Y spare:A $distance] [list far spare:Y load:A $distance]]
    set added [expr {[path_delay $work_dir/hop.v hop_spare $work_dir/hop_$distance.spef] - $base}]
    puts [format "%10s  %12.1f  %14.1f" $distance $added [expr {$derate * $added + $reserve}]]
    if {$distance == $reach} {
        set reach_delay $added
    }
}

if {$reach_delay eq ""} {
    puts "FAIL   spare_reach: the reach $reach um is not among the distances timed"
    exit 1
}
set total [expr {$derate * $reach_delay + $reserve}]
if {$total > $margin} {
    puts [format "FAIL   spare_reach: %.1f ps at the reach of %s um, over the margin of %.1f ps" $total $reach $margin]
    exit 1
}
puts [format "PASS   spare_reach: %.1f ps at the reach of %s um, within the margin of %.1f ps" $total $reach $margin]

# ------------------------------------------------------------------
# cts.tcl  Clock trees, AXI clock balance and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Mean, least and greatest clock arrival at clock pins, each pin taken
# at the mean of its early and late arrival
proc clock_arrivals {pins corner} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text {
            report_arrival -scene $corner [get_full_name $pin]
        }
        if {![regexp {\^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            error "cts: no rising clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [expr {($early + $late) / 2}]
    }
    set arrivals [lsort -real $arrivals]
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
}

proc mean_latency {pins corner} {
    return [lindex [clock_arrivals $pins $corner] 0]
}

proc clock_pins {cells} {
    return [get_pins -of_objects $cells -filter "is_register_clock"]
}

# ------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------

# The platform's clock wire values are far above those of the layer
# that the tree's long wires take
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# The macros stay on the clock net, because the tree builder gives
# each one a leaf of the register tree. A tree builder that gives them
# a tree of their own stops the stage below.
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement

set core_clock [get_clocks $core_clock_port]
set axi_clock  [get_clocks $axi_clock_port]

# ------------------------------------------------------------------
# Tree budget and macro clocks
# ------------------------------------------------------------------

# Insertion and spread of the core clock at registers and macros
set macro_clock_pins {}
foreach master $macro_masters {
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "is_clock"]
}
lassign [clock_arrivals [clock_pins [all_registers -clock $core_clock -cells]] slow] register_latency earliest latest
lassign [clock_arrivals $macro_clock_pins slow] macro_latency macro_earliest macro_latest
set insertion $register_latency
set earliest [expr {min($earliest, $macro_earliest)}]
set latest   [expr {max($latest, $macro_latest)}]
puts [format "Clock tree: insertion %.1f ps, arrivals %.1f to %.1f ps (spread %.1f ps), slow corner; budget %.0f and %.0f ps" \
          $insertion $earliest $latest [expr {$latest - $earliest}] $clock_insertion_budget $clock_spread_budget]
if {$insertion > $clock_insertion_budget || $latest - $earliest > $clock_spread_budget} {
    error "cts: the core clock tree is over its budget"
}

set macro_offset 0.0
foreach pin $macro_clock_pins {
    set offset [expr {[mean_latency [list $pin] slow] - $register_latency}]
    if {abs($offset) > abs($macro_offset)} {
        set macro_offset $offset
        set macro_pin [get_full_name $pin]
    }
}
puts [format "Macro clocks: registers at %.1f ps, farthest macro pin %s %+.1f ps from them, slow corner" \
          $register_latency $macro_pin $macro_offset]
if {abs($macro_offset) > $macro_clock_offset_limit} {
    error "cts: macro clock pin $macro_pin is off the register tree"
}

# ------------------------------------------------------------------
# AXI clock balance
# ------------------------------------------------------------------

# Registers of the core clock that exchange data with the AXI domain
set axi_registers [all_registers -clock $axi_clock -cells]
set core_names {}
foreach cell [all_registers -clock $core_clock -cells] {
    dict set core_names [get_full_name $cell] $cell
}
set crossing {}
foreach pin [concat [get_fanout -from [all_registers -clock $axi_clock -output_pins] -endpoints_only] \
                    [get_fanin -to [all_registers -clock $axi_clock -data_pins] -startpoints_only]] {
    if {[get_property $pin is_port]} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $core_names $name]} {
        dict set crossing $name [dict get $core_names $name]
    }
}
set crossing_pins [clock_pins [dict values $crossing]]
set axi_pins      [clock_pins $axi_registers]

# The AXI tree is short, so a chain of buffers at its root waits for
# the core clock's insertion at the crossing registers
set target [mean_latency $crossing_pins slow]
set axi_net [get_full_name [get_nets -of_objects [get_ports $axi_clock_port]]]
set pin_box [[lindex [[$block findBTerm $axi_clock_port] getBPins] 0] getBBox]
set chain_place [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 3.0}]]
set latency [mean_latency $axi_pins slow]
set first_latency $latency
set step 0.0
set delay_cells 0
while {$latency + $step / 2 < $target} {
    if {[incr delay_cells] > $clock_delay_limit} {
        error "cts: the AXI clock needs over $clock_delay_limit delay cells"
    }
    insert_buffer -buffer_cell $clock_delay_buffer -net $axi_net -location $chain_place \
        -buffer_name axi_clock_delay -net_name axi_clock_delay
    estimate_parasitics -placement
    set step [expr {[mean_latency $axi_pins slow] - $latency}]
    set latency [expr {$latency + $step}]
}
puts [format "AXI clock: %d crossing registers at %.1f ps, AXI registers from %.1f to %.1f ps by %d delay cells" \
          [llength $crossing_pins] $target $first_latency $latency $delay_cells]
detailed_placement

# ------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------

estimate_parasitics -placement
follow_clock_tree
estimate_parasitics -placement
report_clock_latency
puts [format "Clock tree estimate: worst slack %.1f ps setup, %.1f ps hold" \
          [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_latency
puts [format "Clock tree estimate: worst slack %.1f ps setup, %.1f ps hold, total negative slack %.1f ps" \
          [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
foreach corner $::env(CORNERS) {
    puts [format "Corner %-5s worst slack %.1f ps setup, %.1f ps hold" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

write_db      $::env(STAGE_DIR)/cts.odb
write_def     $::env(STAGE_DIR)/cts.def

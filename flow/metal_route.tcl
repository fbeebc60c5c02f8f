# ------------------------------------------------------------------
# metal_route.tcl  Routes the open connections of a metal fix
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# Every net near the fix stands as special wiring, which the router
# neither moves nor crosses, so only the open connections are routed
read_def $::env(SCRATCH_DEF)
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

lassign [split $::env(FIX_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(FIX_LAYERS)

# V1 vias stay inside the cells' pin shapes, so that the M1 mask keeps
# every shape
global_route -critical_nets_percentage 0 -verbose
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1

# The held nets have lost their pins, so the report also lists their vias
# on pins and each new wire's join to its own held net. The splice step
# reads it for the rest, and the whole layout is checked again after it.
puts "Metal route: [detailed_route_num_drvs] violations in the scratch layout"

write_def $::env(STAGE_DIR)/routed.def

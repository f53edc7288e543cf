# Global route of the clocked top, as the route stage runs it, with the
# guides written out for scripts/diag/route_window.py. DIAG_SEED draws the
# router's random order with another seed.
#   openroad -exit scripts/diag/route_guides.tcl  (DIAG_OUT: output folder)

set ::clock_tree_built 1
set stage_input clock
source flow/adapt_top/setup.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
if {[info exists ::env(DIAG_SEED)]} {
    set_global_routing_random -seed $::env(DIAG_SEED)
}
global_route -congestion_iterations 100 -guide_file $::env(DIAG_OUT)/route.guide -verbose

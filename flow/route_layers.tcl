# ==============================================================================
#  route_layers.tcl : global routing capacity by layer
# ==============================================================================
# Share of each layer's tracks that global route keeps back. Detailed routing
# of run grt-1's global route (a flat 0.25 on M2-M7) ended its first pass
# with 52,550 violations, 30,000 of them on M2 and 12,000 on M3, while M5 to
# M7 carried 13% of the wire, and ran out of the machine's 47 GB in its
# second pass: M2 to M4 are held back more, so that global route lifts wires
# to M5-M7. Sourced by the global route and the ECO stage.
set route_adjustment_m2     0.65
set route_adjustment_m3     0.5
set route_adjustment_m4     0.35
set route_adjustment_upper  0.15

proc set_route_adjustments {} {
    global signal_layer_max route_adjustment_m2 route_adjustment_m3 \
        route_adjustment_m4 route_adjustment_upper
    set_global_routing_layer_adjustment M2 $route_adjustment_m2
    set_global_routing_layer_adjustment M3 $route_adjustment_m3
    set_global_routing_layer_adjustment M4 $route_adjustment_m4
    set_global_routing_layer_adjustment M5-$signal_layer_max $route_adjustment_upper
}

# Global-route layer adjustments
# M2 carries the rail vias and most pin access, and M3 the escapes from the rows, so they keep more
# spare tracks for detailed routing than the layers above, which the power straps thin out already.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

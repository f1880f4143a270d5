# Global-route layer capacity, the same in every session that routes
#
# M2 and M3 carry most of the pin access under the central channel, where the
# line fans out into the lanes, so they keep more room for detailed routing.
# set_layers alone gives every layer 0.25. The incremental routes of the hold
# stages and the ECO run in sessions of their own and source this file too,
# so that they see the capacities of the full route that they extend.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

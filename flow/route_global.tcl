# Global routing capacity

# Reserve part of each layer for pin access and detailed routing, most on Metal2 and Metal3, which carry the
# pin access and most short nets
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

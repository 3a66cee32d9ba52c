# Global routing capacity
# Metal2 carries the cell pins and most short nets, so it is reserved most
# heavily to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global routing capacity
# The SRAM pins escape on Metal2 and Metal3 inside the 60 um channels, where
# no vertical track crosses a macro. With Metal2 reserved at 0.65 the channels
# of the survivor and reversal banks overflowed vertically by about 6,000
# tracks, so the lower layers keep most of their capacity.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

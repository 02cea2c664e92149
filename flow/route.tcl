# ============================================================================
# route.tcl
# Global-routing capacity by layer
# ============================================================================

# The platform derates every layer by 25 %. On the 52 % outline that left
# horizontal overflow of one or two tracks a cell along the state unit and
# lane boundary and in the macro rows, where M6 is the only horizontal
# layer above the SRAMs' M1 to M4 blockage. M2 keeps the stock derate for
# pin access; M3 and the layers above, which carry the long buses and hold
# no pins, are derated less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# ============================================================================
# route.tcl
# Global-routing capacity by layer
# ============================================================================

# With the stock 25 % on every layer, global routing left horizontal
# overflow along the state unit and lane boundary and in the macro rows.
# With 25 % on M2, 15 % on M3 and 10 % above, it reached no overflow, but
# detailed routing then found 52,158 violations after its first pass, half
# of them on M2 (end-of-line keep-out, shorts) and a quarter on M3, while
# M5 and M7 carried 23 % and 5 % of their capacity. M2 and M3, which also
# serve pin access, are derated more and the upper layers less, so that
# the long wires move up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.12
set_global_routing_layer_adjustment M5 0.08
set_global_routing_layer_adjustment M6 0.12
set_global_routing_layer_adjustment M7 0.05

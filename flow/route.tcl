# ============================================================================
# route.tcl -- routing layers and capacity before global routing
# ============================================================================

# ---- layers ----
set_routing_layers -signal M2-M7 -clock M4-M7

# ---- capacity ----
# M2 carries most of the pin access to the M1 cell pins and M3 the rest, so
# both are kept freer than the upper layers for the detailed router.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

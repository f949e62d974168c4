# ============================================================================
# grt_pre.tcl
# Global route layer adjustments
# ============================================================================
# With the platform's flat 0.25, global routing left M2 at 45% and M3 at 32%
# of their capacity and M5 to M7 under 5%, and the first detailed routing
# pass ended with 42,689 violations, nearly all shorts, end-of-line and
# spacing faults on M2 and M3 (run r05). Pin access needs most of M2, so the
# lower layers are derated harder to move long routes up.
set_global_routing_layer_adjustment M2    0.60
set_global_routing_layer_adjustment M3    0.50
set_global_routing_layer_adjustment M4    0.35
set_global_routing_layer_adjustment M5-M7 0.20

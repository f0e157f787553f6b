# ============================================================================
# place.tcl  Settings with planted misses for the floorplan check
# ============================================================================

set_routing_layers -signal M2-M9 -clock M2-M7

# ============================================================================
# floorplan.tcl  Settings with planted misses for the floorplan check
# ============================================================================

set target_utilization 0.70
set aspect             1.0

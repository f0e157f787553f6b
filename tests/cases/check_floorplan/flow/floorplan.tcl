# ============================================================================
# floorplan.tcl  Settings with planted misses for the floorplan check
# ============================================================================

set die_width  180.0
set die_height 161.3

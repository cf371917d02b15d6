# ============================================================================
# place.tcl  Placement and repair settings
# ============================================================================

set settings(place_density)   0.65
set settings(slew_margin)     10
set settings(cap_margin)      10

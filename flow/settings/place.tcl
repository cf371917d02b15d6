# ============================================================================
# place.tcl  Placement and repair settings
# ============================================================================

set settings(place_density)   0.65
set settings(slew_margin)     10
set settings(cap_margin)      10

# Buffer in front of the ports under case analysis
set settings(port_buffer)     BUFx4_ASAP7_75t_R

# ============================================================================
# floorplan_settings.tcl  Control strip of release 1.3, read by the floorplan
# ============================================================================

# The controller's logic grew about threefold with the layer schedule of
# design specification section 5. With release 1.0's strip of 15 um its
# fenced registers pulled that logic into the middle of the south edge,
# where detailed routing stalled at some 160 shorts and spacing errors.
set settings(control_strip)   27.0

# ============================================================================
# global_place.tcl  1.2 GHz grade: First global placement, before the chains are stitched
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/place.tcl
source $::env(G20_SETTINGS)
load_stage $::env(FLOW_INPUT)

set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)

global_placement -timing_driven -routability_driven -density $settings(place_density)

save_stage 3_1_global_place

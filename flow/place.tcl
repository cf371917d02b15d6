# ============================================================================
# place.tcl  Electrical repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
load_stage $::env(FLOW_INPUT)

set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
estimate_parasitics -placement

# scan_en gets its buffer tree here
repair_design {*}$hook(repair_design) -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 3_3_place

# ============================================================================
# tree_hold.tcl  Release 1.3: hold repair behind the tree, fast corner alone
# ============================================================================

# The clock tree stage repairs setup at SS. This stage repairs hold on the
# placement's wire estimate with the fast corner alone, as the hold stages
# after routing do, so that each corner's clock arrivals are its own
# (design specification, section 14.6)

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/settings/clock_tree.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_INPUT)
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
set_wire_rc -clock -layer $settings(clock_wire)
estimate_parasitics -placement

# Hold cells are barred with the weak cells elsewhere
unset_dont_use $settings(hold_buffers)
repair_timing -hold -hold_margin $settings(hold_margin)
set_dont_use $settings(dont_use)

detailed_placement
check_placement -verbose
global_connect

save_stage 4_2_tree_hold

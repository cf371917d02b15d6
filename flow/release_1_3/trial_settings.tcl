# ============================================================================
# trial_settings.tcl  Settings of the trial tree on release 1.2's placement
# ============================================================================

# 1.3's settings with the tree's target of the trial: 1.0's 316 ps for both
# clocks within 2 ps, as the trial of the design specification, section
# 14.4, ran before any target of 1.3 was set from a routed layout
source [file join [file dirname [info script]] settings.tcl]
set settings(latency_targets)   {clk 316 axi_clk 316}
set settings(latency_tolerance) 2

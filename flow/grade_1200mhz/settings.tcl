# ============================================================================
# settings.tcl  Settings of the 1.2 GHz grade, read after release 1.0's
# ============================================================================

# The grade's stage scripts read this file after flow/settings/*.tcl. What
# it leaves unset is 1.0's setting.

# Spare cells: release 1.1's mix and clusters, tied low and named with its
# prefix, so that the floorplan and scan check leaves them out of the chains
source [file join [file dirname [info script]] .. eco_1_1 eco_settings.tcl]
set settings(spare_prefix)   $eco(spare_prefix)
set settings(spare_tie)      $eco(spare_tie)
set settings(spare_set)      $eco(spare_set)
set settings(spare_clusters) $eco(spare_clusters)

# Clock trees: the nominal mean arrival at the registers at SS, estimated
# from placement, within the tolerance. With the controller of design
# specification section 5 placed without a fence, 313 ps put the routed
# leaves at 281.3 to 337.1 ps with the derates after the window trim, so
# 316 ps, release 2.0.1's target, centres them (section 13.4). Root buffers
# start as SLVT and turn LVT, then RVT, to reach the target
set settings(latency_target)    316
set settings(latency_tolerance) 2
set settings(delay_flavours)    {{_SL _L} {_L _R}}

# Window trim after the limits stage: a driver of clk leaves under the
# window's early end by the margin turns to a slower flavour, where its
# leaves then fit and the design keeps these floors of setup at SS and hold
# at FF in ps (design specification, section 8.7)
set settings(window_low)         280
set settings(window_high)        350
set settings(window_margin)      1.5
set settings(window_setup_floor) 10
set settings(window_hold_floor)  5

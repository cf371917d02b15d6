# ============================================================================
# settings.tcl  Settings of release 1.3, read after release 1.0's
# ============================================================================

# Release 1.3's stage scripts read this file after flow/settings/*.tcl. What
# it leaves unset is 1.0's setting.

# Spare cells: release 1.1's mix and clusters, tied low and named with its
# prefix, so that the floorplan and scan check leaves them out of the chains
source [file join [file dirname [info script]] .. eco_1_1 eco_settings.tcl]
set settings(spare_prefix)   $eco(spare_prefix)
set settings(spare_tie)      $eco(spare_tie)
set settings(spare_set)      $eco(spare_set)
set settings(spare_clusters) $eco(spare_clusters)

# Clock gates: every instance of the kit's integrated clock gate. Release
# 1.2 has 7, release 1.3 adds 16 at the edge-store entries and 17 at the
# macro clock pins. The placement stage moves all of them to a block of
# rows just above the clk pin, so that each sits at depth one of the tree
# and its subtree starts where the others' do (design specification,
# section 14.5): gate_columns gates a row, gate_pitch um apart, from
# gate_rise um above the core's lower edge
set settings(gate_master)    ICG*
set settings(gate_count)     40
set settings(gate_columns)   10
set settings(gate_pitch)     2.16
set settings(gate_rise)      1.0

# Clock trees: the nominal mean arrival at the registers at SS, estimated
# from placement, within the tolerance. Root buffers start as SLVT and turn
# LVT, then RVT, to reach the target, as in the 1.2 GHz grade
set settings(latency_target)    316
set settings(latency_tolerance) 2
set settings(delay_flavours)    {{_SL _L} {_L _R}}

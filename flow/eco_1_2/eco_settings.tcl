# ============================================================================
# eco_settings.tcl  Settings of release 1.2's metal-only stages
# ============================================================================

# Names of the change's nets, and of the nets that hold a pin between passes
set eco(net_prefix)    eco12_net_
set eco(open_prefix)   eco12_open_
set eco(spare_prefix)  spare_

# The changed nets take M2 to M4, and pins are reached on M1
set eco(layers)        M2-M4
set eco(mask_layers)   {M1 M2 M3 M4 VIA12 VIA23 VIA34}
set eco(route_effort)  64

# While the change routes, the cut above M4 is blocked near it, clear of
# the vias there by this much (um)
set eco(cut_above)       V4
set eco(layer_above_cut) M5
set eco(cut_clearance)   0.1

# Rounds of check and trim for the ends of wires that lost a pin
set eco(trim_rounds)     10

# While the change routes, global routing has no room on these layers
# within this margin (um) of the change's pins
set eco(layers_above)  {M5 M6 M7}
set eco(box_margin)    5.0

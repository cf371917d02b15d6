# ============================================================================
# common.tcl  Libraries, corners and layers of every stage
# ============================================================================

set settings(corners)         {ss ff}
set settings(flavours)        {RVT LVT SLVT}
set settings(tap_cell)        TAPCELL_ASAP7_75t_R
set settings(site)            asap7sc7p5t

# Weak cells crowd pins, and DFFHQx4 has no scan twin
set settings(dont_use)        {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DHL* DLL*}

# The kit gives M8 and M9 no resistance, so they take the extraction rules' values
set settings(supply_layer_rc) {M8 8.4e-3 M9 8.9e-3}

# Routing layers, with M8 and M9 for the supply only
set settings(signal_layers)   M1-M7
set settings(route_layers)    M2-M7
set settings(clock_layers)    M4-M7
set settings(supply_layers)   {M8 M9}

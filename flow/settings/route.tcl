# ============================================================================
# route.tcl  Routing and fill settings
# ============================================================================

set settings(route_bottom)    M2
set settings(route_top)       M7
set settings(route_effort)    64

# Fill without decaps, which can break spacing to wires placed before them.
# Each flavour has its own implant, so every flavour's fillers are offered
set settings(fill_cells)      {
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

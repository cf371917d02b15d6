# ============================================================================
# eco_settings.tcl  Settings of release 1.1's ECO stages
# ============================================================================

# Names of the change's cells and nets
set eco(prefix)           eco11_

# The register file's gated clock, whose leaves' arrivals in 1.0 are read
# at this corner; the new registers get a leaf of their own on it
set eco(clock_gate)       u_axi_slave.u_register_gate.u_cell
set eco(clock_corner)     ss

# The new registers and their leaf go to the freest point of their region
# within this reach (um) of their mean place, on a grid of this step, judged
# by the fillers within this half box (um)
set eco(register_region)  control
set eco(register_search)  15.0
set eco(register_step)    1.0
set eco(register_box)     2.5

# The chain of axi_clk, which takes no clk register
set eco(axi_chain)        7

# Fillers out around new cells: a box that starts this wide (um, half) and
# grows until it holds this many times the new cells' area; the placer
# moves a new cell at most this far (um)
set eco(clear_start)      1.0
set eco(clear_ratio)      4.0
set eco(max_displacement) 10

# Spare cells: one cluster a place, as unit (a region, or core for the
# datapath) and a point in fractions of its box; the cluster goes to the
# point near it with the most fillers within spare_search um
set eco(spare_prefix)     spare_
set eco(spare_tie)        TIELOx1_ASAP7_75t_R
set eco(spare_search)     3.0
set eco(spare_free_min)   8.0
set eco(spare_set) {
    INVx1_ASAP7_75t_R   1   INVx2_ASAP7_75t_R   1
    BUFx2_ASAP7_75t_R   1   BUFx4_ASAP7_75t_R   1   HB1xp67_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2   NOR2x1_ASAP7_75t_R  2
    AND2x2_ASAP7_75t_R  1   OR2x2_ASAP7_75t_R   1   XOR2x1_ASAP7_75t_R  1
    NAND3x1_ASAP7_75t_R 1   AOI21x1_ASAP7_75t_R 1   OAI21x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R  1
    SDFHx1_ASAP7_75t_R  2
}
set eco(spare_clusters) {
    {control_w  control     0.15 0.5}
    {control_m  control     0.35 0.5}
    {control_e  control     0.85 0.5}
    {stream_w   stream_west 0.50 0.5}
    {stream_e   stream_east 0.50 0.5}
    {datapath_1 core        0.25 0.25}
    {datapath_2 core        0.50 0.22}
    {datapath_3 core        0.75 0.25}
    {datapath_4 core        0.20 0.45}
    {datapath_5 core        0.50 0.45}
    {datapath_6 core        0.80 0.45}
    {datapath_7 core        0.35 0.65}
    {datapath_8 core        0.60 0.65}
    {datapath_9 core        0.50 0.85}
}
set eco(fill_prefix)      eco11_fill_

# ============================================================================
# clock_tree.tcl  Clock tree and repair settings
# ============================================================================

# SLVT tree cells, so that the north macros sit within 350 ps of the pins
set settings(clock_buffers)   {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set settings(clock_root)      BUFx16f_ASAP7_75t_SL
set settings(clock_wire)      M5

# The row shares one insertion window of 280 to 350 ps at SS, which the
# derated arrivals must fit too. The earliest leaf comes about 7% before its
# nominal arrival and the latest 7% after, so the mean arrival is raised by
# buffers at the clock pin to the middle of 302 to 326 ps
set settings(latency_target)  316
set settings(latency_corner)  ss
set settings(delay_buffer)    BUFx4_ASAP7_75t_SL

# Hold cells and the margins of repair in ps
set settings(hold_buffers)    {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set settings(setup_margin)    10
set settings(hold_margin)     10

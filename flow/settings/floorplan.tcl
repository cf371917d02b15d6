# ============================================================================
# floorplan.tcl  Outline, macro, pin and tap settings
# ============================================================================

# Outline from the first synthesis: cells, with the flip-flops counted as
# their scan twins, plus macros fill 52% of the core
set settings(cell_area)       13010.3
set settings(utilization)     0.52
set settings(aspect)          1.4
set settings(core_margin)     2.16

# Macro band, channels and halos in um
set settings(channel)         20.0
set settings(min_channel)     14.0
set settings(macro_halo)      1.08
set settings(tap_distance)    25.0

# North band, west to east: each column is stacked from the top edge as
# instance, master and orientation (pins on the west edge at R0, east at MY).
# The outer columns sit flush with the side edges, the inner ones pack from
# the west with a channel wherever pins face a neighbour.
set settings(north_band) {
    {u_weight_0.u_macro    fakeram_256x128    MY}
    {u_weight_1.u_macro    fakeram_256x128    R0}
    {u_message_0.u_macro   fakeregfile_128x64 MY}
    {u_message_1.u_macro   fakeregfile_128x64 R0
     u_message_2.u_macro   fakeregfile_128x64 R0}
    {u_weight_2.u_macro    fakeram_256x128    R0}
}

# Layer of the macros' pins, whose tracks they must sit on
set settings(macro_pin_layer) M4

# Side columns under the outer north columns
set settings(west_column) {
    u_posterior_0.u_macro fakeregfile_128x64 MY
    u_posterior_1.u_macro fakeregfile_128x64 MY
}
set settings(east_column) {
    u_posterior_2.u_macro fakeregfile_128x64 R0
    u_posterior_3.u_macro fakeregfile_128x64 R0
}

# Stream edge registers in fences at the side edges, beside their pins
set settings(edge_width)      8.0
set settings(edge_registers)  {
    west {u_stream.syndrome_* u_stream.correction_*}
    east {u_stream.east_*}
}

# Control units in a strip along the south edge, taller if their cells need
# it. The strip's fence holds only the registers of its units, since
# synthesis keeps no names on their logic, and keeps every other cell out.
# The controller, some 20,000 cells with the layer schedule of design
# specification section 5, is placed without a fence beside the datapath
# that it drives: fenced, its logic and buffers piled against the strip's
# north edge, and detailed routing did not converge there
set settings(control_strip)   15.0
set settings(control_units)   {u_syndrome_buffer.* u_axi_slave.* u_core_reset.* u_axi_reset.*}
set settings(region_density)  0.70

# Pins: streams on the side edges, the rest on the south edge
set settings(stream_layers)   {syn M4 cor M6}
set settings(south_layers)    {input M5 output M7 clock M7}
set settings(pin_length)      0.24
set settings(stream_pitch)    8
set settings(south_pitch)     0.768

# ============================================================================
# floorplan_settings.tcl  Control strip of release 2.0, read by the floorplan
# ============================================================================

# The controller's logic grew about threefold with the layer schedule of
# design specification section 5, to some 20,000 cells. The strip's fence
# holds only the registers of its units, since synthesis keeps no names on
# their logic, and keeps every other cell out, the tree and repair buffers
# of those registers included. The controller's logic and buffers then
# piled against the fence's north edge: 72% of the row there was filled,
# against 37% inside the strip, and detailed routing left shorts on that
# edge with strips of 15 and 27 um. The controller is therefore placed
# without a fence, beside the datapath that it drives, and the strip holds
# the syndrome buffer, the AXI slave and the reset synchronizers at release
# 1.0's height.
set settings(control_units)   {u_syndrome_buffer.* u_axi_slave.* u_core_reset.* u_axi_reset.*}
set settings(control_strip)   15.0

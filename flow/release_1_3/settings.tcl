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
# macro clock pins. The placement stage puts the gates of the control
# strip's units in rows above the clk pin, gate_rise um above the core's
# lower edge, and the other 34 in rows at the mean place of the datapath
# gate's registers (design specification, section 14.5): gate_columns gates
# a row, gate_pitch um apart
set settings(gate_master)      ICG*
set settings(gate_count)       40
set settings(strip_gate_units) {u_controller.* u_syndrome_buffer.* u_axi_slave.*}
set settings(datapath_gate)    u_datapath_gate.u_cell
set settings(gate_columns)     10
set settings(gate_pitch)       2.16
set settings(gate_rise)        1.0

# Clock trees: the nominal mean arrival at the registers at SS of each
# clock, estimated from placement, within the tolerance. clk's routed
# leaves follow its estimated mean, their early end some 15 to 18 ps below
# it and their late end about 1 to 2 ps above it (design specification,
# section 14.5): targets of 316, 327, 323, 320 and 320.5 ps gave 273.2 to
# 334.9, 287.8 to 351.1, 286.0 to 350.6, 280.8 to 343.6 and 281.9 to
# 346.2 ps with the derates, and with each entry of the edge store a
# register of its own the tree's spread grew from 16 to 20 ps, which put
# the early end at 279.7 ps with 320.5 ps. A turn of a root buffer's
# flavour, SLVT to LVT to RVT as in the 1.2 GHz grade, moves the mean by
# some 5 ps; where the turns leave it short, one root buffer takes the cell
# of this list that brings it nearest the target. 322 ps puts both derated
# ends 2 to 3 ps inside 280 to 350 ps. axi_clk, whose tree has no gate,
# keeps 1.0's target. With the reset mend and the reset pins' bound, 322 ps
# put the late end at 352.6 ps, and 317 ps gave 281.3 to 349.1 ps after the
# window trim (design specification, section 15.3). With the netlist of the
# schedule of section 5, whose controller branch is larger, 317 ps put the
# mean at 313.8 ps and the late end at 356.7 ps with the controller in the
# control strip. Placed without a fence, the controller's branch is shorter:
# 307 ps gave 276.4 to 341.6 ps after the trim, whose early branches had run
# out of slower flavours, and 312 ps gave 280.7 to 342.2 ps, so the target
# moves up by a further 2 ps
set settings(latency_targets)   {clk 314 axi_clk 316}
set settings(latency_tolerance) 1
set settings(delay_flavours)    {{_SL _L} {_L _R}}
set settings(delay_cells)       {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Hold mended after the limits stage: each endpoint under this hold slack at
# FF in ps, some 3 ps over the gap between the layout tool's extraction and
# sign-off's seen at scan_in[5] (1.6 ps), takes this delay cell in front of
# its pin (design specification, section 14.6)
set settings(eco_hold_bound) 5
set settings(eco_hold_cell)  HB3xp67_ASAP7_75t_R

# Window trim after the limits stage: a driver of clk leaves under the
# window's early end by the margin turns to a slower flavour, where its
# leaves then fit and the design keeps these floors of setup at SS and hold
# at FF in ps (design specification, section 8.7)
set settings(window_low)         280
set settings(window_high)        350
set settings(window_margin)      1.5
set settings(window_setup_floor) 10
set settings(window_hold_floor)  5

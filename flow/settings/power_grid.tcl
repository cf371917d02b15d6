# ============================================================================
# power_grid.tcl  Rails, straps and via stack settings
# ============================================================================

set settings(ring_m8_m9)      {width 0.4 spacing 0.2 core_offset 0.54}

# M9 straps carry each net every 5.4 um: at 10.8 um a row of clock buffers
# dropped 13.5 mV (1.9%), most of it in the stacks down to the rails
set settings(strap_m9)        {width 0.8 pitch 5.4 offset 2.7}

# An M8 strap over a rail leaves that rail without stacks (PDN-0179), so each
# one lies centred between two rails: its offset is 19.5 rows, it keeps 0.043
# um from the stacks' M8 pads on both sides, and the nets alternate every 20
# rows (5.4 um)
set settings(strap_m8)        {width 0.144 pitch 10.8 offset 5.265 spacing 5.256}

# Stacks: at least 0.078 um for V6 and 0.114 um for V8, two columns to keep
# the vertical tracks under the straps open and the M5 and M7 pads within
# their widest shapes
set settings(cut_pitch)       {0.114 0.114}
set settings(stack_columns)   2

# The memories' stacks take four columns, since with two a regfile dropped
# 8.5 mV (1.2%). Five would make the M5 pads 0.48 um wide, an even multiple
# of the M5 width (M5.W.3), and seven break the M7 width limit (M7.W.2)
set settings(memory_stack_columns) 4

# ============================================================================
# power_grid.tcl  Rails, straps and via stack settings
# ============================================================================

# M8 runs only in the top and bottom margins, clear of the rails (an M8 strap
# over the rows would cut the rails under it from the M9 stacks)
set settings(ring_m8_m9)      {width 0.4 spacing 0.2 core_offset 0.54}
set settings(strap_m9)        {width 0.8 pitch 10.8 offset 2.7}

# Stacks: at least 0.078 um for V6 and 0.114 um for V8, two columns to keep
# the vertical tracks under the straps open
set settings(cut_pitch)       {0.114 0.114}
set settings(stack_columns)   2

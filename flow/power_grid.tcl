# ============================================================================
# power_grid.tcl  M1/M2 rails, M8 and M9 straps, via stacks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/power_grid.tcl
load_stage $::env(FLOW_INPUT)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M8 ring runs out to both side edges, so abutted instances join
set ring $settings(ring_m8_m9)
add_pdn_ring -grid core -layers {M8 M9} \
    -widths       [list [dict get $ring width] [dict get $ring width]] \
    -spacings     [list [dict get $ring spacing] [dict get $ring spacing]] \
    -core_offsets [list [dict get $ring core_offset] [dict get $ring core_offset]] \
    -extend_to_boundary

add_pdn_stripe -grid core -layer M9 \
    -width  [dict get $settings(strap_m9) width] \
    -pitch  [dict get $settings(strap_m9) pitch] \
    -offset [dict get $settings(strap_m9) offset] \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $settings(cut_pitch) -max_columns $settings(stack_columns)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $settings(cut_pitch)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The memories' supply pins are M4 stripes under the M9 straps
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram_256x128} \
    -voltage_domains CORE -halo [list $settings(macro_halo) $settings(macro_halo)]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $settings(cut_pitch)

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_power_grid

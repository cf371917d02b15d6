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

# M8 straps between the rails, out to both side edges, joined to M9 alone
add_pdn_stripe -grid core -layer M8 \
    -width   [dict get $settings(strap_m8) width] \
    -pitch   [dict get $settings(strap_m8) pitch] \
    -offset  [dict get $settings(strap_m8) offset] \
    -spacing [dict get $settings(strap_m8) spacing] \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $settings(cut_pitch) -max_columns $settings(stack_columns)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $settings(cut_pitch)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The memories' supply pins are M4 stripes under the M9 straps. Each memory
# has its own grid, whose M8 straps continue the core's lines across it; with
# no halo the core's straps reach the memory's edge
set block [ord::get_db_block]
set units [$block getDefUnits]
set strap_m8 $settings(strap_m8)
set first_m8 [expr {[[$block getCoreArea] yMin] / double($units) + [dict get $strap_m8 offset]}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set bottom [expr {[[$inst getBBox] yMin] / double($units)}]
    set offset [expr {fmod($first_m8 - $bottom, [dict get $strap_m8 pitch])}]
    if {$offset < 0} {
        set offset [expr {$offset + [dict get $strap_m8 pitch]}]
    }
    define_pdn_grid -name memory_$name -macro -instances [list $name] -voltage_domains CORE -halo 0 \
        -starts_with POWER
    add_pdn_stripe -grid memory_$name -layer M8 \
        -width   [dict get $strap_m8 width] \
        -pitch   [dict get $strap_m8 pitch] \
        -offset  $offset \
        -spacing [dict get $strap_m8 spacing]
    add_pdn_connect -grid memory_$name -layers {M4 M9} -cut_pitch $settings(cut_pitch) \
        -max_columns $settings(memory_stack_columns)
    add_pdn_connect -grid memory_$name -layers {M8 M9} -cut_pitch $settings(cut_pitch)
}

# Trimming would cut each M8 line back to its last M9 via, short of the
# memories and the side edges
pdngen -skip_trim

# ----------------------------------------------------------------------------
# M8 lines
# ----------------------------------------------------------------------------

# pdngen leaves 40 nm between the pieces of a line where grids meet, and the
# pieces are joined so that each line is one strap from edge to edge
set width [expr {round([dict get $strap_m8 width] * $units)}]
set widest_gap [expr {round(0.1 * $units)}]
set layer [[ord::get_db_tech] findLayer M8]
set joined 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pieces {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $layer && ![$sbox isVia] && [$sbox getDY] == $width} {
                lappend pieces [list [$sbox yMin] [$sbox xMin] [$sbox xMax]]
            }
        }
    }
    set swire [lindex [$net getSWires] 0]
    set previous {}
    foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
        lassign $piece bottom left right
        if {[llength $previous] && [lindex $previous 0] == $bottom} {
            set gap [expr {$left - [lindex $previous 2]}]
            if {$gap > 0 && $gap <= $widest_gap} {
                odb::dbSBox_create $swire $layer [lindex $previous 2] $bottom $left [expr {$bottom + $width}] STRIPE
                incr joined
            }
        }
        set previous $piece
    }
}
puts "power_grid: $joined gaps joined in the M8 lines"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_power_grid

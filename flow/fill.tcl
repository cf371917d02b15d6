# ============================================================================
# fill.tcl  Filler cells in every row, taps kept
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set units [$block getDefUnits]

# Instances of one master type
proc count_type {type} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq $type} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set taps [count_type CORE_WELLTAP]

remove_fillers
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every site of every row is covered: with no overlap (check_placement), the
# cells in the rows cover as much area as the rows hold
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set open_area [expr {($row_area - $cell_area) / ($units * $units)}]
puts [format "fill: rows %.1f um2, cells with fill %.1f um2, open %.3f um2" \
    [expr {$row_area / ($units * $units)}] [expr {$cell_area / ($units * $units)}] $open_area]
if {abs($open_area) > 1e-6} {
    error "fill: the rows are not covered"
}

if {[count_type CORE_WELLTAP] != $taps} {
    error "fill: $taps taps before fill, [count_type CORE_WELLTAP] after"
}
puts "fill: [count_type CORE_SPACER] fillers, $taps taps kept"

save_stage 6_1_fill

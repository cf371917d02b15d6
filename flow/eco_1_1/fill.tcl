# ============================================================================
# fill.tcl  Release 1.1, stage 7_6: fillers in the sites left open
# ============================================================================
#
# 1.0's fillers stay where no new cell went; new ones, under a name prefix
# of their own, fill the sites that the edit opened and the ECO left free.

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set units [$block getDefUnits]

proc count_type {type} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq $type} {
            incr count
        }
    }
    return $count
}

set taps [count_type CORE_WELLTAP]
set before [count_type CORE_SPACER]
filler_placement -prefix $eco(fill_prefix) $settings(fill_cells)
global_connect
check_placement -verbose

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
puts "fill: [expr {[count_type CORE_SPACER] - $before}] fillers added to $before of 1.0, $taps taps kept"

save_stage 7_6_fill

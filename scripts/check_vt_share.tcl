# ============================================================================
# check_vt_share.tcl  SLVT share of the standard cells
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set input  $::env(CHECK_INPUT)
set report $::env(CHECK_REPORT)
set stage  [file rootname [file tail $input]]
set limit  $::env(CHECK_SLVT_MAX_PCT)

if {![file exists $input]} {
    puts "FAIL vt-share/$stage no database $input"
    exit 1
}
load_stage $input

# ----------------------------------------------------------------------------
# Cells by master
# ----------------------------------------------------------------------------

# Taps and fillers have no logic and no threshold flavour, so they are
# counted apart
set block [ord::get_db_block]
set units [$block getDefUnits]
set masters {}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
        incr physical
        continue
    }
    dict incr masters [$master getName]
}

# ----------------------------------------------------------------------------
# Flavour of each master from its Liberty library
# ----------------------------------------------------------------------------

set count {RVT 0 LVT 0 SLVT 0}
set area {RVT 0.0 LVT 0.0 SLVT 0.0}
set total 0
set total_area 0.0
dict for {name number} $masters {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
        puts "FAIL vt-share/$stage $name has no Liberty cell"
        exit 1
    }
    set library [get_name [$cell liberty_library]]
    if {![regexp {_(RVT|LVT|SLVT)_} $library -> flavour]} {
        puts "FAIL vt-share/$stage $name is in $library, which names no flavour"
        exit 1
    }
    set master [[ord::get_db] findMaster $name]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    dict incr count $flavour $number
    dict set area $flavour [expr {[dict get $area $flavour] + $number * $cell_area}]
    incr total $number
    set total_area [expr {$total_area + $number * $cell_area}]
}
if {$total == 0} {
    puts "FAIL vt-share/$stage no standard cell found"
    exit 1
}

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "stage            $stage"
puts $out "cells            $total (taps and fillers apart: $physical)"
puts $out [format "cell_area_um2    %.1f" $total_area]
puts $out [format "%-8s %8s %8s %10s %8s" flavour cells share area_um2 share]
foreach flavour {RVT LVT SLVT} {
    puts $out [format "%-8s %8d %7.2f%% %10.1f %7.2f%%" $flavour [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $total}] [dict get $area $flavour] \
        [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}
close $out

set share [expr {100.0 * [dict get $count SLVT] / $total}]
set area_share [expr {100.0 * [dict get $area SLVT] / $total_area}]
set figure [format "SLVT %.2f%% of %d cells (%.2f%% of the cell area), limit %s%%" $share $total $area_share $limit]
if {$share <= $limit} {
    puts "PASS vt-share/$stage $figure"
    exit 0
}
puts "FAIL vt-share/$stage $figure"
exit 1

# ============================================================================
# report.tcl  Timing, area and congestion of a stage in one mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Behind the tree the clocks are propagated and port budgets follow it
set ::clock_tree_built $::env(REPORT_CLOCK_TREE)
load_stage $::env(FLOW_INPUT)

set report $::env(REPORT_FILE)
set mode $::env(REPORT_MODE)

set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
if {$::clock_tree_built} {
    source $flow_dir/settings/clock_tree.tcl
    set_wire_rc -clock -layer $settings(clock_wire)
}

# Routed stages are extracted, the others estimated from placement
if {$::env(REPORT_EXTRACT)} {
    extract_wires $report.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report.paths
check_setup -verbose > $report.setup
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
if {$::clock_tree_built} {
    report_clock_latency -digits 1 > $report.clocks
    report_clock_skew -digits 1 >> $report.clocks
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDefUnits]
set cells 0
set cell_area 0.0
set flavours {R 0 L 0 SL 0}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]

set out [open $report w]
puts $out "mode                $mode"
puts $out "corner              $corners"
puts $out [format "setup_wns_ps        %.1f" $setup_wns]
puts $out [format "setup_tns_ps        %.1f" $setup_tns]
puts $out [format "hold_wns_ps         %.1f" $hold_wns]
puts $out "cells               $cells"
puts $out "scan_flops          $flops"
puts $out [format "cell_area_um2       %.1f" $cell_area]
puts $out [format "core_area_um2       %.1f" $core_area]
puts $out [format "slvt_share_pct      %.1f" [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $out [format "lvt_share_pct       %.1f" [expr {100.0 * [dict get $flavours L] / $cells}]]
puts $out [format "rvt_share_pct       %.1f" [expr {100.0 * [dict get $flavours R] / $cells}]]
close $out

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# Global routes of the placed cells for the usage of each layer, not saved
if {$mode eq "func" && !$::env(REPORT_EXTRACT)} {
    tee -file $report.congestion -quiet {global_route -allow_congestion -verbose}
}

# ============================================================================
# grade_paths.tcl  Failing paths of a layout by class, for the 1.2 GHz grade
# ============================================================================

# Times one database in one mode at one corner and sorts every endpoint
# whose worst path fails into the classes that the design specification's
# section 13 budgets: the lanes' stages, the controller to the post-stage,
# the post-stage's counters, SRAM paths, the AXI slave, half-period pin
# paths, the scan enable, the stream ports and the rest by unit. Inputs:
#   REPORT_INPUT   database (.odb)
#   FLOW_SDC       constraints of the mode
#   FLOW_CORNERS   one corner
#   REPORT_KIND    setup or hold
#   REPORT_TREE    1 if the clock tree is built (propagated clocks)
#   REPORT_EXTRACT 1 to extract routed wires, 0 to estimate from placement
#   REPORT_OUTPUT  report file
#   REPORT_SLACK   optional: list endpoints below this slack (ps) instead of
#                  the failing ones, for the margins of each class

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set input   $::env(REPORT_INPUT)
set output  $::env(REPORT_OUTPUT)
set kind    $::env(REPORT_KIND)
set corner  [lindex $corners 0]

if {[llength $corners] != 1} {
    error "grade_paths: load one corner, not $corners"
}
if {$kind ni {setup hold}} {
    error "grade_paths: kind must be setup or hold, not $kind"
}

set ::clock_tree_built $::env(REPORT_TREE)
load_stage $input
set_routing_layers -signal $settings(route_layers) -clock $settings(clock_layers)
if {$::clock_tree_built} {
    source $flow_dir/settings/clock_tree.tcl
    set_wire_rc -clock -layer $settings(clock_wire)
}
if {$::env(REPORT_EXTRACT)} {
    extract_wires [file rootname $output].spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

proc unit_of {name} {
    if {[regexp {^(lane)\[[0-9]+\]\.} $name -> lane]} {
        return lane
    }
    if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return $name
}

proc is_macro {name} {
    foreach macro $::macros {
        if {[string match $macro/* $name]} {
            return 1
        }
    }
    return 0
}

# The first class whose test holds
proc path_class {start end start_is_port end_is_port from_clock to_clock} {
    if {$start_is_port && $start eq "scan_en"} {
        return "scan enable"
    }
    foreach name [list $start $end] is_port [list $start_is_port $end_is_port] {
        if {$is_port && [regexp {^(scan_|test_mode|rst_n|axi_rst_n)} $name]} {
            return "half-period pin"
        }
    }
    foreach name [list $start $end] is_port [list $start_is_port $end_is_port] {
        if {$is_port && [regexp {^(west_|east_)} $name]} {
            return "stream port"
        }
    }
    if {[string match */SI $end]} {
        return "scan data"
    }
    if {[regexp {u_cell/(ENA|SE)$} $end]} {
        return "clock-gate enable"
    }
    if {$from_clock ne "" && $to_clock ne "" && $from_clock ne $to_clock} {
        return "$from_clock to $to_clock"
    }
    if {[is_macro $start] || [is_macro $end]} {
        return "SRAM"
    }
    set from [unit_of $start]
    set to [unit_of $end]
    foreach name [list $start $end] is_port [list $start_is_port $end_is_port] {
        if {($is_port && [string match s_axi_* $name])} {
            return "AXI slave"
        }
    }
    if {$from eq "u_axi_slave" || $to eq "u_axi_slave"} {
        return "AXI slave"
    }
    if {$from eq "lane" && $to eq "lane"} {
        return "lane stages"
    }
    if {$from eq "u_controller" && $to eq "u_post_stage"} {
        return "controller to post-stage"
    }
    if {$from eq "u_post_stage" && $to eq "u_post_stage"} {
        return "post-stage"
    }
    return "other: $from to $to"
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

set delay [expr {$kind eq "setup" ? "max" : "min"}]
set below 0.0
if {[info exists ::env(REPORT_SLACK)] && $::env(REPORT_SLACK) ne ""} {
    set below $::env(REPORT_SLACK)
}
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max $below -corner $corner]

set classes [dict create]
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [expr {[get_property $path slack]}]
    set from_clock [get_property $path startpoint_clock]
    set to_clock [get_property $path endpoint_clock]
    set from_clock [expr {$from_clock eq "" ? "" : [get_name $from_clock]}]
    set to_clock [expr {$to_clock eq "" ? "" : [get_name $to_clock]}]
    set class [path_class $start $end [get_property $start_pin is_port] [get_property $end_pin is_port] \
        $from_clock $to_clock]
    dict lappend classes $class [list $slack $start $end]
}

set worst [expr {[llength $paths] ? [worst_slack -$delay] : 0.0}]
set out [open $output w]
puts $out "layout     $input"
puts $out "check      $kind at $corner, [expr {$::env(REPORT_EXTRACT) ? {extracted} : {estimated from placement}}], [expr {$::clock_tree_built ? {propagated clocks} : {ideal clocks}}]"
puts $out "mode       $::env(FLOW_SDC)"
puts $out [format "worst      %.1f ps" [worst_slack -$delay]]
puts $out [format "total      %.1f ps" [expr {$kind eq "setup" ? [total_negative_slack -max] : [total_negative_slack -min]}]]
puts $out [format "listed     %d endpoints below %.1f ps" [llength $paths] $below]
puts $out ""
puts $out [format "%-34s %9s %9s  %s" class endpoints "worst ps" "worst path"]
set order {}
dict for {class rows} $classes {
    lappend order [list $class [lindex [lsort -real -index 0 $rows] 0 0]]
}
foreach item [lsort -real -index 1 $order] {
    set class [lindex $item 0]
    set rows [lsort -real -index 0 [dict get $classes $class]]
    lassign [lindex $rows 0] slack start end
    puts $out [format "%-34s %9d %9.1f  %s -> %s" $class [llength $rows] $slack $start $end]
}
puts $out ""
puts $out "Three worst endpoints of each class"
foreach item [lsort -real -index 1 $order] {
    set class [lindex $item 0]
    foreach row [lrange [lsort -real -index 0 [dict get $classes $class]] 0 2] {
        lassign $row slack start end
        puts $out [format "  %-32s %9.1f  %s -> %s" $class $slack $start $end]
    }
}

# The scan enable's worst path, failing or not, where the mode times it
puts $out ""
set enable_paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack -corner $corner]
if {[llength $enable_paths]} {
    set path [lindex $enable_paths 0]
    puts $out [format "scan enable worst %s path: %.1f ps, scan_en -> %s (%d endpoints behind it)" \
        $kind [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [llength [get_fanout -from [get_ports scan_en] -endpoints_only]]]
} else {
    puts $out "scan enable: no path is timed from scan_en in this mode"
}
close $out
puts "grade_paths: [llength $paths] failing $kind endpoints at $corner written to $output"

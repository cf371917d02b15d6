# ============================================================================
# report_paths.tcl  Worst paths of a layout, sorted by class
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set input  $::env(REPORT_INPUT)
set output $::env(REPORT_OUTPUT)
set kind   $::env(REPORT_KIND)
set count  $::env(REPORT_COUNT)
set corner [lindex $corners 0]

if {[llength $corners] != 1} {
    error "report_paths: load one corner, not $corners"
}
if {$kind ni {setup hold}} {
    error "report_paths: kind must be setup or hold, not $kind"
}

set ::clock_tree_built 1
load_stage $input
extract_wires [file rootname $output].spef

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# A path belongs to the first class whose test holds: scan data into a scan
# flop, a port at either end, an SRAM macro at either end, a rotator stage at
# either end, both ends in one lane or in one other unit; else it runs
# between units
proc unit_of {name} {
    if {[regexp {^(lane\[[0-9]+\])\.} $name -> lane]} {
        return $lane
    }
    if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return $name
}

proc path_class {start end start_is_port end_is_port end_pin macros} {
    if {[string match */SI $end_pin]} {
        return scan
    }
    if {$start_is_port || $end_is_port} {
        return port
    }
    foreach name [list $start $end] {
        foreach macro $macros {
            if {[string match $macro/* $name]} {
                return SRAM
            }
        }
    }
    foreach name [list $start $end] {
        if {[string match *rotator* $name]} {
            return rotator
        }
    }
    set start_unit [unit_of $start]
    if {$start_unit eq [unit_of $end]} {
        return [expr {[string match lane* $start_unit] ? "inside a lane" : "inside a unit"}]
    }
    return "between units"
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set delay [expr {$kind eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -corner $corner]
if {[llength $paths] < $count} {
    error "report_paths: [llength $paths] $kind paths found, $count asked for"
}

set rows {}
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start_is_port [expr {[get_property $start_pin is_port]}]
    set end_is_port [expr {[get_property $end_pin is_port]}]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [expr {[get_property $path slack]}]
    set class [path_class $start $end $start_is_port $end_is_port $end $macros]
    lappend rows [list $class $slack $start $end]
}

# Each path group gives its own worst paths: keep the worst of all
set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]

set out [open $output w]
puts $out "layout   [file rootname [file tail $input]]"
puts $out "check    $kind at $corner, extracted, mode of $::env(FLOW_SDC)"
puts $out ""
puts $out [format "%-15s %9s  %s" class "slack ps" "start -> end"]
foreach class {"inside a lane" "inside a unit" rotator SRAM port scan "between units"} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -exact -index 0 $rows $class]] {
        lassign $row class slack start end
        puts $out [format "%-15s %9.1f  %s -> %s" $class $slack $start $end]
    }
}
close $out
puts "report_paths: $count worst $kind paths at $corner written to $output"

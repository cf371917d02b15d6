# ============================================================================
# spare_leakage.tcl  Leakage of the spare cells against the whole macro's
# ============================================================================

# A figure for the design specification, not a check: the spare cells'
# leakage at the typical corner, against the standard cells' and the
# whole macro's, from the timer's power report of the final database

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set ::clock_tree_built 1
load_stage $::env(CHECK_INPUT)
set corner [lindex $corners 0]
set prefix $::env(SPARE_PREFIX)

set spares [get_cells "${prefix}*"]
if {![llength $spares]} {
    puts "spare_leakage: FAIL, no cell named ${prefix}*"
    exit 1
}

# Leakage is the third number of an instance's line and the fourth of a
# group's, in watts
with_output_to_variable whole {report_power -scene $corner -digits 6}
with_output_to_variable parts {report_power -scene $corner -digits 6 -instances $spares}

set cells 0.0
set macro 0.0
foreach line [split $whole \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s} $line]} {
        set cells [expr {$cells + [lindex $line 3]}]
    } elseif {[regexp {^Macro\s} $line]} {
        set macro [expr {$macro + [lindex $line 3]}]
    }
}
set spare 0.0
set counted 0
foreach line [split $parts \n] {
    if {[llength $line] == 5 && [string match "${prefix}*" [lindex $line 4]]} {
        set spare [expr {$spare + [lindex $line 2]}]
        incr counted
    }
}
if {$counted != [llength $spares] || $cells <= 0.0} {
    puts "spare_leakage: FAIL, $counted of [llength $spares] spare cells read, cell leakage $cells W"
    exit 1
}
set out [open $::env(CHECK_REPORT) w]
foreach channel [list stdout $out] {
    puts $channel [format "spare_leakage: %d spare cells, %.1f nW at %s, %.3f%% of the standard cells' %.2f uW, %.4f%% of the macro's %.3f mW with the SRAMs" \
        $counted [expr {$spare * 1e9}] $corner [expr {100.0 * $spare / $cells}] [expr {$cells * 1e6}] \
        [expr {100.0 * $spare / ($cells + $macro)}] [expr {($cells + $macro) * 1e3}]]
}
close $out

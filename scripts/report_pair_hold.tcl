# ============================================================================
# report_pair_hold.tcl  Hold inside each instance of two abutted instances
# ============================================================================

# Reads the pair flat, as time_pair.tcl does for the Liberty models' check,
# and reports the worst hold endpoints whose paths start at a register of
# either instance, so that the block's own hold margin can be read in a row
# where its clock pin is driven as the pair's constraints drive it. A
# report, not a check: it fails only where it finds no path

source [file join [file dirname [info script]] time_pair.tcl]

set report $::env(PAIR_HOLD_REPORT)
set ends [find_timing_paths -path_delay min -from [all_registers -clock_pins] -group_path_count 12]
if {![llength $ends]} {
    puts "report_pair_hold: no hold path from a register"
    exit 1
}
set out [open $report w]
puts $out "Hold at [lindex $::env(FLOW_CORNERS) 0], two abutted instances read flat, paths from registers"
puts $out "constraints $::env(PAIR_SDC)"
puts $out ""
puts $out [format "%-64s %9s" Endpoint "Slack ps"]
set ends [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
foreach path $ends {
    set pin [get_full_name [get_property $path endpoint]]
    puts $out [format "%-64s %9.2f" $pin [get_property $path slack]]
}
close $out
puts "report_pair_hold: [llength $ends] endpoints in $report"
